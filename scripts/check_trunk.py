#!/usr/bin/env python3
"""Checks the top's clock trunk in the routed DEF: its spacing rule, how much wire keeps it, and its layers."""
import argparse
import re
import sys

# Default width and spacing of each routing layer that the trunk may use; the rule doubles the spacing.
DEFAULT_WIDTH = {"M4": 0.024, "M5": 0.024, "M6": 0.032, "M7": 0.032}
HORIZONTAL = {"M2", "M4", "M6"}


def parse(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    rules = {}
    ndr = re.search(r"NONDEFAULTRULES \d+ ;(.*?)END NONDEFAULTRULES", text, re.S)
    if ndr:
        for name, body in re.findall(r"-\s+(\S+)(.*?);", ndr.group(1), re.S):
            layers = {}
            for layer, width, spacing in re.findall(r"\+ LAYER (\S+) WIDTH (\d+)(?: SPACING (\d+))?", body):
                layers[layer] = (int(width) / units, int(spacing) / units if spacing else 0.0)
            rules[name] = layers
    nets = {}
    section = re.search(r"\nNETS \d+ ;(.*?)\nEND NETS", text, re.S)
    if not section:
        raise SystemExit(f"FAIL  {path}: no NETS section")
    for block in re.split(r"\n\s*- ", section.group(1))[1:]:
        name = block.split(None, 1)[0]
        if not re.match(r"clk_trunk_.*_net$", name):
            continue
        rule = re.search(r"\+ NONDEFAULTRULE (\S+)", block)
        lengths = {}
        for layer, taper, rest in re.findall(r"(?:ROUTED|NEW) (M\d+)( TAPER| TAPERRULE \S+)?((?: \( [^)]*\))+)", block):
            key = (layer, bool(taper))
            points = re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", rest)
            last = None
            for x, y in points:
                if last is not None:
                    x = last[0] if x == "*" else int(x)
                    y = last[1] if y == "*" else int(y)
                    lengths[key] = lengths.get(key, 0.0) + (abs(x - last[0]) + abs(y - last[1])) / units
                else:
                    x, y = int(x), int(y)
                last = (x, y)
        nets[name] = (rule.group(1) if rule else None, lengths)
    return rules, nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--rule", default="clock_trunk")
    parser.add_argument("--layer", default="M6", help="layer that must carry the trunk's lengthwise wire")
    parser.add_argument("--share", type=float, default=0.8, help="least share of wire that keeps the rule, and of lengthwise wire on --layer")
    parser.add_argument("--output")
    args = parser.parse_args()

    rules, nets = parse(args.def_file)
    lines = []
    failed = False
    if not nets:
        lines.append("FAIL  trunk: no clk_trunk_* net in the layout")
        failed = True
    rule = rules.get(args.rule)
    if rule is None:
        lines.append(f"FAIL  rule: {args.rule} is not defined")
        failed = True
    else:
        for layer, width in DEFAULT_WIDTH.items():
            got = rule.get(layer)
            if got is None or got[0] < width - 1e-6 or got[1] < 2 * width - 1e-6:
                lines.append(f"FAIL  rule: {args.rule} on {layer} is {got}, wants spacing of {2 * width:.3f} um")
                failed = True
        if not failed:
            lines.append(f"pass  rule: {args.rule} doubles the spacing on {', '.join(DEFAULT_WIDTH)}")
    without = sorted(name for name, (net_rule, _) in nets.items() if net_rule != args.rule)
    if without:
        lines.append(f"FAIL  nets: {len(without)} of {len(nets)} trunk nets lack {args.rule}, first {without[0]}")
        failed = True
    elif nets:
        lines.append(f"pass  nets: all {len(nets)} trunk nets carry {args.rule}")
    totals = {}
    kept = 0.0
    for _, lengths in nets.values():
        for (layer, taper), length in lengths.items():
            totals[layer] = totals.get(layer, 0.0) + length
            kept += 0.0 if taper else length
    # The router writes a wire that could not keep the rule as TAPER, at the default width and spacing.
    wire = sum(totals.values())
    kept_share = kept / wire if wire else 0.0
    verdict = "pass" if kept_share >= args.share else "FAIL"
    failed |= verdict == "FAIL"
    lines.append(f"{verdict}  kept: {kept_share:.1%} of {wire:.0f} um of trunk wire keeps {args.rule} (least {args.share:.0%})")
    lengthwise = sum(length for layer, length in totals.items() if layer in HORIZONTAL)
    share = totals.get(args.layer, 0.0) / lengthwise if lengthwise else 0.0
    detail = ", ".join(f"{layer} {totals[layer]:.0f} um" for layer in sorted(totals))
    verdict = "pass" if share >= args.share else "FAIL"
    failed |= verdict == "FAIL"
    lines.append(f"{verdict}  layer: {share:.1%} of {lengthwise:.0f} um lengthwise on {args.layer} "
                 f"(least {args.share:.0%}); {detail}")
    report = "\n".join(lines) + "\n"
    if args.output:
        open(args.output, "w").write(report)
    sys.stdout.write(report)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
