#!/usr/bin/env python3
"""Cells that a late change added, removed, resized or moved, from the DEF before and after it, and
whether it left the supply nets' wiring as it was. For a change in metal only, the spare cells that it
took and the base cells that it left without loads."""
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


def pin_nets(path):
    """Each cell pin's net, from the NETS section."""
    with open(path) as handle:
        text = handle.read()
    start = text.find("\nNETS ")
    end = text.find("\nEND NETS", start)
    if start < 0 or end < 0:
        raise SystemExit(f"count_eco: {path} has no NETS section")
    pins = {}
    for block in text[start:end].split(";"):
        header = re.match(r"\s*-\s+(\S+)", block)
        if not header:
            continue
        connections = block.split("+", 1)[0]
        for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", connections):
            if instance != "PIN":
                pins[(instance, pin)] = header.group(1)
    return pins


SPARE = re.compile(r"spare_\d+_\d+$")
SPARE_TIE = re.compile(r"spare_\d+_lo$")
KEPT_PINS = ("CLK", "SE", "SI")


def used_spares(before, after, pins_before, pins_after, inputs):
    """Spares that were free in the start DEF and whose inputs left their tie net, matched by place."""
    by_place = {(master, place): name for name, (master, place) in after.items()}
    used, retired = [], []
    for name, (master, place) in before.items():
        final = by_place.get((master, place))
        if final is None:
            continue
        tied_before = all(SPARE_TIE.match(pins_before.get((name, pin), "")) for pin in inputs.get(master, ()))
        tied_after = all(SPARE_TIE.match(pins_after.get((final, pin), "")) for pin in inputs.get(master, ()))
        if SPARE.match(name) and tied_before and (final != name or not tied_after):
            used.append((name, final, master))
        elif not SPARE.match(name) and tied_after and not tied_before and inputs.get(master):
            retired.append((name, master))
    return used, retired


def input_pins(pins_before, before):
    """A spare's tied pins are its inputs, so a master's inputs are read from the base's spares."""
    inputs = {}
    for (instance, pin), net in pins_before.items():
        if SPARE.match(instance.replace("\\", "")) and SPARE_TIE.match(net) and pin not in KEPT_PINS:
            inputs.setdefault(before[instance][0], set()).add(pin)
    return inputs


def metal_only(arguments):
    before = components(arguments.start, [])
    after = components(arguments.final, [])
    placed_before = sorted((master, place) for master, place in before.values())
    placed_after = sorted((master, place) for master, place in after.values())
    missing = len(set(placed_before) - set(placed_after))
    extra = len(set(placed_after) - set(placed_before))
    grid_kept = special_nets(arguments.start) == special_nets(arguments.final)
    pins_before = pin_nets(arguments.start)
    pins_after = pin_nets(arguments.final)
    inputs = input_pins(pins_before, before)
    used, retired = used_spares(before, after, pins_before, pins_after, inputs)
    flops = sum(1 for _, _, master in used if master.startswith("SDF"))
    print(f"{arguments.name}: spares used {len(used)} (flops {flops}) retired {len(retired)} limit {arguments.limit}; "
          f"base cells moved, resized, added or removed {missing + extra}, fill included; "
          f"cells {len(placed_before)} -> {len(placed_after)}; grid {'kept' if grid_kept else 'CHANGED'}")
    if arguments.names:
        for name, final, master in used:
            print(f"  used {name} {master}" + (f" as {final}" if final != name else ""))
        for name, master in retired:
            print(f"  retired {name} {master}")
    status = 0
    if placed_before != placed_after:
        print(f"{arguments.name}: FAIL, {missing} base places are gone and {extra} are new")
        status = 1
    if not grid_kept:
        print(f"{arguments.name}: FAIL, the supply nets' wiring differs")
        status = 1
    if len(used) > arguments.limit:
        print(f"{arguments.name}: FAIL, {len(used)} spare cells used, over {arguments.limit}")
        status = 1
    if not status:
        print(f"{arguments.name}: PASS")
    return status


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("start", help="DEF before the change")
    parser.add_argument("final", help="DEF after the change")
    parser.add_argument("--limit", type=int, required=True, help="most cells added, resized or moved")
    parser.add_argument("--ignore", nargs="*", default=["FILLER*"], help="masters left out, such as fillers")
    parser.add_argument("--name", default="change")
    parser.add_argument("--names", action="store_true", help="list every removed, resized and moved cell")
    parser.add_argument("--metal-only", action="store_true", help="count spares used, and fail on any base cell changed")
    arguments = parser.parse_args()
    if arguments.metal_only:
        return metal_only(arguments)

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
