#!/usr/bin/env python3
import argparse
import collections
import os
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\(", re.M)
MODULE = re.compile(r"^\s*module\s+(\w+)(.*?)^\s*endmodule", re.M | re.S)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg", "endmodule", "supply0", "supply1"}
FLAVOUR = re.compile(r"_ASAP7_75t_(SL|R|L)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def count_module(path, module):
    """{flavour: cells} and {master: instances} of one module; physical-only cells and macros are no cells here."""
    text = open(path).read()
    bodies = {name: body for name, body in MODULE.findall(text)}
    if module not in bodies:
        raise ValueError(f"{path} has no module {module}")
    masters = collections.Counter(m.group(1) for m in INSTANCE.finditer(bodies[module]) if m.group(1) not in KEYWORDS)
    flavours = collections.Counter()
    for master, count in masters.items():
        found = FLAVOUR.search(master)
        if found and not PHYSICAL.match(master):
            flavours[found.group(1)] += count
    return flavours, masters


def main():
    parser = argparse.ArgumentParser(description="Hold the share of SLVT cells at each level and over the flat design.")
    parser.add_argument("--slice", required=True, help="netlist of the hardened slice")
    parser.add_argument("--top", required=True, help="netlist of the top")
    parser.add_argument("--slice-module", default="pou_slice")
    parser.add_argument("--top-module", default="pou_top")
    parser.add_argument("--instances", type=int, default=8, help="slice instances expected in the top")
    parser.add_argument("--limit", type=float, default=28.0, help="largest SLVT share, percent of cells")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    failures = 0
    lines = []

    def verdict(ok, item, text):
        nonlocal failures
        failures += not ok
        lines.append(f"{'pass' if ok else 'FAIL':5} {item}: {text}")

    levels = {}
    for level, path, module in (("slice", args.slice, args.slice_module), ("top", args.top, args.top_module)):
        if not os.path.exists(path):
            verdict(False, level, f"{path} is missing")
            continue
        try:
            levels[level] = count_module(path, module)
        except (ValueError, OSError) as error:
            verdict(False, level, str(error))

    if len(levels) == 2:
        instances = levels["top"][1].get(args.slice_module, 0)
        verdict(instances == args.instances, "slice instances", f"{instances} of {args.slice_module} in {args.top_module}, {args.instances} expected")
        flat = collections.Counter()
        for flavour, count in levels["slice"][0].items():
            flat[flavour] += instances * count
        flat.update(levels["top"][0])
        lines.append(f"{'level':10} {'cells':>8} {'SLVT':>8} {'LVT':>8} {'RVT':>8} {'SLVT share':>10}")
        for name, flavours in (("slice", levels["slice"][0]), ("top", levels["top"][0]), ("flat", flat)):
            cells = sum(flavours.values())
            lines.append(f"{name:10} {cells:8} {flavours['SL']:8} {flavours['L']:8} {flavours['R']:8} "
                         f"{100.0 * flavours['SL'] / cells if cells else 0.0:9.1f}%")
        for name, flavours in (("slice", levels["slice"][0]), ("top", levels["top"][0]), ("flat", flat)):
            cells = sum(flavours.values())
            share = 100.0 * flavours["SL"] / cells if cells else float("nan")
            verdict(cells > 0 and share <= args.limit, f"{name} SLVT share",
                    f"{share:.1f}% of {cells} cells (at most {args.limit:g}%)")

    lines.append(f"check_slvt_share: {failures} failed")
    os.makedirs(os.path.dirname(args.output) or ".", exist_ok=True)
    with open(args.output, "w") as report:
        report.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
