#!/usr/bin/env python3
"""Spare cells within reach of each late change against twice what the level's changes need together."""
import argparse
import collections
import re
import sys

COMPONENT = re.compile(r"-\s+(\S+)\s+(\S+)\s+\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
CREATE = re.compile(r"odb::dbInst_create \$block \[patch_master (\S+)\]")
SPARE = re.compile(r"spare_\d+_\d+$")


def family(master):
    match = re.match(r"^(.*?)x[0-9p]+f?_ASAP7_75t_[A-Z]+$", master)
    return match.group(1) if match else master


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    start = text.find("\nCOMPONENTS ")
    end = text.find("\nEND COMPONENTS", start)
    if start < 0 or end < 0:
        raise SystemExit(f"spare_budget: {path} has no COMPONENTS section")
    cells = {}
    for match in COMPONENT.finditer(text, start, end):
        name, master, x, y = match.groups()
        cells[name.replace("\\", "")] = (master, int(x) / units, int(y) / units)
    return cells


def read_patch(path, cells):
    """The families that a patch creates, and the box of the base cells that it rewires."""
    with open(path) as handle:
        text = handle.read()
    needs = collections.Counter(family(master) for master in CREATE.findall(text))
    rewired = "\n".join(line for line in text.splitlines() if not line.startswith("set neighbour"))
    touched = [name.replace("\\", "") for name in re.findall(r"patch_inst \{([^}]*)\}", rewired)]
    places = [cells[name][1:] for name in touched if name in cells]
    if not places:
        raise SystemExit(f"spare_budget: {path} rewires no placed cell")
    xs, ys = zip(*places)
    return needs, (min(xs), min(ys), max(xs), max(ys))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base", help="routed DEF of the base with its spare cells")
    parser.add_argument("--patches", nargs="+", required=True, help="the level's late patches")
    parser.add_argument("--reach", type=float, required=True, help="um around the rewired cells")
    parser.add_argument("--factor", type=float, default=2.0)
    parser.add_argument("--name", default="level")
    arguments = parser.parse_args()

    cells = read_def(arguments.base)
    spares = [(family(master), x, y) for name, (master, x, y) in cells.items() if SPARE.match(name)]
    if not spares:
        raise SystemExit(f"spare_budget: {arguments.base} has no spare cells")
    changes = [(path, *read_patch(path, cells)) for path in arguments.patches]
    total = collections.Counter()
    for _, needs, _ in changes:
        total.update(needs)

    status = 0
    for path, needs, (x0, y0, x1, y1) in changes:
        reach = arguments.reach
        within = collections.Counter(kind for kind, x, y in spares
                                     if x0 - reach <= x <= x1 + reach and y0 - reach <= y <= y1 + reach)
        print(f"{arguments.name} {path}: rewired cells in {x0:.1f}-{x1:.1f} x {y0:.1f}-{y1:.1f} um, "
              f"spares within {reach:.0f} um of them")
        for kind in sorted(total):
            enough = within[kind] >= arguments.factor * total[kind]
            print(f"  {kind:8s} needed {needs[kind]:3d} by this change, {total[kind]:3d} by all, "
                  f"{within[kind]:4d} within reach {'pass' if enough else 'FAIL'}")
            if not enough:
                status = 1
    print(f"{arguments.name}: {'PASS' if not status else 'FAIL'}, at least {arguments.factor:g} times the needs of all "
          f"changes within {arguments.reach:g} um of each")
    return status


if __name__ == "__main__":
    sys.exit(main())
