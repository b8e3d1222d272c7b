#!/usr/bin/env python3
"""Odb commands that give a routed netlist the function of a newly synthesized one, with few new cells."""
import argparse
import gzip
import itertools
import re
import sys
import time
import zlib

import numpy

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bhdBHD][0-9a-fA-FxzXZ_]+|\d+|[\[\]\(\)\{\}\.,:=;]")


# LIBERTY
def read_liberty(paths):
    """Cell name -> {"outputs": {pin: function or None}, "inputs": [pins], "state": bool}."""
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\bcell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            depth, position = 1, match.end()
            start = position
            while depth:
                brace = text.find("{", position)
                close = text.find("}", position)
                if brace != -1 and brace < close:
                    depth += 1
                    position = brace + 1
                else:
                    depth -= 1
                    position = close + 1
            body = text[start:position]
            cell = {"outputs": {}, "inputs": [], "state": bool(re.search(r"\b(ff|latch|statetable)\s*\(", body)),
                    "clock_gate": "clock_gating_integrated_cell" in body}
            for pin in re.finditer(r"\b(?:pin|bus)\s*\(\s*\"?([A-Za-z0-9_\[\]]+)\"?\s*\)\s*\{", body):
                segment = body[pin.end():pin.end() + 4000]
                direction = re.search(r"direction\s*:\s*\"?(\w+)", segment)
                if not direction:
                    continue
                if direction.group(1) == "output":
                    function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", segment[:segment.find("timing") if "timing" in segment else 4000])
                    cell["outputs"][pin.group(1)] = function.group(1) if function else None
                elif direction.group(1) == "input":
                    cell["inputs"].append(pin.group(1))
            cells.setdefault(name, cell)
    return cells


def compile_function(text):
    """A Liberty function as a Python expression over a dict of pin values."""
    expression = text.replace("!", " ~").replace("*", " & ").replace("+", " | ").replace("^", " ^ ")
    expression = re.sub(r"\b([A-Za-z_][A-Za-z0-9_]*)\b", r"v['\1']", expression)
    expression = re.sub(r"\b0\b", "ZERO", re.sub(r"\b1\b", "ONE", expression))
    expression = re.sub(r"(\]|\))\s+(v\[|\(|~)", r"\1 & \2", expression)
    return compile(expression.strip(), text, "eval")


# NETLIST
class Netlist:
    def __init__(self, path, top):
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        body = text[text.index("module " + top):]
        body = body[:body.index("endmodule")]
        self.ranges = {}
        self.inputs, self.outputs = [], []
        self.instances = {}  # name -> (master, {pin: net})
        aliases = []
        statements = body.split(";")
        for statement in statements[1:]:
            tokens = TOKEN.findall(statement)
            if not tokens:
                continue
            head = tokens[0]
            if head in ("input", "output", "inout", "wire"):
                rest = tokens[1:]
                bits = None
                if rest and rest[0] == "[":
                    high, low = int(rest[1]), int(rest[3])
                    bits = (high, low)
                    rest = rest[5:]
                for name in [token for token in rest if token != ","]:
                    if bits:
                        self.ranges[name] = bits
                    expanded = self.expand_name(name, bits)
                    if head == "input":
                        self.inputs.extend(expanded)
                    elif head == "output":
                        self.outputs.extend(expanded)
            elif head == "assign":
                split = tokens.index("=")
                aliases.append((self.parse_expression(tokens[1:split]), self.parse_expression(tokens[split + 1:])))
            else:
                self.parse_instance(tokens)
        self.alias = {}
        for left, right in aliases:
            for target, source in zip(left, right):
                self.alias[target] = source

    @staticmethod
    def expand_name(name, bits):
        if not bits:
            return [name]
        high, low = bits
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]

    def parse_expression(self, tokens):
        """Bits of an expression, most significant first."""
        bits, position = [], 0
        if tokens and tokens[0] == "{":
            tokens = tokens[1:-1]
        while position < len(tokens):
            token = tokens[position]
            if token == ",":
                position += 1
                continue
            if "'" in token:
                width, value = token.split("'")
                base = {"b": 2, "h": 16, "d": 10}[value[0].lower()]
                number = int(value[1:].replace("_", "").replace("x", "0").replace("z", "0"), base)
                bits.extend("CONST1" if number >> index & 1 else "CONST0" for index in range(int(width) - 1, -1, -1))
                position += 1
                continue
            if position + 1 < len(tokens) and tokens[position + 1] == "[":
                if tokens[position + 3] == ":":
                    high, low = int(tokens[position + 2]), int(tokens[position + 4])
                    bits.extend(self.expand_name(token, (high, low)))
                    position += 6
                else:
                    bits.append(f"{token}[{tokens[position + 2]}]")
                    position += 4
                continue
            bits.extend(self.expand_name(token, self.ranges.get(token)))
            position += 1
        return bits

    def parse_instance(self, tokens):
        # Writers differ in which names they escape, so cells are known by the bare name.
        master, name = tokens[0], tokens[1].lstrip("\\")
        if tokens[2] == "#":
            raise SystemExit(f"eco_patch: parameters on {name} are not read")
        connections, position = {}, 3
        while position < len(tokens):
            if tokens[position] == ".":
                pin = tokens[position + 1]
                depth, end = 1, position + 3
                while depth:
                    depth += {"(": 1, ")": -1}.get(tokens[end], 0)
                    end += 1
                bits = self.parse_expression(tokens[position + 3:end - 1])
                if len(bits) == 1:
                    connections[pin] = bits[0]
                else:
                    for index, bit in enumerate(bits):
                        connections[f"{pin}[{len(bits) - 1 - index}]"] = bit
                position = end
            else:
                position += 1
        self.instances[name] = (master, connections)

    def net(self, name):
        while name in self.alias:
            name = self.alias[name]
        return name


SPARE_NAMES = {}


def odb_name(name, cell=False):
    """The database's name of a Verilog identifier: escaped names keep their brackets as literals. A register
    that an earlier change put on a spare flop is named as that spare in the database."""
    if cell and name in SPARE_NAMES:
        return SPARE_NAMES[name]
    if cell or name.startswith("\\"):
        return name.lstrip("\\").replace("[", "\\[").replace("]", "\\]")
    return name


# SIMULATION
class Simulation:
    def __init__(self, netlist, cells, words, held, seed):
        self.netlist, self.cells, self.words, self.seed = netlist, cells, words, seed
        self.zero = numpy.zeros(words, dtype=numpy.uint64)
        self.one = ~self.zero
        self.values = {"CONST0": self.zero, "CONST1": self.one}
        self.driver = {}
        self.loads = {}
        for name, (master, pins) in netlist.instances.items():
            cell = cells.get(master)
            if cell is None:
                continue
            for pin, net in pins.items():
                net = netlist.net(net)
                if pin.split("[")[0] in cell["outputs"]:
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        for port in netlist.inputs:
            self.values[port] = self.zero if port in held else self.random("port:" + port)
        self.compiled = {}

    def random(self, key):
        generator = numpy.random.default_rng(zlib.crc32(key.encode()) ^ self.seed)
        return generator.integers(0, 2 ** 63, size=self.words, dtype=numpy.uint64) * 2 + generator.integers(0, 2, size=self.words, dtype=numpy.uint64)

    def kind(self, master):
        cell = self.cells.get(master)
        if cell is None or cell["state"] or cell["clock_gate"]:
            return "source"
        if any(function is None for function in cell["outputs"].values()):
            return "source"
        return "logic"

    def level(self, net):
        """Logic depth of a net from the registers, inputs and macros."""
        net = self.netlist.net(net)
        if not hasattr(self, "levels"):
            self.levels = {}
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.levels:
                stack.pop()
                continue
            driver = self.driver.get(current)
            if driver is None or self.kind(self.netlist.instances[driver[0]][0]) != "logic":
                self.levels[current] = 0
                stack.pop()
                continue
            master, pins = self.netlist.instances[driver[0]]
            inputs = [self.netlist.net(pins[pin]) for pin in self.cells[master]["inputs"] if pin in pins]
            pending = [name for name in inputs if name not in self.levels]
            if pending:
                stack.extend(pending)
                continue
            self.levels[current] = 1 + max([self.levels[name] for name in inputs] or [0])
            stack.pop()
        return self.levels[net]

    def value(self, net):
        net = self.netlist.net(net)
        if net in self.values:
            return self.values[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            driver = self.driver.get(current)
            if driver is None:
                resolve = getattr(self, "resolve", {}).get(current)
                self.values[current] = resolve() if resolve else self.zero
                stack.pop()
                continue
            instance, pin = driver
            master, pins = self.netlist.instances[instance]
            if self.kind(master) == "source":
                cell = self.cells.get(master)
                function = cell["outputs"].get(pin) if cell else None
                state = self.random("state:" + instance)
                if function == "IQN":
                    self.values[current] = ~state
                elif function == "IQ":
                    self.values[current] = state
                else:
                    self.values[current] = self.random(f"out:{instance}/{pin}")
                stack.pop()
                continue
            cell = self.cells[master]
            pending = [self.netlist.net(pins[input_pin]) for input_pin in cell["inputs"]
                       if input_pin in pins and self.netlist.net(pins[input_pin]) not in self.values]
            if pending:
                stack.extend(pending)
                continue
            inputs = {input_pin: self.values[self.netlist.net(pins[input_pin])] if input_pin in pins else self.zero
                      for input_pin in cell["inputs"]}
            inputs_scope = {"v": inputs, "ZERO": self.zero, "ONE": self.one}
            for output_pin, function in cell["outputs"].items():
                key = (master, output_pin)
                if key not in self.compiled:
                    self.compiled[key] = compile_function(function)
                result = eval(self.compiled[key], {}, inputs_scope)
                if output_pin in pins:
                    self.values[self.netlist.net(pins[output_pin])] = numpy.broadcast_to(result, (self.words,)).astype(numpy.uint64)
            if current not in self.values:
                self.values[current] = self.zero
            stack.pop()
        return self.values[net]


def endpoints(netlist, simulation, cells, skipped_ports):
    """Endpoint key -> net: register data, clock gate enables, macro inputs and output ports."""
    found = {}
    for name, (master, pins) in netlist.instances.items():
        cell = cells.get(master)
        if cell is None:
            continue
        if cell["clock_gate"]:
            if "ENA" in pins:
                found[f"enable:{name}"] = netlist.net(pins["ENA"])
        elif cell["state"]:
            if "D" in pins:
                found[f"register:{name}"] = netlist.net(pins["D"])
        elif simulation.kind(master) == "source":
            for pin, net in pins.items():
                base_pin = pin.split("[")[0]
                if base_pin in cell["inputs"] and not re.match(r"(clk|CLK)", base_pin):
                    found[f"macro:{name}/{pin}"] = netlist.net(net)
    for port in netlist.outputs:
        if any(re.fullmatch(pattern.replace("*", ".*"), port.split("[")[0]) for pattern in skipped_ports):
            continue
        found[f"port:{port}"] = netlist.net(port)
    return found


def informative(signature, words):
    count = sum(bin(int(word)).count("1") for word in signature)
    return 16 <= count <= words * 64 - 16


def popcounts(matrix):
    return numpy.unpackbits(matrix.view(numpy.uint8), axis=1).sum(axis=1)


def endpoint_of(netlist, simulation, cells, instance, pin):
    master = netlist.instances[instance][0]
    cell = cells.get(master)
    if cell is None:
        return None
    if cell["clock_gate"]:
        return f"enable:{instance}" if pin == "ENA" else None
    if cell["state"]:
        return f"register:{instance}" if pin == "D" else None
    return f"macro:{instance}/{pin}"


def fanout(netlist, simulation, cells, net):
    """Nets of the logic cone that a net drives, in the order of evaluation, and the endpoints it reaches."""
    order, seen, reached = [], set(), set()
    stack = [(net, False)]
    while stack:
        current, done = stack.pop()
        if done:
            order.append(current)
            continue
        if current in seen:
            continue
        seen.add(current)
        stack.append((current, True))
        if current in netlist.outputs:
            reached.add(f"port:{current}")
        for instance, pin in simulation.loads.get(current, []):
            master, pins = netlist.instances[instance]
            if simulation.kind(master) != "logic":
                key = endpoint_of(netlist, simulation, cells, instance, pin)
                if key:
                    reached.add(key)
                continue
            for output_pin in cells[master]["outputs"]:
                if output_pin in pins:
                    stack.append((netlist.net(pins[output_pin]), False))
    order.reverse()
    return order, reached


def reaches_endpoint(netlist, simulation, cells, instance):
    """Whether the cone of a logic cell reaches an endpoint. One that reaches none, such as the base's hold
    buffers ahead of a scan input, must keep its net when a patch moves loads."""
    master, pins = netlist.instances[instance]
    return any(fanout(netlist, simulation, cells, netlist.net(pins[name]))[1]
               for name in cells[master]["outputs"] if name in pins)


def evaluate(netlist, simulation, cells, order, overrides):
    """Values of the cone's nets with some nets overridden, leaving the simulation as it was."""
    values = dict(overrides)
    for net in order:
        if net in values:
            continue
        driver = simulation.driver.get(net)
        if driver is None:
            continue
        instance, output_pin = driver
        master, pins = netlist.instances[instance]
        inputs = {pin: values.get(netlist.net(pins[pin]), simulation.values.get(netlist.net(pins[pin]), simulation.zero))
                  if pin in pins else simulation.zero for pin in cells[master]["inputs"]}
        result = eval(simulation.compiled.setdefault((master, output_pin), compile_function(cells[master]["outputs"][output_pin])),
                      {}, {"v": inputs, "ZERO": simulation.zero, "ONE": simulation.one})
        values[net] = numpy.broadcast_to(result, (simulation.words,)).astype(numpy.uint64)
    return values


def gate(patch, base, late, base_simulation, late_simulation, cells, register, base_ends, late_ends, new_flops):
    """Where the change gates a register's output with new logic on some of its loads, finds the gating net
    and the loads that take it, such that every endpoint that those loads reach equals the late netlist's."""
    def output(netlist, simulation):
        flop = [name for name in netlist.instances if name.startswith(register + "$") or name == register]
        if len(flop) != 1:
            raise SystemExit(f"eco_patch: {register} names {len(flop)} registers")
        pins = netlist.instances[flop[0]][1]
        return netlist.net(pins["QN"] if "QN" in pins else pins["Q"]), "QN" in pins

    # Gating nets: late nets of the new registers' logic that meet the register's output within two cells.
    new_logic = set()
    for flop in new_flops:
        master, pins = late.instances[flop]
        for pin, net in pins.items():
            if pin.split("[")[0] in cells[master]["outputs"]:
                new_logic |= set(fanout(late, late_simulation, cells, late.net(net))[0])
    late_output, _ = output(late, late_simulation)
    gating, front = [], [late_output]
    for depth in range(2):
        following = []
        for net in front:
            for instance, pin in late_simulation.loads.get(net, []):
                master, pins = late.instances[instance]
                if late_simulation.kind(master) != "logic":
                    continue
                for input_pin in cells[master]["inputs"]:
                    if input_pin in pins and late.net(pins[input_pin]) in new_logic and late.net(pins[input_pin]) not in gating:
                        gating.append(late.net(pins[input_pin]))
                following += [late.net(pins[name]) for name in cells[master]["outputs"] if name in pins]
        front = following
    gating.sort(key=late_simulation.level)

    # Loads: the logic loads of the output and of its inverters, each in its own polarity.
    base_output, inverted = output(base, base_simulation)
    loads = []
    for instance, pin in base_simulation.loads.get(base_output, []):
        master, pins = base.instances[instance]
        if base_simulation.kind(master) != "logic":
            continue
        if master.startswith("INV"):
            net = base.net(pins["Y"])
            loads += [(entry, net, not inverted) for entry in base_simulation.loads.get(net, [])
                      if base_simulation.kind(base.instances[entry[0]][0]) == "logic"]
        else:
            loads.append(((instance, pin), base_output, inverted))
    # A load whose cone reaches no endpoint, such as a hold buffer ahead of a scan input, keeps the output.
    loads = [entry for entry in loads if reaches_endpoint(base, base_simulation, cells, entry[0][0])]
    if len(loads) > 10:
        raise SystemExit(f"eco_patch: {register} has {len(loads)} loads to gate, too many to try each set")
    nets = set()
    for (instance, pin), net, polarity in loads:
        master, pins = base.instances[instance]
        for name in cells[master]["outputs"]:
            if name in pins:
                nets |= set(fanout(base, base_simulation, cells, base.net(pins[name]))[0])
    order = sorted(nets, key=base_simulation.level)
    reached = set()
    for net in order:
        for instance, pin in base_simulation.loads.get(net, []):
            if base_simulation.kind(base.instances[instance][0]) != "logic":
                key = endpoint_of(base, base_simulation, cells, instance, pin)
                if key:
                    reached.add(key)

    true_value = ~base_simulation.values[base_output] if inverted else base_simulation.values[base_output]
    for candidate in gating:
        for negate in (False, True):
            enable = ~late_simulation.value(candidate) if negate else late_simulation.value(candidate)
            gated = true_value & enable
            for chosen in itertools.product((False, True), repeat=len(loads)):
                if not any(chosen):
                    continue
                picked = [load for load, take in zip(loads, chosen) if take]
                for index, ((instance, pin), net, polarity) in enumerate(picked):
                    base_simulation.values[f"gate:{index}"] = ~gated if polarity else gated
                    base.instances[instance][1][pin] = f"gate:{index}"
                values = evaluate(base, base_simulation, cells, order, {})
                wrong = [key for key in reached if key in late_ends and not numpy.array_equal(
                    values.get(base_ends[key], base_simulation.values.get(base_ends[key])), late_simulation.value(late_ends[key]))]
                for index, ((instance, pin), net, polarity) in enumerate(picked):
                    base.instances[instance][1][pin] = net
                    del base_simulation.values[f"gate:{index}"]
                if wrong:
                    continue

                # Each polarity's loads move to one new net.
                enable_spec = ("not", ("late", candidate)) if negate else ("late", candidate)
                rewired = []
                for polarity in (False, True):
                    group = [(instance, pin) for (instance, pin), net, side in picked if side == polarity]
                    if not group:
                        continue
                    net = [net for load, net, side in picked if side == polarity][0]
                    spec = ("or", net, ("not", enable_spec)) if polarity else ("and", net, enable_spec)
                    stand_in = f"patch:{len(rewired)}"
                    base_simulation.values[stand_in] = ~gated if polarity else gated
                    base_simulation.loads[net] = [entry for entry in base_simulation.loads[net] if entry not in group]
                    base_simulation.loads.setdefault(stand_in, []).extend(group)
                    for instance, pin in group:
                        base.instances[instance][1][pin] = stand_in
                    rewired.append((net, spec, group))
                values = evaluate(base, base_simulation, cells, order, {})
                for name, value in values.items():
                    if name in base_simulation.values and not numpy.array_equal(base_simulation.values[name], value):
                        patch.altered.add(name)
                    base_simulation.values[name] = value
                return rewired, {base_output} | {net for net, spec, group in rewired}
    raise SystemExit(f"eco_patch: no gating of {register} makes its {len(reached)} reached endpoints right")


def rewire(patch, base, late, base_simulation, late_simulation, cells, changed, base_ends, late_ends, limit, seconds,
           rewired=(), referenced=(), selective=False):
    """Moves the loads of shared routed nets to new functions where every endpoint that they reach then
    equals the late netlist's, the unchanged ones included."""
    changed = set(changed)
    reach = {}
    for key in changed:
        seen, stack = set(), [base_ends[key]]
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            driver = base_simulation.driver.get(net)
            if not driver or base_simulation.kind(base.instances[driver[0]][0]) != "logic":
                continue
            reach[net] = reach.get(net, 0) + 1
            master, pins = base.instances[driver[0]]
            stack.extend(base.net(pins[pin]) for pin in cells[master]["inputs"] if pin in pins)
    late_nets, stack = set(), [late_ends[key] for key in changed]
    while stack:
        net = stack.pop()
        if net in late_nets:
            continue
        late_nets.add(net)
        driver = late_simulation.driver.get(net)
        if driver and late_simulation.kind(late.instances[driver[0]][0]) == "logic":
            master, pins = late.instances[driver[0]]
            stack.extend(late.net(pins[pin]) for pin in cells[master]["inputs"] if pin in pins)
    candidates = [net for net in sorted(late_nets) if late_simulation.value(net).tobytes() not in patch.by_signature
                  and informative(late_simulation.value(net), patch.words)]
    matrix = numpy.stack([late_simulation.value(net) for net in candidates]) if candidates else numpy.zeros((0, patch.words), numpy.uint64)
    base_names = [name for name, value in base_simulation.values.items()
                  if not name.startswith(("CONST", "patch:")) and informative(value, patch.words)]
    base_matrix = numpy.stack([base_simulation.values[name] for name in base_names])
    rewired, tests = list(rewired), 0

    def fits(rows, ones, zeros):
        return numpy.flatnonzero(~((~rows & ones) | (rows & zeros)).any(axis=1))

    def find(ones, zeros, exclude, depth):
        """The shallowest net, or complement, that is 1 where ones and 0 where zeros, and no deeper than
        depth, so that the change lengthens no path by more than its own gate."""
        # A routed net that fits a small care set may do so by chance alone, so nets of the late netlist
        # come first and routed ones only serve a large care set.
        sources = [(matrix, candidates, late_simulation, "late")]
        if popcounts(numpy.stack([ones | zeros]))[0] >= 512:
            sources.append((base_matrix, base_names, base_simulation, "base"))
        for rows, names, simulation, kind in sources:
            best = None
            for invert, (first, second) in ((False, (ones, zeros)), (True, (zeros, ones))):
                for index in fits(rows, first, second):
                    name = names[index]
                    if name in patch.altered or name == exclude:
                        continue
                    level = simulation.level(name)
                    if level <= depth and (best is None or level < best[0]):
                        best = (level, name, invert, rows[index])
            if best:
                level, name, invert, value = best
                return ((kind, name), value) if not invert else (("not", (kind, name)), ~value)
        return None

    def equal(values, key):
        return numpy.array_equal(values.get(base_ends[key], base_simulation.values.get(base_ends[key])),
                                 late_simulation.value(late_ends[key]))

    def move(loads, source, target):
        base_simulation.loads[source] = [entry for entry in base_simulation.loads.get(source, []) if entry not in loads]
        base_simulation.loads.setdefault(target, []).extend(loads)
        for instance, pin in loads:
            base.instances[instance][1][pin] = target

    referenced = set(referenced)

    def spec_nets(spec):
        if spec[0] == "base":
            return {spec[1]}
        if spec[0] == "late":
            return set()
        if spec[0] == "not":
            return spec_nets(spec[1])
        return {spec[1]} | spec_nets(spec[2])

    def accept(net, spec, function, loads):
        """Moves the loads to a stand-in net of the new function, and keeps that if every reached endpoint is right."""
        nonlocal changed
        stand_in = f"patch:{len(rewired)}"
        base_simulation.values[stand_in] = function
        move(loads, net, stand_in)
        order, reached = fanout(base, base_simulation, cells, stand_in)
        values = evaluate(base, base_simulation, cells, order, {})
        altered = {name for name, value in values.items() if name != stand_in and name in base_simulation.values
                   and not numpy.array_equal(base_simulation.values[name], value)}
        # A rewiring may not change a net that an earlier one reads, since that one was judged on its old value.
        if altered & referenced or any(key in late_ends and not equal(values, key) for key in reached):
            move(loads, stand_in, net)
            del base_simulation.values[stand_in]
            return False
        patch.altered |= altered
        referenced.update(spec_nets(spec) | {net})
        for name, value in values.items():
            base_simulation.values[name] = value
        rewired.append((net, spec, loads))
        changed -= reached
        return True

    # Nets from which an endpoint that keeps its function can be reached.
    feeds_kept = set()
    if selective:
        stack = [net for key, net in base_ends.items() if key not in changed]
        while stack:
            net = stack.pop()
            if net in feeds_kept:
                continue
            feeds_kept.add(net)
            driver = base_simulation.driver.get(net)
            if driver and base_simulation.kind(base.instances[driver[0]][0]) == "logic":
                master, pins = base.instances[driver[0]]
                stack.extend(base.net(pins[pin]) for pin in cells[master]["inputs"] if pin in pins)

    def driving_loads(net):
        """The loads of a net but logic whose cone reaches no endpoint."""
        return [(instance, pin) for instance, pin in base_simulation.loads.get(net, [])
                if base_simulation.kind(base.instances[instance][0]) != "logic"
                or reaches_endpoint(base, base_simulation, cells, instance)]

    def changed_loads(net):
        """The loads of a net whose reached endpoints all change, if some but not all of its loads are."""
        loads = list(base_simulation.loads.get(net, []))
        selected = []
        for instance, pin in loads:
            master, pins = base.instances[instance]
            if base_simulation.kind(master) != "logic":
                if endpoint_of(base, base_simulation, cells, instance, pin) in changed:
                    selected.append((instance, pin))
            elif not any(base.net(pins[name]) in feeds_kept for name in cells[master]["outputs"] if name in pins) \
                    and reaches_endpoint(base, base_simulation, cells, instance):
                selected.append((instance, pin))
        return selected if len(selected) < len(loads) else []

    def selective_function(net, loads):
        """The new function of the net on those loads alone, from the care set of the endpoints they reach."""
        probe = "patch:probe"
        present = base_simulation.values[net]
        base_simulation.values[probe] = present
        move(loads, net, probe)
        order, reached = fanout(base, base_simulation, cells, probe)
        if not reached & changed:
            move(loads, probe, net)
            del base_simulation.values[probe]
            base_simulation.loads.pop(probe, None)
            return None
        zero_values = evaluate(base, base_simulation, cells, order, {probe: base_simulation.zero})
        one_values = evaluate(base, base_simulation, cells, order, {probe: base_simulation.one})
        move(loads, probe, net)
        del base_simulation.values[probe]
        base_simulation.loads.pop(probe, None)
        right_zero, right_one = base_simulation.one.copy(), base_simulation.one.copy()
        for key in reached:
            if key in late_ends:
                target, end = late_simulation.value(late_ends[key]), base_ends[key]
                right_zero &= ~(zero_values.get(end, base_simulation.values.get(end)) ^ target)
                right_one &= ~(one_values.get(end, base_simulation.values.get(end)) ^ target)
        ones, zeros = right_one & ~right_zero, right_zero & ~right_one
        if (~(right_zero | right_one)).any() or popcounts(numpy.stack([ones | zeros]))[0] < 32:
            return None
        # A net whose present value already makes those endpoints right keeps its loads: rewiring it to an equal
        # net elsewhere would only lengthen its wires.
        if not (ones & ~present).any() and not (zeros & present).any():
            return None
        depth = base_simulation.level(net)
        found = find(ones, zeros, net, depth)
        if found is None and not (ones & ~present).any():
            found = find(ones, zeros & present, net, depth)
            found = (("and", net, found[0]), present & found[1]) if found else None
        if found is None and not (zeros & present).any():
            found = find(ones & ~present, zeros, net, depth)
            found = (("or", net, found[0]), present | found[1]) if found else None
        return found

    # A net that also feeds endpoints that keep their function (one decode read by a changed register and
    # an unchanged one) takes the new function only on the loads whose endpoints all change. These come
    # first, since one such net mends every register of a decoded entry at once.
    deadline = time.monotonic() + seconds
    if selective:
        for net in sorted(reach, key=lambda name: (-reach[name], name)):
            if not changed or time.monotonic() > deadline:
                break
            if net in base.outputs:
                continue
            selected = changed_loads(net)
            if not selected:
                continue
            tests += 1
            found = selective_function(net, selected)
            if found:
                accept(net, found[0], found[1], selected)

    for net in sorted(reach, key=lambda name: (-reach[name], name)):
        if not changed or tests >= limit or time.monotonic() > deadline:
            break
        if net in base.outputs:
            continue
        order, reached = fanout(base, base_simulation, cells, net)
        if not reached & changed:
            continue

        # Where either value of the net makes every reached endpoint right, the care set says what it must be.
        tests += 1
        zero_values = evaluate(base, base_simulation, cells, order, {net: base_simulation.zero})
        one_values = evaluate(base, base_simulation, cells, order, {net: base_simulation.one})
        right_zero, right_one = base_simulation.one.copy(), base_simulation.one.copy()
        for key in reached:
            if key in late_ends:
                target, end = late_simulation.value(late_ends[key]), base_ends[key]
                right_zero &= ~(zero_values.get(end, base_simulation.values.get(end)) ^ target)
                right_one &= ~(one_values.get(end, base_simulation.values.get(end)) ^ target)
        present = base_simulation.values[net]
        ones, zeros = right_one & ~right_zero, right_zero & ~right_one
        found = None
        if not (~(right_zero | right_one)).any() and popcounts(numpy.stack([ones | zeros]))[0] >= 32:
            depth = base_simulation.level(net)
            found = find(ones, zeros, net, depth)
            if found is None and not (ones & ~present).any():
                found = find(ones, zeros & present, net, depth)
                found = (("and", net, found[0]), present & found[1]) if found else None
            if found is None and not (zeros & present).any():
                found = find(ones & ~present, zeros, net, depth)
                found = (("or", net, found[0]), present | found[1]) if found else None
        if found and accept(net, found[0], found[1], driving_loads(net)):
            continue

        # A net that also feeds endpoints that keep their function (one decode read by a changed register
        # and an unchanged one) takes the new function only on the loads whose endpoints all change.

        distances = popcounts(matrix ^ base_simulation.values[net]) if len(candidates) else []
        for index in numpy.argsort(distances, kind="stable")[:4]:
            if distances[index] == 0:
                continue
            tests += 1
            function = late_simulation.value(candidates[index])
            values = evaluate(base, base_simulation, cells, order, {net: function})
            wrong = {key for key in reached if key in late_ends and not equal(values, key)}
            loads = list(base_simulation.loads.get(net, []))
            if wrong:
                # Some loads may still take the new function: those whose endpoints all come out right.
                if not (reached & changed) - wrong:
                    continue
                kept = []
                for instance, pin in loads:
                    master, pins = base.instances[instance]
                    if base_simulation.kind(master) != "logic":
                        key = endpoint_of(base, base_simulation, cells, instance, pin)
                        if key and key in changed and key not in wrong:
                            kept.append((instance, pin))
                        continue
                    ends = set()
                    for output_pin in cells[master]["outputs"]:
                        if output_pin in pins:
                            ends |= fanout(base, base_simulation, cells, base.net(pins[output_pin]))[1]
                    if ends & changed and not ends & wrong:
                        kept.append((instance, pin))
                if not kept:
                    continue
                loads = kept
            if accept(net, ("late", candidates[index]), function, loads):
                break
    return sorted(changed), rewired


def verify(base, late, cells, arguments, rewired, skipped, draw):
    """Endpoints where the patched routed netlist differs from the late one on a fresh random draw."""
    base_check = Simulation(base, cells, arguments.words, set(arguments.held), arguments.seed + draw)
    late_check = Simulation(late, cells, arguments.words, set(arguments.held), arguments.seed + draw)

    def spec_value(spec):
        kind = spec[0]
        if kind == "base":
            return base_check.value(spec[1])
        if kind == "late":
            return late_check.value(spec[1])
        if kind == "not":
            return ~spec_value(spec[1])
        left, right = base_check.value(spec[1]), spec_value(spec[2])
        return left & right if kind == "and" else left | right

    base_check.resolve = {f"patch:{index}": (lambda spec=spec: spec_value(spec)) for index, (net, spec, loads) in enumerate(rewired)}
    base_ends = endpoints(base, base_check, cells, arguments.skip_ports)
    late_ends = endpoints(late, late_check, cells, arguments.skip_ports)
    return [key for key, net in sorted(late_ends.items()) if key in base_ends and key not in skipped
            and not numpy.array_equal(late_check.value(net), base_check.value(base_ends[key]))]


# PATCH
class Patch:
    def __init__(self, base, late, base_simulation, late_simulation, cells, prefix, words):
        self.base, self.late = base, late
        self.base_simulation, self.late_simulation = base_simulation, late_simulation
        self.cells, self.prefix, self.words = cells, prefix, words
        self.lines = []
        self.counter = 0
        self.mapped = {}
        self.new_cells = []
        self.new_flops = {}
        self.altered = set()
        self.by_signature = {}
        for net, value in base_simulation.values.items():
            if net.startswith("CONST") or not informative(value, words):
                continue
            self.by_signature.setdefault(value.tobytes(), net)

    def next_name(self, kind):
        self.counter += 1
        return f"{self.prefix}_{kind}_{self.counter}"

    def base_net(self, net):
        """A Tcl expression for a net of the routed netlist."""
        if net in self.base.inputs or net in self.base.outputs:
            return f"[patch_net {{{net}}}]"
        return f"[patch_net {{{odb_name(net)}}}]"

    def need(self, net):
        """A Tcl expression for a net that carries the function of the late netlist's net."""
        net = self.late.net(net)
        if net in self.mapped:
            return self.mapped[net]
        value = self.late_simulation.value(net)
        driver = self.late_simulation.driver.get(net)
        if driver and driver[0] in self.new_flops:
            reference = self.new_flops[driver[0]]
        elif value.tobytes() in self.by_signature and self.by_signature[value.tobytes()] not in self.altered:
            reference = self.base_net(self.by_signature[value.tobytes()])
        elif (informative(value, self.words) and (~value).tobytes() in self.by_signature
              and self.by_signature[(~value).tobytes()] not in self.altered):
            source = self.base_net(self.by_signature[(~value).tobytes()])
            reference = self.new_cell("INVx1_ASAP7_75t_R", {"A": source}, "Y")
        elif driver is None:
            raise SystemExit(f"eco_patch: {net} has no driver and no match in the routed netlist")
        else:
            instance, output_pin = driver
            master, pins = self.late.instances[instance]
            if self.late_simulation.kind(master) == "source":
                raise SystemExit(f"eco_patch: {instance} of the late netlist has no twin in the routed one")
            inputs = {pin: self.need(pins[pin]) for pin in self.cells[master]["inputs"] if pin in pins}
            reference = self.new_cell(master, inputs, output_pin)
        self.mapped[net] = reference
        return reference

    def realize(self, spec):
        """A Tcl expression for a rewiring's new function."""
        kind = spec[0]
        if kind == "base":
            return self.base_net(spec[1])
        if kind == "late":
            return self.need(spec[1])
        if kind == "not" and spec[1][0] == "not":
            return self.realize(spec[1][1])
        if kind == "not":
            return self.new_cell("INVx1_ASAP7_75t_R", {"A": self.realize(spec[1])}, "Y")
        master = {"and": "AND2x2_ASAP7_75t_R", "or": "OR2x2_ASAP7_75t_R"}[kind]
        return self.new_cell(master, {"A": self.base_net(spec[1]), "B": self.realize(spec[2])}, "Y")

    def new_cell(self, master, inputs, output_pin):
        instance = self.next_name("cell")
        net = self.next_name("net")
        self.new_cells.append(instance)
        self.lines.append(f"set net [odb::dbNet_create $block {net}]")
        self.lines.append(f"set cell [odb::dbInst_create $block [patch_master {master}] {instance}]")
        for pin, source in inputs.items():
            self.lines.append(f"[$cell findITerm {pin}] connect {source}")
        self.lines.append(f"[$cell findITerm {output_pin}] connect $net")
        return f"[patch_net {net}]"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="routed netlist")
    parser.add_argument("--late", required=True, help="synthesized netlist of the changed RTL")
    parser.add_argument("--top", required=True)
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--prefix", required=True, help="name of the new cells and nets")
    parser.add_argument("--held", nargs="*", default=["scan_en"])
    parser.add_argument("--skip-ports", nargs="*", default=["scan_out"])
    parser.add_argument("--scan-master", default="SDFHx1_ASAP7_75t_R")
    parser.add_argument("--words", type=int, default=128)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--tests", type=int, default=4000, help="most trial rewirings of shared nets")
    parser.add_argument("--seconds", type=float, default=600, help="time for the search of shared nets")
    parser.add_argument("--gate", help="register whose output the change gates on some of its loads")
    parser.add_argument("--selective", action="store_true",
                        help="a shared net may take its new function on the loads whose endpoints all change")
    parser.add_argument("--metal-only", action="store_true",
                        help="new flops take no clock or chain, and dead cells are retired in place, for a change onto spare cells")
    parser.add_argument("--registers", nargs="*", default=[],
                        help="'spare register' lists of earlier changes, whose spare flops hold those registers")
    parser.add_argument("--output", required=True)
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    cells = read_liberty(arguments.lib)
    base = Netlist(arguments.base, arguments.top)
    late = Netlist(arguments.late, arguments.top)
    for path in arguments.registers:
        with open(path) as handle:
            for line in handle:
                if line.strip():
                    spare, register = line.split()
                    if spare not in base.instances:
                        raise SystemExit(f"eco_patch: no cell {spare} in {arguments.base}")
                    base.instances[register] = base.instances.pop(spare)
                    SPARE_NAMES[register] = spare
    base_simulation = Simulation(base, cells, arguments.words, set(arguments.held), arguments.seed)
    late_simulation = Simulation(late, cells, arguments.words, set(arguments.held), arguments.seed)

    # SIGNATURES
    # Registers, macros and ports pair by name. Both netlists are simulated on the same random register
    # states and inputs, and an endpoint whose signature differs from its twin's, or that is new, changes.
    base_ends = endpoints(base, base_simulation, cells, arguments.skip_ports)
    late_ends = endpoints(late, late_simulation, cells, arguments.skip_ports)
    for net in list(base_simulation.driver) + base.inputs:
        base_simulation.value(net)
    changed, new = [], []
    for key, net in sorted(late_ends.items()):
        if key not in base_ends:
            new.append(key)
        elif not numpy.array_equal(late_simulation.value(net), base_simulation.value(base_ends[key])):
            changed.append(key)
    dropped = sorted(set(base_ends) - set(late_ends))
    unknown = [key for key in new if not key.startswith("register:")]
    if unknown:
        raise SystemExit(f"eco_patch: new endpoints other than registers: {unknown[:10]}")

    patch = Patch(base, late, base_simulation, late_simulation, cells, arguments.prefix, arguments.words)
    patch.lines += [
        "set block [ord::get_db_block]",
        "proc patch_net {name} {",
        "  set net [[ord::get_db_block] findNet $name]",
        "  if {$net eq \"NULL\"} { error \"patch: no net $name\" }",
        "  return $net",
        "}",
        "proc patch_inst {name} {",
        "  set inst [[ord::get_db_block] findInst $name]",
        "  if {$inst eq \"NULL\"} { error \"patch: no cell $name\" }",
        "  return $inst",
        "}",
        "proc patch_master {name} {",
        "  set master [[ord::get_db] findMaster $name]",
        "  if {$master eq \"NULL\"} { error \"patch: no master $name\" }",
        "  return $master",
        "}",
    ]

    # NEW FLOPS
    # Each new flop is a scan flop on the clock leaf of a register of its own module that shares its clock
    # in the late netlist, and enters that register's chain just ahead of it.
    base_flops = {name: pins for name, (master, pins) in base.instances.items() if "SI" in pins and "QN" in pins}
    scan_input = {name: pins["SI"] for name, pins in base_flops.items()}
    placements = []
    for key in new:
        flop = key.split(":", 1)[1]
        module = flop.rsplit(".", 1)[0] if "." in flop else ""
        late_clock = late.net(late.instances[flop][1]["CLK"])
        stem = re.sub(r"\[\d+\].*|\$.*", "", flop)
        candidates = [name for name in base_flops
                      if name.startswith(module + ".") and name in late.instances
                      and late.net(late.instances[name][1].get("CLK", "")) == late_clock]
        candidates.sort(key=lambda name: (not name.startswith(stem), name))
        if not candidates:
            raise SystemExit(f"eco_patch: no register of {module} on the clock of {flop}")
        neighbour = candidates[0]
        net = f"{arguments.prefix}_q_{len(patch.new_flops) + 1}"
        patch.new_flops[flop] = f"[patch_net {net}]"
        placements.append((flop, neighbour, net))
    for flop, neighbour, net in placements:
        neighbour_pins = base_flops[neighbour]
        patch.lines.append(f"set net [odb::dbNet_create $block {net}]")
        patch.lines.append(f"set flop [odb::dbInst_create $block [patch_master {arguments.scan_master}] {{{odb_name(flop, True)}}}]")
        patch.lines.append(f"set neighbour [patch_inst {{{odb_name(neighbour, True)}}}]")
        patch.lines.append("[$flop findITerm QN] connect $net")
        if arguments.metal_only:
            continue
        for pin in ("CLK", "SE"):
            patch.lines.append(f"[$flop findITerm {pin}] connect [[$neighbour findITerm {pin}] getNet]")
        patch.lines.append("[$flop findITerm SI] connect [[$neighbour findITerm SI] getNet]")
        patch.lines.append("[$neighbour findITerm SI] disconnect")
        patch.lines.append("[$neighbour findITerm SI] connect $net")

    # SHARED NETS
    # A routed net whose every reached endpoint changes takes the new function on all its loads, so that
    # shared logic (a decode, a column clear) is mended once and not in each register's cone.
    # GATED REGISTER
    # A change that gates a register's output on some of its loads (an accept that also waits for a new
    # condition) is made there, once, since every decode downstream of that output changes with it.
    all_changed = list(changed)
    gated, referenced = [], set()
    if arguments.gate:
        gated, referenced = gate(patch, base, late, base_simulation, late_simulation, cells, arguments.gate,
                                 base_ends, late_ends, [key.split(":", 1)[1] for key in new])
        changed = [key for key in changed if not numpy.array_equal(
            late_simulation.value(late_ends[key]), base_simulation.values.get(base_ends[key], base_simulation.value(base_ends[key])))]
        print(f"eco_patch: gating {arguments.gate} leaves {len(changed)} changed endpoints", flush=True)
    changed, rewired = rewire(patch, base, late, base_simulation, late_simulation, cells, changed, base_ends, late_ends,
                              arguments.tests, arguments.seconds, gated, referenced, arguments.selective)
    # A second draw finds the endpoints that differ only on patterns that the first one missed, and those
    # that a rewiring mends only by chance; each takes its own cone. A third draw must then find none.
    missed = verify(base, late, cells, arguments, rewired, set(changed), 1)
    changed = sorted(set(changed) | set(missed))
    wrong = verify(base, late, cells, arguments, rewired, set(changed), 2)
    if wrong:
        raise SystemExit(f"eco_patch: the patch is wrong on a third draw at {len(wrong)} endpoints: {wrong[:5]}")
    old_nets = []
    for net, spec, moved in rewired:
        source = patch.realize(spec)
        old_nets.append(net)
        patch.lines.append(f"set target {source}")
        for instance, pin in moved:
            patch.lines.append(f"set pin [[patch_inst {{{odb_name(instance, True)}}}] findITerm {{{pin}}}]")
            patch.lines.append("$pin disconnect")
            patch.lines.append("$pin connect $target")

    # NEW FLOPS' DATA
    for flop, neighbour, net in placements:
        source = patch.need(late.instances[flop][1]["D"])
        patch.lines.append(f"[[patch_inst {{{odb_name(flop, True)}}}] findITerm D] connect {source}")

    # CHANGED ENDPOINTS
    for key in changed:
        kind, name = key.split(":", 1)
        source = patch.need(late_ends[key])
        old_nets.append(base_ends[key])
        if kind == "register":
            pin, instance = "D", name
        elif kind == "enable":
            pin, instance = "ENA", name
        elif kind == "macro":
            instance, pin = name.split("/", 1)
        else:
            patch.lines.append(f"set port [[ord::get_db_block] findBTerm {{{name}}}]")
            patch.lines.append("$port disconnect")
            patch.lines.append(f"$port connect {source}")
            continue
        patch.lines.append(f"set pin [[patch_inst {{{odb_name(instance, True)}}}] findITerm {{{pin}}}]")
        patch.lines.append("$pin disconnect")
        patch.lines.append(f"$pin connect {source}")

    # DEAD CELLS
    # Routed cells whose outputs no longer reach a load are removed, from the changed endpoints' old nets back.
    loads = {net: list(entries) for net, entries in base_simulation.loads.items()}
    for key in changed:
        kind, name = key.split(":", 1)
        net = base_ends[key]
        if kind == "port":
            loads[net] = []
            continue
        instance, pin = (name.split("/", 1) if kind == "macro" else (name, "D" if kind == "register" else "ENA"))
        loads[net] = [entry for entry in loads.get(net, []) if entry != (instance, pin)]
    reused = set(re.findall(r"\[patch_net \{([^}]*)\}\]", "\n".join(patch.lines)))
    removed = []
    pending = list(old_nets)
    while pending:
        net = pending.pop()
        if loads.get(net) or net in base.outputs or odb_name(net) in reused or net in reused:
            continue
        driver = base_simulation.driver.get(net)
        if driver is None:
            continue
        instance = driver[0]
        master, pins = base.instances[instance]
        if base_simulation.kind(master) != "logic" or instance in removed:
            continue
        outputs = [base.net(pins[pin]) for pin in cells[master]["outputs"] if pin in pins]
        if any(loads.get(output) or output in base.outputs for output in outputs):
            continue
        removed.append(instance)
        for pin in cells[master]["inputs"]:
            if pin in pins:
                input_net = base.net(pins[pin])
                loads[input_net] = [entry for entry in loads.get(input_net, []) if entry[0] != instance]
                pending.append(input_net)
    retire = "patch_retire" if arguments.metal_only else "odb::dbInst_destroy"
    for instance in removed:
        patch.lines.append(f"{retire} [patch_inst {{{odb_name(instance, True)}}}]")

    with open(arguments.output, "w") as handle:
        handle.write("\n".join(patch.lines) + "\n")
        handle.write(f"set ::patch_new_cells [list {' '.join('{' + odb_name(name, True) + '}' for name in patch.new_cells + list(patch.new_flops))}]\n")
    with open(arguments.report, "w") as handle:
        handle.write(f"changed endpoints {len(all_changed)}, and {len(missed)} found by the second draw; "
                     f"{len(changed)} of them mended in their own cones\n")
        for key in changed:
            handle.write(f"  changed {key}\n")
        handle.write(f"rewired shared nets {len(rewired)}\n")
        for net, spec, moved in rewired:
            handle.write(f"  rewired {net} ({len(moved)} loads) to {spec}\n")
        handle.write(f"new registers {len(new)}\n")
        for flop, neighbour, net in placements:
            handle.write(f"  new {flop} ahead of {neighbour}\n")
        handle.write(f"endpoints only in the routed netlist {len(dropped)}\n")
        for key in dropped:
            handle.write(f"  dropped {key}\n")
        handle.write(f"cells added {len(patch.new_cells) + len(patch.new_flops)}\n")
        handle.write(f"cells removed {len(removed)}\n")
    print(f"eco_patch: {len(rewired)} shared nets rewired, {len(changed)} changed endpoints left to their cones, {len(new)} new, "
          f"{len(patch.new_cells) + len(patch.new_flops)} cells added, {len(removed)} removed")


if __name__ == "__main__":
    main()
