#!/usr/bin/env python3
import argparse
import glob
import os
import re
import sys

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")

SLICE_UTILIZATION = (0.53, 0.61)  # first placement, plan 57%
MAX_CHANNEL = 12.0
HALO = 2.0
MAX_CHAIN = 1500
CHAINS = {"pou_slice": range(0, 8), "pou_top": range(64, 72)}
TOP_LAYER = {"pou_slice": 6, "pou_top": 7}
GROUPS = ("floorplan", "fit", "pins")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
FLOP = re.compile(r"^(DFF|SDF)")
SCAN_FLOP = re.compile(r"^SDF")
# No scan flop has an asynchronous reset, so the reset synchronizers keep plain flops.
ASYNC_FLOP_OWNER = re.compile(r"reset_sync")


def read_lef(paths):
    masters = {}
    for path in paths:
        text = open(path).read()
        for name, body in re.findall(r"^MACRO (\S+)\n(.*?)^END \1", text, re.S | re.M):
            size = re.search(r"SIZE\s+(\S+)\s+BY\s+(\S+)", body)
            pins = {}
            layers = {}
            for pin, pin_body in re.findall(r"^\s*PIN (\S+)\n(.*?)^\s*END \1", body, re.S | re.M):
                if re.search(r"USE (POWER|GROUND)", pin_body):
                    continue
                rects = [tuple(map(float, r)) for r in re.findall(r"RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", pin_body)]
                pins[pin] = rects
                layers[pin] = set(re.findall(r"LAYER\s+(\S+)\s*;", pin_body))
            outputs = set(re.findall(r"^\s*PIN (\S+)\s+DIRECTION OUTPUT", body, re.M))
            masters[name] = {"size": tuple(map(float, size.groups())), "pins": pins, "layers": layers, "outputs": outputs}
    return masters


def read_def(path, with_nets=True):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    rows = [(float(x) / units, float(y) / units, int(n), int(m), float(sx) / units)
            for x, y, n, m, sx in re.findall(r"^ROW \S+ \S+ (\S+) (\S+) \S+ DO (\d+) BY (\d+) STEP (\S+)", text, re.M)]
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M).group(1)
    components = []
    unplaced = []
    for statement in section.split(";"):
        named = re.search(r"-\s+(\S+)\s+(\S+)", statement)
        found = re.search(r"\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(\S+)\s+(\S+)\s*\)\s+(\S+)", statement)
        if named and found:
            x, y, orient = found.groups()
            components.append((named.group(1).replace("\\", ""), named.group(2), float(x) / units, float(y) / units, orient))
        elif named:
            unplaced.append((named.group(1).replace("\\", ""), named.group(2)))
    pins = {}
    supplies = set()
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)
    for statement in (section.group(1).split(";") if section else []):
        name = re.search(r"-\s+(\S+)", statement)
        place = re.search(r"(?:PLACED|FIXED)\s+\(\s*(\S+)\s+(\S+)\s*\)", statement)
        layer = re.search(r"LAYER\s+(\S+)", statement)
        if name and place:
            pins[name.group(1).replace("\\", "")] = (layer.group(1) if layer else "", float(place.group(1)) / units, float(place.group(2)) / units)
        if name and re.search(r"\+\s+USE\s+(POWER|GROUND)", statement):
            supplies.add(name.group(1))
    nets = {}
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M) if with_nets else None
    for statement in (section.group(1).split(";") if section else []):
        found = re.match(r"\s*-\s+(\S+)(.*)", statement, re.S)
        if found:
            connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", found.group(2).split("+")[0])
            nets[found.group(1).replace("\\", "")] = [(i.replace("\\", ""), p) for i, p in connections]
    return {"die": die, "rows": rows, "components": components, "unplaced": unplaced, "pins": pins, "supplies": supplies, "nets": nets, "text": text}


def box(component, masters):
    name, master, x, y, orient = component
    width, height = masters[master]["size"]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def side(pin, die):
    _, x, y = pin
    gaps = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    return min(gaps, key=gaps.get)


def pin_side_of_macro(master, orient):
    rects = [r for rects in master["pins"].values() for r in rects]
    width = master["size"][0]
    middle = sum((r[0] + r[2]) / 2 for r in rects) / len(rects)
    east = middle > width / 2
    if orient in ("FN", "S"):
        east = not east
    return "east" if east else "west"


def layer_number(layer):
    found = re.match(r"M(\d+)$", layer)
    return int(found.group(1)) if found else 0


class Report:
    def __init__(self):
        self.failures = 0

    def check(self, level, item, ok, detail):
        print(f"{'pass' if ok else 'FAIL'}  {level}: {item}: {detail}")
        if not ok:
            self.failures += 1


def split_cells(design, masters):
    macros = [c for c in design["components"] if masters[c[1]]["block"]]
    return macros, [c for c in design["components"] if c not in macros]


def check_common(level, design, masters, report):
    macros, cells = split_cells(design, masters)

    # KEEP-OUTS
    intruders = []
    for macro in macros:
        x0, y0, x1, y1 = box(macro, masters)
        for cell in cells:
            if PHYSICAL.match(cell[1]):
                continue
            cx0, cy0, cx1, cy1 = box(cell, masters)
            if cx0 < x1 + HALO and cx1 > x0 - HALO and cy0 < y1 + HALO and cy1 > y0 - HALO:
                intruders.append(f"{cell[0]} at {macro[0]}")
    report.check(level, "keep-outs", not intruders,
                 f"{len(intruders)} cells within {HALO} um of a macro" + (f", first {intruders[0]}" if intruders else ""))

    # SCAN FLOPS
    everything = [c[:2] for c in cells] + design["unplaced"]
    plain = [c[0] for c in everything if FLOP.match(c[1]) and not SCAN_FLOP.match(c[1]) and not ASYNC_FLOP_OWNER.search(c[0])]
    flops = [c for c in everything if FLOP.match(c[1])]
    report.check(level, "placement", not design["unplaced"], f"{len(design['unplaced'])} cells unplaced")
    trace_chains(level, design, masters, report)
    report.check(level, "scan flops", bool(flops) and not plain,
                 f"{len(flops)} flops, {len(plain)} without scan" + (f", first {plain[0]}" if plain else ""))

    # ROUTING LAYERS
    limit = TOP_LAYER[level]
    settings = []
    for path in glob.glob(f"flow/{level}/*.tcl"):
        settings += re.findall(r"set_routing_layers\s+.*?-signal\s+M\d+-M(\d+)", open(path).read())
    report.check(level, "flow routing layers", bool(settings) and all(int(top) == limit for top in settings),
                 f"signal layers end at {', '.join('M' + t for t in settings) or 'nothing set'}, limit M{limit}")
    high_pins = [name for name, pin in design["pins"].items() if layer_number(pin[0]) > limit]
    wired = {int(n) for n in re.findall(r"\bM(\d+)\b", design["text"].split("END PINS")[-1])}
    report.check(level, "layers used", not high_pins and (not wired or max(wired) <= limit),
                 f"pins and wires up to M{max(wired | {layer_number(p[0]) for p in design['pins'].values()} | {0})}, limit M{limit}")


def check_pin_layers(level, design, masters, report):
    limit = TOP_LAYER[level]
    outside = [f"{name} on {pin[0] or 'no layer'}" for name, pin in design["pins"].items() if not 1 <= layer_number(pin[0]) <= limit]
    report.check(level, "pin layers", bool(design["pins"]) and not outside,
                 f"{len(design['pins'])} pins, {len(outside)} outside M1 to M{limit}" + (f", first {outside[0]}" if outside else ""))
    # The top sees a slice only through its abstract, so the abstract's pins are held to the slice's layers too.
    for master_name in sorted({c[1] for c in design["components"] if c[1] in TOP_LAYER}):
        master = masters[master_name]
        bound = TOP_LAYER[master_name]
        outside = [f"{pin} on {','.join(sorted(layers)) or 'no layer'}" for pin, layers in master["layers"].items()
                   if not layers or not all(1 <= layer_number(layer) <= bound for layer in layers)]
        report.check(level, f"pin layers of the {master_name} abstract", bool(master["layers"]) and not outside,
                     f"{len(master['layers'])} pins, {len(outside)} outside M1 to M{bound}" + (f", first {outside[0]}" if outside else ""))


def trace_chains(level, design, masters, report):
    master_of = {c[0]: c[1] for c in design["components"]}
    master_of.update(dict(design["unplaced"]))
    net_of = {}
    for net, pins in design["nets"].items():
        for inst, pin in pins:
            net_of[(inst, pin)] = net

    def is_output(inst, pin):
        return inst != "PIN" and pin in masters[master_of[inst]]["outputs"]

    def clock_port(inst):
        # Behind the clock tree a flop of the top sits below the trunk, a branch and the leaves, more than twelve stages deep.
        net = net_of.get((inst, "CLK"))
        for _ in range(64):
            if net is None:
                return None
            ports = [p for i, p in design["nets"][net] if i == "PIN"]
            if ports:
                return ports[0]
            drivers = [i for i, p in design["nets"][net] if is_output(i, p)]
            if not drivers:
                return None
            net = net_of.get((drivers[0], "CLK"), net_of.get((drivers[0], "A")))
        return None

    def next_flop(net, end_port, taken):
        # Breadth first through buffers and inverters to the next SI pin or the chain's port.
        queue, seen = [net], {net}
        while queue:
            net = queue.pop(0)
            for inst, pin in design["nets"][net]:
                if inst == "PIN" and pin == end_port:
                    return "end"
                if pin == "SI" and inst not in taken:
                    return inst
            for inst, pin in design["nets"][net]:
                if pin == "A" and re.match(r"^(BUF|INV|HB)", master_of.get(inst, "")):
                    out = net_of.get((inst, "Y"))
                    if out and out not in seen:
                        seen.add(out)
                        queue.append(out)
        return None

    problems = []
    lengths = []
    stitched = 0
    for bit in CHAINS[level]:
        start = net_of.get(("PIN", f"scan_in[{bit}]"))
        flops, taken, net = [], set(), start
        while net is not None:
            found = next_flop(net, f"scan_out[{bit}]", taken)
            if found in (None, "end"):
                break
            flops.append(found)
            taken.add(found)
            net = net_of.get((found, "QN"))
        lengths.append(len(flops))
        stitched += len(flops)
        if found != "end":
            problems.append(f"chain {bit} does not reach scan_out[{bit}] after {len(flops)} flops")
        if len(flops) > MAX_CHAIN:
            problems.append(f"chain {bit} holds {len(flops)} flops")
        clocks = {clock_port(f) for f in flops}
        if len(clocks) > 1:
            problems.append(f"chain {bit} mixes clocks {sorted(map(str, clocks))}")
    scan_flops = sum(1 for master in master_of.values() if SCAN_FLOP.match(master))
    if stitched != scan_flops:
        problems.append(f"{scan_flops - stitched} scan flops on no chain")
    report.check(level, "scan chains", not problems,
                 f"{len(lengths)} chains of {min(lengths)} to {max(lengths)} flops, limit {MAX_CHAIN}" + (f"; {problems[0]}" if problems else ""))


def check_slice(design, masters, report, groups):
    level = "pou_slice"
    macros, cells = split_cells(design, masters)
    if "floorplan" in groups:
        check_common(level, design, masters, report)

    # UTILIZATION
    if "fit" in groups:
        row_area = sum(n * m * step * 0.27 for _, _, n, m, step in design["rows"])
        cell_area = sum(masters[c[1]]["size"][0] * masters[c[1]]["size"][1] for c in cells if not PHYSICAL.match(c[1]))
        utilization = cell_area / row_area if row_area else 0.0
        low, high = SLICE_UTILIZATION
        report.check(level, "utilization", low <= utilization <= high,
                     f"{100 * utilization:.1f}% of {row_area:.0f} um2 of rows, target {100 * low:.0f} to {100 * high:.0f}%")

    # SRAM ORIENTATION
    if "floorplan" in groups:
        die = design["die"]
        for macro in macros:
            x0, _, x1, _ = box(macro, masters)
            facing = pin_side_of_macro(masters[macro[1]], macro[4])
            inward = "east" if (x0 + x1) / 2 < (die[0] + die[2]) / 2 else "west"
            report.check(level, f"orientation {macro[0]}", facing == inward, f"{macro[4]}, pins face {facing}, logic lies {inward}")

    # PIN SIDES
    if "pins" in groups:
        wanted = [(r"^desc_", "north"), (r"^(rel_|ack_|cfg_|rst_core_n$|clk_core$)", "south"), (r"^scan_", "west")]
        check_pin_sides(level, design, wanted, report)
        check_pin_layers(level, design, masters, report)


def check_top(design, masters, report, groups):
    level = "pou_top"
    macros, cells = split_cells(design, masters)
    if "floorplan" in groups:
        check_common(level, design, masters, report)
    slices = sorted((c for c in macros if re.match(r"u_slice\d$", c[0])), key=lambda c: int(c[0][7:]))
    report.check(level, "slices", len(slices) == 8, f"{len(slices)} slice instances")
    if len(slices) != 8:
        return
    boxes = [box(s, masters) for s in slices]

    # ORDER AND CHANNELS
    if "fit" in groups:
        report.check(level, "slice order", all(boxes[k][0] < boxes[k + 1][0] for k in range(7)), "u_slice0 to u_slice7 west to east")
        channels = [boxes[k + 1][0] - boxes[k][2] for k in range(7) if k != 3]
        report.check(level, "channels", all(0 <= c <= MAX_CHANNEL for c in channels),
                     f"{', '.join(f'{c:.2f}' for c in channels)} um, limit {MAX_CHANNEL}")
        report.check(level, "centre", boxes[4][0] - boxes[3][2] > MAX_CHANNEL, f"{boxes[4][0] - boxes[3][2]:.2f} um between u_slice3 and u_slice4")

    # SLICE ORIENTATION
    if "floorplan" in groups:
        for k, s in enumerate(slices):
            want = "N" if k < 4 else "FN"
            report.check(level, f"orientation {s[0]}", s[4] == want, f"{s[4]}, expected {want}")

    # PIN SIDES
    if "pins" in groups:
        centre = (boxes[3][2], boxes[4][0])
        wanted = [(r"^(fab_|clk_core$|rst_core_n$)", "south"), (r"^(reg_|clk_reg$|rst_reg_n$|scan_en$|test_mode$)", "west")]
        for bit in range(72):
            wanted.append((rf"^scan_(in|out)\[{bit}\]$", "east" if 32 <= bit < 64 else "west"))
        for k in range(8):
            wanted.append((rf"^desc{k}_", "north"))
        check_pin_sides(level, design, wanted, report)
        stray = [n for n, p in design["pins"].items() if re.match(r"^(fab_|clk_core$|rst_core_n$)", n) and not centre[0] <= p[1] <= centre[1]]
        report.check(level, "south pins under the centre", not stray, f"{len(stray)} outside {centre[0]:.1f} to {centre[1]:.1f} um")
        stray = [n for n, p in design["pins"].items()
                 if re.match(r"^desc(\d)_", n) and not boxes[int(n[4])][0] <= p[1] <= boxes[int(n[4])][2]]
        report.check(level, "descriptor pins above their slice", not stray, f"{len(stray)} outside" + (f", first {stray[0]}" if stray else ""))
        check_pin_layers(level, design, masters, report)


def check_pin_sides(level, design, wanted, report):
    misplaced = []
    unplanned = []
    counted = 0
    for name, pin in design["pins"].items():
        if name in design["supplies"]:
            continue
        for pattern, edge in wanted:
            if re.match(pattern, name):
                counted += 1
                if side(pin, design["die"]) != edge:
                    misplaced.append(f"{name} on {side(pin, design['die'])}, expected {edge}")
                break
        else:
            unplanned.append(name)
    report.check(level, "pin sides", counted > 0 and not misplaced,
                 f"{counted} pins checked, {len(misplaced)} misplaced" + (f", first {misplaced[0]}" if misplaced else ""))
    report.check(level, "pins with a planned side", not unplanned,
                 f"{len(unplanned)} pins that no side is planned for" + (f", first {unplanned[0]}" if unplanned else ""))


def main():
    parser = argparse.ArgumentParser(description="Hold placed layouts to the floorplan and scan targets.")
    parser.add_argument("--slice", help="placed DEF of pou_slice")
    parser.add_argument("--top", help="placed DEF of pou_top")
    parser.add_argument("--lef", nargs="*", default=[], help="LEF of macros and hardened blocks")
    parser.add_argument("--only", default=",".join(GROUPS),
                        help="groups to check, comma separated: floorplan (keep-outs, scan, orientation, layers used), "
                             "fit (utilization, slice order, channels) and pins (sides and layers)")
    args = parser.parse_args()
    if not args.slice and not args.top:
        parser.error("give --slice, --top or both")
    groups = set(args.only.split(","))
    if groups - set(GROUPS):
        parser.error(f"--only takes {', '.join(GROUPS)}")

    lefs = glob.glob(os.path.join(PLATFORM, "lef", "asap7sc7p5t_28_*_1x_220121a.lef")) + args.lef
    lefs += glob.glob(os.path.join(PLATFORM, "lef", "fakeram*.lef"))
    masters = read_lef(lefs)
    for name, master in masters.items():
        master["block"] = bool(re.match(r"^(fakeram|pou_)", name))

    report = Report()
    for level, path, check in (("pou_slice", args.slice, check_slice), ("pou_top", args.top, check_top)):
        if not path:
            continue
        if not os.path.exists(path):
            report.check(level, "layout", False, f"{path} is missing")
            continue
        try:
            design = read_def(path, with_nets="floorplan" in groups)
        except (AttributeError, ValueError) as error:
            report.check(level, "layout", False, f"{path} is unreadable: {error}")
            continue
        unknown = sorted({c[1] for c in design["components"] + design["unplaced"] if c[1] not in masters})
        if unknown:
            report.check(level, "masters", False, f"no LEF for {', '.join(unknown[:5])}")
            continue
        check(design, masters, report, groups)
    print(f"check_floorplan: {report.failures} failed")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
