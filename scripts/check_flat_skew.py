#!/usr/bin/env python3
import argparse
import os
import re
import sys

SLICE_PIN = re.compile(r"^(u_slice\d+)/")


def main():
    parser = argparse.ArgumentParser(description="Judge the clock skew over every register of the flat design.")
    parser.add_argument("arrivals", help="pin, master and arrival in ps a line, written by flat_skew.tcl")
    parser.add_argument("--limit", type=float, default=120.0, help="largest spread of arrivals, ps")
    parser.add_argument("--instances", type=int, default=8, help="slice instances expected")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    failures = 0
    lines = []

    def verdict(ok, item, text):
        nonlocal failures
        failures += not ok
        lines.append(f"{'pass' if ok else 'FAIL':5} {item}: {text}")

    groups = {}
    if not os.path.exists(args.arrivals):
        verdict(False, "arrivals", f"{args.arrivals} is missing")
    else:
        for number, line in enumerate(open(args.arrivals), 1):
            if line.startswith("# missing"):
                verdict(False, "inputs", f"{line[10:].strip()} is missing, so the clock nets are timed without parasitics")
            if line.startswith("#") or not line.strip():
                continue
            words = line.rstrip("\n").split("\t")
            try:
                pin, master, arrival = words[0], words[1], float(words[2])
            except (IndexError, ValueError):
                verdict(False, "arrivals", f"line {number} is unreadable: {line.strip()}")
                continue
            found = SLICE_PIN.match(pin)
            level = found.group(1) if found else "top"
            kind = "macro" if master.startswith("fakeram") else "flop"
            groups.setdefault((level, kind), []).append((arrival, pin))

    everything = sorted(entry for entries in groups.values() for entry in entries)
    if not everything:
        verdict(False, "arrivals", "no register clock pin was read")
    else:
        slices = sorted({level for level, _ in groups if level != "top"}, key=lambda name: int(name[7:]))
        verdict(len(slices) == args.instances and ("top", "flop") in groups, "registers",
                f"{len(everything)} clock pins in the top and {len(slices)} slices")
        lines.append(f"{'group':16} {'pins':>6} {'min ps':>8} {'max ps':>8} {'spread ps':>9}  latest pin")
        for level in ["top"] + slices:
            for kind in ("flop", "macro"):
                entries = sorted(groups.get((level, kind), []))
                if entries:
                    lines.append(f"{level + ' ' + kind:16} {len(entries):6} {entries[0][0]:8.1f} {entries[-1][0]:8.1f} "
                                 f"{entries[-1][0] - entries[0][0]:9.1f}  {entries[-1][1]}")
        for name, members in (("slices", [e for (level, _), entries in groups.items() if level != "top" for e in entries]),
                              ("top", [e for (level, _), entries in groups.items() if level == "top" for e in entries])):
            if members:
                lines.append(f"{name + ' all':16} {len(members):6} {min(members)[0]:8.1f} {max(members)[0]:8.1f} "
                             f"{max(members)[0] - min(members)[0]:9.1f}")
        spread = everything[-1][0] - everything[0][0]
        verdict(spread <= args.limit, "skew",
                f"{spread:.1f} ps over {len(everything)} registers (at most {args.limit:g}), "
                f"earliest {everything[0][1]} at {everything[0][0]:.1f} ps, latest {everything[-1][1]} at {everything[-1][0]:.1f} ps")

    lines.append(f"check_flat_skew: {failures} failed")
    os.makedirs(os.path.dirname(args.output) or ".", exist_ok=True)
    with open(args.output, "w") as report:
        report.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
