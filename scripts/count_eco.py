#!/usr/bin/env python3
"""Cells that a late change added, removed, resized or moved, from the DEF before and after it, and
whether it left the supply nets' wiring as it was."""
import argparse
import fnmatch
import re
import sys

COMPONENT = re.compile(r"-\s+(\S+)\s+(\S+)(.*?);", re.S)
PLACEMENT = re.compile(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")


def components(path, ignored):
    with open(path) as handle:
        text = handle.read()
    start = text.find("\nCOMPONENTS ")
    end = text.find("\nEND COMPONENTS", start)
    if start < 0 or end < 0:
        raise SystemExit(f"count_eco: {path} has no COMPONENTS section")
    cells = {}
    for match in COMPONENT.finditer(text, start, end):
        name, master, rest = match.groups()
        if any(fnmatch.fnmatch(master, pattern) for pattern in ignored):
            continue
        place = PLACEMENT.search(rest)
        cells[name] = (master, place.groups()[1:] if place else None)
    return cells


def special_nets(path):
    """The supply nets' wiring, without the list of cell pins that each net joins."""
    with open(path) as handle:
        text = handle.read()
    start = text.find("\nSPECIALNETS ")
    end = text.find("\nEND SPECIALNETS", start)
    if start < 0 or end < 0:
        raise SystemExit(f"count_eco: {path} has no SPECIALNETS section")
    wires = re.findall(r"(?:\+ (?:ROUTED|FIXED|COVER|SHIELD)|\bNEW)\s+(.*?)"
                       r"(?=\s+NEW\b|\s*;|\s+\+ (?:USE|ROUTED|FIXED|COVER|SHIELD|SOURCE|WEIGHT|PROPERTY)\b)", text[start:end], re.S)
    return sorted(" ".join(wire.split()) for wire in wires)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("start", help="DEF before the change")
    parser.add_argument("final", help="DEF after the change")
    parser.add_argument("--limit", type=int, required=True, help="most cells added, resized or moved")
    parser.add_argument("--ignore", nargs="*", default=["FILLER*"], help="masters left out, such as fillers")
    parser.add_argument("--name", default="change")
    parser.add_argument("--names", action="store_true", help="list every removed, resized and moved cell")
    arguments = parser.parse_args()

    before = components(arguments.start, arguments.ignore)
    after = components(arguments.final, arguments.ignore)
    added = sorted(set(after) - set(before))
    removed = sorted(set(before) - set(after))
    kept = set(before) & set(after)
    resized = sorted(name for name in kept if before[name][0] != after[name][0])
    moved = sorted(name for name in kept if before[name][1] != after[name][1])
    changed = len(added) + len(set(resized) | set(moved))
    grid_kept = special_nets(arguments.start) == special_nets(arguments.final)

    print(f"{arguments.name}: added {len(added)} removed {len(removed)} resized {len(resized)} moved {len(moved)} "
          f"changed {changed} limit {arguments.limit} grid {'kept' if grid_kept else 'CHANGED'}")
    shown = None if arguments.names else 10
    if arguments.names:
        for name in removed:
            print(f"  removed {name} {before[name][0]}")
    for label, names in (("moved", moved), ("resized", resized)):
        for name in names[:shown]:
            print(f"  {label} {name} {before[name][0]} {before[name][1]} -> {after[name][0]} {after[name][1]}")
    if not grid_kept:
        print(f"{arguments.name}: FAIL, the supply nets' wiring differs")
        return 1
    if changed > arguments.limit:
        print(f"{arguments.name}: FAIL, {changed} cells added, resized or moved, over {arguments.limit}")
        return 1
    print(f"{arguments.name}: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
