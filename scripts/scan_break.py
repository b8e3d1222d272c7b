#!/usr/bin/env python3
import argparse
import json
import pathlib
import re


def instance_span(text, name):
    """Start and end of the statement that instantiates `name`."""
    pattern = re.compile(r"^\s*\w+\s+" + (re.escape("\\" + name) + r"\s" if not re.fullmatch(r"\w+", name)
                                           else re.escape(name) + r"\s*") + r"\s*\(", re.MULTILINE)
    matches = list(pattern.finditer(text))
    if len(matches) != 1:
        raise SystemExit(f"scan break: {len(matches)} instances named {name}")
    start = matches[0].start()
    return start, text.index(";", start) + 1


def scan_input(text, name):
    start, end = instance_span(text, name)
    match = re.search(r"\.SI\(([^()]*)\)", text[start:end])
    if not match:
        raise SystemExit(f"scan break: {name} has no SI connection")
    return match.group(1).strip()


def connect_scan_input(text, name, net):
    start, end = instance_span(text, name)
    statement = re.sub(r"\.SI\([^()]*\)", f".SI({net})", text[start:end])
    return text[:start] + statement + text[end:]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, type=pathlib.Path)
    parser.add_argument("--chains", required=True, type=pathlib.Path, help="the trace's JSON report")
    parser.add_argument("--chain", required=True, type=int)
    parser.add_argument("--mode", choices=["swap", "cut"], default="swap")
    parser.add_argument("--output", required=True, type=pathlib.Path)
    arguments = parser.parse_args()

    chain = next(entry for entry in json.loads(arguments.chains.read_text())["chains"]
                 if entry["chain"] == arguments.chain)
    flops = [flop for flop in chain["flops"] if "/" not in flop]
    if len(flops) < 4:
        raise SystemExit(f"scan break: chain {arguments.chain} has {len(flops)} flops of its own")
    # Swapping the SI nets of two neighbours leaves the first on a loop of its own and the chain one flop short.
    first, second = flops[len(flops) // 2], flops[len(flops) // 2 + 1]

    text = arguments.netlist.read_text()
    if arguments.mode == "swap":
        first_input, second_input = scan_input(text, first), scan_input(text, second)
        text = connect_scan_input(text, first, second_input)
        text = connect_scan_input(text, second, first_input)
        change = f"SI of {first} and {second} swapped"
    else:
        text = connect_scan_input(text, second, "1'b0")
        change = f"SI of {second} tied low"
    arguments.output.parent.mkdir(parents=True, exist_ok=True)
    arguments.output.write_text(text)
    print(f"scan break: chain {arguments.chain}: {change}")


if __name__ == "__main__":
    main()
