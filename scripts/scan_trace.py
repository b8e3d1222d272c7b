#!/usr/bin/env python3
import argparse
import json
import pathlib
import re
import sys

from gate_netlist import read_netlist, read_port_directions

SCAN_FLOP = re.compile(r"SDF[HL]x\d")
BUFFER = re.compile(r"(BUFx\d+f?|HB\dxp67)_ASAP7")
INVERTER = re.compile(r"(INVx\d+|CKINVDCx\d+)_ASAP7")
CLOCK_GATE = re.compile(r"ICGx\w+_ASAP7")
BIT = re.compile(r"(.+)\[(\d+)\]$")


class TraceError(Exception):
    pass


class Design:
    """One netlist module with its drivers and loads, and the chains of its macros."""

    def __init__(self, module, directions, macros):
        self.module = module
        self.directions = directions
        self.macros = macros
        self.driver = {}
        self.loads = {}
        for cell, instance, pins in module.instances:
            for pin, nets in pins.items():
                direction = self.pin_direction(cell, pin)
                for offset, net in enumerate(nets):
                    bit = self.pin_bit(cell, pin, len(nets), offset)
                    if direction == "output":
                        if net in self.driver:
                            raise TraceError(f"net {net} has two drivers")
                        self.driver[net] = (cell, instance, bit)
                    else:
                        self.loads.setdefault(net, []).append((cell, instance, bit))
        for port, direction in module.direction.items():
            if direction == "input":
                for net in module.bits(port):
                    self.driver[net] = ("port", port, net)
        self.instance_pins = {instance: pins for _, instance, pins in module.instances}

    def pin_direction(self, cell, pin):
        if cell in self.macros:
            return self.macros[cell].module.direction.get(pin, "input")
        if cell not in self.directions:
            raise TraceError(f"no model for cell {cell}")
        return self.directions[cell].get(pin, "input")

    def pin_bit(self, cell, pin, width, offset):
        """Name of one bit of an instance pin (pin[n] for a bus, msb first in the list)."""
        if width == 1 and not (cell in self.macros and pin in self.macros[cell].module.ranges):
            return pin
        if cell in self.macros:
            msb, lsb = self.macros[cell].module.ranges[pin]
            index = msb - offset if msb >= lsb else msb + offset
        else:
            index = width - 1 - offset
        return f"{pin}[{index}]"

    def net_of(self, instance, pin):
        match = BIT.match(pin)
        nets = self.instance_pins[instance].get(match.group(1) if match else pin)
        if not nets:
            return None
        if not match:
            return nets[0]
        cell = next(cell for cell, name, _ in self.module.instances if name == instance)
        for offset, net in enumerate(nets):
            if self.pin_bit(cell, match.group(1), len(nets), offset) == pin:
                return net
        return None

    def source_port(self, net, through_clock_gates=False):
        """The input port that drives a net through buffers, inverters (and clock gates), and whether
        an odd number of inverters lies between; (None, False) if something else does."""
        inverted = False
        for _ in range(64):
            if net is None or net.startswith("1'"):
                break
            cell, instance, pin = self.driver.get(net, (None, None, None))
            if cell == "port":
                return instance, inverted
            if cell is None:
                break
            if BUFFER.match(cell) or INVERTER.match(cell):
                inverted ^= bool(INVERTER.match(cell))
                net = self.net_of(instance, "A")
            elif through_clock_gates and CLOCK_GATE.match(cell):
                net = self.net_of(instance, "CLK")
            else:
                break
        return None, False

    def trace(self, index, scan_in, scan_out):
        """Walk chain `index` backwards from scan_out; returns the chain's record."""
        net = f"{scan_out}[{index}]"
        if net not in self.module.bits(scan_out):
            raise TraceError(f"no port {net}")
        length = 0
        inverted = False
        flops = []
        clocks = set()
        seen = set()
        while True:
            if net is None:
                raise TraceError(f"chain {index}: open input after {length} flops")
            if net.startswith("1'"):
                raise TraceError(f"chain {index}: tied to {net} after {length} flops")
            if net in seen:
                raise TraceError(f"chain {index}: loop at {net}")
            seen.add(net)
            if net not in self.driver:
                raise TraceError(f"chain {index}: net {net} has no driver after {length} flops")
            cell, instance, pin = self.driver[net]
            if cell == "port":
                if net != f"{scan_in}[{index}]":
                    raise TraceError(f"chain {index}: starts at {net}, not {scan_in}[{index}]")
                break
            if SCAN_FLOP.match(cell) and pin == "QN":
                length += 1
                inverted = not inverted
                flops.append(instance)
                clocks.add(self.source_port(self.net_of(instance, "CLK"), through_clock_gates=True)[0])
                enable, enable_inverted = self.source_port(self.net_of(instance, "SE"))
                if enable != "scan_en" or enable_inverted:
                    raise TraceError(f"chain {index}: {instance} has SE from {enable}"
                                     f"{' inverted' if enable_inverted else ''}, not scan_en")
                net = self.net_of(instance, "SI")
            elif BUFFER.match(cell) and pin == "Y":
                net = self.net_of(instance, "A")
            elif INVERTER.match(cell) and pin == "Y":
                inverted = not inverted
                net = self.net_of(instance, "A")
            elif cell in self.macros and BIT.match(pin) and BIT.match(pin).group(1) == scan_out:
                inner = self.macros[cell].chains[int(BIT.match(pin).group(2))]
                length += inner["length"]
                inverted ^= inner["inverted"]
                flops.append(f"{instance}/({inner['length']} flops)")
                clocks.add(self.source_port(self.net_of(instance, inner["clock"]), through_clock_gates=True)[0])
                enable, enable_inverted = self.source_port(self.net_of(instance, "scan_en"))
                if enable != "scan_en" or enable_inverted:
                    raise TraceError(f"chain {index}: {instance} has scan_en from {enable}, not scan_en")
                net = self.net_of(instance, f"{scan_in}[{BIT.match(pin).group(2)}]")
            else:
                raise TraceError(f"chain {index}: passes through {cell} {instance} pin {pin}")
        if len(clocks) != 1 or None in clocks:
            raise TraceError(f"chain {index}: clocks {sorted(map(str, clocks))}")
        flops.reverse()
        return {"chain": index, "length": length, "inverted": inverted, "clock": clocks.pop(),
                "first": flops[0] if flops else None, "last": flops[-1] if flops else None,
                "flops": flops}

    def scan_flops(self):
        return {instance for cell, instance, _ in self.module.instances if SCAN_FLOP.match(cell)}


def trace_design(design, scan_in, scan_out):
    chains = []
    errors = []
    for index in range(design.module.port_width(scan_out)):
        try:
            chains.append(design.trace(index, scan_in, scan_out))
        except TraceError as error:
            errors.append(str(error))
    stitched = [flop for chain in chains for flop in chain["flops"] if "/" not in flop]
    repeated = len(stitched) - len(set(stitched))
    if repeated:
        errors.append(f"{repeated} flops on more than one chain")
    missing = design.scan_flops() - set(stitched)
    if missing:
        errors.append(f"{len(missing)} scan flops on no chain, e.g. {sorted(missing)[:3]}")
    return chains, errors


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--macro", action="append", default=[], metavar="MODULE=NETLIST",
                        help="a hard macro whose own chains the top's chains pass through")
    parser.add_argument("--cells", nargs="+", required=True, help="cell and memory model files")
    parser.add_argument("--limit", type=int, default=1500, help="longest chain allowed")
    parser.add_argument("--json", required=True, type=pathlib.Path)
    parser.add_argument("--hex", required=True, type=pathlib.Path)
    arguments = parser.parse_args()

    directions = {}
    for path in arguments.cells:
        directions.update(read_port_directions(path))

    # MACROS
    macros = {}
    failed = False
    for entry in arguments.macro:
        name, path = entry.split("=", 1)
        design = Design(read_netlist(path)[name], directions, {})
        chains, errors = trace_design(design, "scan_in", "scan_out")
        for error in errors:
            print(f"scan trace: {name}: {error}")
        failed |= bool(errors)
        design.chains = {chain["chain"]: dict(chain, clock="clk_core") for chain in chains}
        for chain in chains:
            if chain["clock"] != "clk_core":
                print(f"scan trace: {name}: chain {chain['chain']} on {chain['clock']}")
                failed = True
        macros[name] = design

    # TOP
    design = Design(read_netlist(arguments.netlist)[arguments.top], directions, macros)
    chains, errors = trace_design(design, "scan_in", "scan_out")
    for chain in chains:
        if chain["length"] > arguments.limit:
            errors.append(f"chain {chain['chain']}: {chain['length']} flops, over {arguments.limit}")
        print(f"scan chain {chain['chain']:2d}: {chain['length']:5d} flops, "
              f"{'inverting' if chain['inverted'] else 'non-inverting'}, {chain['clock']}")
    for error in errors:
        print(f"scan trace: {arguments.top}: {error}")
    failed |= bool(errors)

    # REPORTS
    arguments.json.parent.mkdir(parents=True, exist_ok=True)
    report = {"netlist": arguments.netlist, "top": arguments.top, "errors": errors, "chains": chains}
    arguments.json.write_text(json.dumps(report, indent=1) + "\n")
    rows = [f"{chain['length'] * 2 + chain['inverted']:08x}  // chain {chain['chain']}" for chain in chains]
    arguments.hex.write_text("\n".join(rows) + "\n")
    expected = design.module.port_width("scan_out")
    if len(chains) != expected:
        failed = True
    print(f"scan trace: {len(chains)} of {expected} chains traced, longest "
          f"{max((chain['length'] for chain in chains), default=0)} flops")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
