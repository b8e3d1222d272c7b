#!/usr/bin/env python3
import argparse
import collections
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\(", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg", "endmodule"}
FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    macro = words[1]
                elif words[:1] == ["SIZE"] and macro:
                    sizes[macro] = float(words[1]) * float(words[3])
    return sizes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--lef", nargs="*", default=[])
    args = parser.parse_args()
    text = open(args.netlist).read()
    masters = collections.Counter(m.group(1) for m in INSTANCE.finditer(text) if m.group(1) not in KEYWORDS)
    sizes = lef_sizes(args.lef)

    flavours = collections.Counter()
    kinds = collections.Counter()
    area = collections.Counter()
    for master, count in masters.items():
        match = re.search(r"_ASAP7_75t_(SL|R|L)$", master)
        if not match:
            kinds["macro"] += count
            area["macro"] += sizes.get(master, 0.0) * count
            continue
        flavours[FLAVOURS[match.group(1)]] += count
        kind = "register" if re.match(r"(DFF|SDF)", master) else "tap" if master.startswith("TAPCELL") else "logic"
        kinds[kind] += count
        area["cells"] += sizes.get(master, 0.0) * count

    cells = sum(flavours.values())
    counted = cells - kinds["tap"]
    print(f"cells {counted}")
    for kind in ("register", "logic", "tap", "macro"):
        print(f"{kind} {kinds[kind]}")
    for flavour in ("LVT", "RVT", "SLVT"):
        share = 100.0 * flavours[flavour] / cells if cells else 0.0
        print(f"{flavour} {flavours[flavour]} {share:.1f}%")
    if sizes:
        print(f"cell_area_um2 {area['cells']:.1f}")
        print(f"macro_area_um2 {area['macro']:.1f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
