#!/usr/bin/env python3
"""Build the product machine of two copies of one design for a proof that they behave alike.

Both copies are ASCII AIGER files written by Yosys (``write_aiger -ascii -zinit -map``), with
their map files. The product machine holds one register for each register of the first copy
(gold). A register of the second copy (gate) whose name and bit it shares with gold is the
same register in the product; a register named with ``--free``, or one that gold does not
have, stays the gate's own. The output ``bad`` rises when, from the product's state and the
common inputs,

- an output of gold and the same output of the gate differ, or
- the gate's next value of a shared register differs from gold's.

If ``bad`` can never rise from the all-zero start, the two copies from that start take equal
states in every shared register and give equal outputs at every cycle: each step of the
product is a step of both copies as long as ``bad`` has not risen. Sharing a register that
the copies do not keep equal can only make ``bad`` rise, never hide a difference, so the
choice of ``--free`` registers decides whether a proof is found, not whether it is sound.

Usage: mutant_product.py GOLD.aag GOLD.map GATE.aag GATE.map OUT.aig [--free NAME ...] [--when-zero NAME]
"""

import argparse
import sys


def fail(message):
    sys.exit(f"mutant_product: {message}")


def read_aag(path):
    with open(path) as handle:
        lines = handle.read().split("\n")
    header = lines[0].split()
    if len(header) != 6 or header[0] != "aag":
        fail(f"{path}: not an ASCII AIGER file")
    _, m, i, l, o, a = header[:1] + [int(x) for x in header[1:]]
    pos = 1
    inputs = [int(lines[pos + k]) for k in range(i)]
    pos += i
    latches = []
    for k in range(l):
        fields = [int(x) for x in lines[pos + k].split()]
        if len(fields) == 3 and fields[2] != 0:
            fail(f"{path}: latch {k} starts at {fields[2]}, not zero")
        if len(fields) not in (2, 3):
            fail(f"{path}: unparsed latch line {lines[pos + k]!r}")
        latches.append((fields[0], fields[1]))
    pos += l
    outputs = [int(lines[pos + k]) for k in range(o)]
    pos += o
    ands = []
    for k in range(a):
        fields = [int(x) for x in lines[pos + k].split()]
        if len(fields) != 3:
            fail(f"{path}: unparsed AND line {lines[pos + k]!r}")
        ands.append(tuple(fields))
    return {"max": m, "inputs": inputs, "latches": latches, "outputs": outputs, "ands": ands}


def read_map(path):
    names = {"input": {}, "latch": {}, "output": {}}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            if len(fields) != 4 or fields[0] not in names:
                fail(f"{path}: unparsed map line {line.strip()!r}")
            kind, index, bit, name = fields
            names[kind].setdefault(int(index), set()).add((name, int(bit)))
    return names


class Product:
    def __init__(self):
        self.count = 0
        self.ands = []

    def var(self):
        self.count += 1
        return 2 * self.count

    def conj(self, a, b):
        if a == 0 or b == 0:
            return 0
        if a == 1:
            return b
        if b == 1:
            return a
        if a == b:
            return a
        if a ^ b == 1:
            return 0
        lit = self.var()
        self.ands.append((lit, a, b))
        return lit

    def disj(self, a, b):
        return self.conj(a ^ 1, b ^ 1) ^ 1

    def xor(self, a, b):
        return self.disj(self.conj(a, b ^ 1), self.conj(a ^ 1, b))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gold_aag")
    parser.add_argument("gold_map")
    parser.add_argument("gate_aag")
    parser.add_argument("gate_map")
    parser.add_argument("out")
    parser.add_argument("--free", action="append", default=[])
    parser.add_argument("--when-zero", dest="when_zero")
    args = parser.parse_args()

    gold, gate = read_aag(args.gold_aag), read_aag(args.gate_aag)
    gold_names, gate_names = read_map(args.gold_map), read_map(args.gate_map)
    free = set(args.free)

    def single(names, kind, index, path):
        found = names[kind].get(index)
        if not found:
            fail(f"{path}: {kind} {index} has no name")
        return found

    product = Product()

    # Inputs, matched by name and bit.
    input_of = {}
    product_inputs = []
    for index, _ in enumerate(gold["inputs"]):
        lit = product.var()
        product_inputs.append(lit)
        for key in single(gold_names, "input", index, args.gold_map):
            if key in input_of:
                fail(f"input {key} named twice")
            input_of[key] = lit
    for index, _ in enumerate(gate["inputs"]):
        for key in single(gate_names, "input", index, args.gate_map):
            if key not in input_of:
                fail(f"the gate's input {key} is not an input of gold")
    if len(gold["inputs"]) != len(gate["inputs"]):
        fail("the copies have different inputs")

    # Registers: gold's all, and the gate's that are free or that gold lacks.
    def is_free(keys):
        return any(name in free for name, _ in keys)

    gold_latch_by_key = {}
    gold_latch_lit = []
    for index, _ in enumerate(gold["latches"]):
        keys = single(gold_names, "latch", index, args.gold_map)
        lit = product.var()
        gold_latch_lit.append(lit)
        for key in keys:
            gold_latch_by_key[key] = index
    gate_latch_lit = []
    shared = []
    own = 0
    used = set()
    free_found = set()
    free_pairs = []
    for index, _ in enumerate(gate["latches"]):
        keys = single(gate_names, "latch", index, args.gate_map)
        free_found |= {name for name, _ in keys if name in free}
        matches = {gold_latch_by_key[key] for key in keys if key in gold_latch_by_key}
        if is_free(keys) or not matches:
            gate_latch_lit.append(product.var())
            own += 1
            if is_free(keys):
                if len(matches) != 1:
                    fail(f"the free register {sorted(keys)[0]} is not once in gold")
                free_pairs.append((next(iter(matches)), gate_latch_lit[-1]))
            continue
        if len(matches) != 1:
            fail(f"the gate's register {sorted(keys)[0]} matches {len(matches)} registers of gold")
        match = matches.pop()
        if match in used:
            fail(f"two registers of the gate match gold's register {match}")
        used.add(match)
        gold_keys = single(gold_names, "latch", match, args.gold_map)
        if is_free(gold_keys):
            fail(f"the gate's register {sorted(keys)[0]} is not free but matches a free register")
        gate_latch_lit.append(gold_latch_lit[match])
        shared.append((match, index))
    shared_lits = {gold_latch_lit[gold_index] for gold_index, _ in shared}
    missing = free - free_found
    if missing:
        fail(f"no register of the gate is named {sorted(missing)}")

    # Logic of each copy, translated into the product's literals.
    def translate(design, latch_lits, path):
        table = {0: 0}
        for index, lit in enumerate(design["inputs"]):
            key = next(iter(single(gate_names if design is gate else gold_names, "input", index, path)))
            table[lit] = input_of[key]
        for index, (lit, _) in enumerate(design["latches"]):
            table[lit] = latch_lits[index]

        def get(lit):
            base = table.get(lit & ~1)
            if base is None:
                fail(f"{path}: literal {lit} is used before it is defined")
            return base ^ (lit & 1)

        for lhs, rhs0, rhs1 in design["ands"]:
            table[lhs] = product.conj(get(rhs0), get(rhs1))
        return get

    gold_get = translate(gold, gold_latch_lit, args.gold_aag)
    gate_get = translate(gate, gate_latch_lit, args.gate_aag)

    # Next states: gold's for every product register of gold, the gate's for its own.
    next_of = {}
    for index, (_, nxt) in enumerate(gold["latches"]):
        next_of[gold_latch_lit[index]] = gold_get(nxt)
    for index, (_, nxt) in enumerate(gate["latches"]):
        lit = gate_latch_lit[index]
        if lit not in next_of:
            next_of[lit] = gate_get(nxt)

    # Outputs, matched by name and bit.
    # Yosys leaves an output out of the map where a register or a constant drives it straight;
    # such an output is matched by its place, since both copies have the same ports in the same order.
    if len(gold["outputs"]) != len(gate["outputs"]):
        fail("the copies have different numbers of outputs")
    gold_outputs = {}
    for index, lit in enumerate(gold["outputs"]):
        for key in gold_names["output"].get(index, {("output at place", index)}):
            gold_outputs[key] = lit
    gate_outputs = {}
    for index, lit in enumerate(gate["outputs"]):
        for key in gate_names["output"].get(index, {("output at place", index)}):
            gate_outputs[key] = lit
    if set(gold_outputs) != set(gate_outputs):
        fail("the copies have different outputs")

    bad = 0
    for key in sorted(gold_outputs):
        bad = product.disj(bad, product.xor(gold_get(gold_outputs[key]), gate_get(gate_outputs[key])))
    for gold_index, gate_index in shared:
        bad = product.disj(bad, product.xor(gold_get(gold["latches"][gold_index][1]),
                                            gate_get(gate["latches"][gate_index][1])))

    # Binary AIGER, which ABC reads: inputs, then registers, then AND gates, each numbered in turn.
    # The strengthening: the free registers of the two sides may differ only while the guard
    # register is zero. It makes bad rise sooner, never later, so it keeps the proof sound, and it
    # lets a short induction close.
    if args.when_zero:
        guard = [lit for key, index in sorted(gold_latch_by_key.items()) if key[0] == args.when_zero
                 for lit in [gold_latch_lit[index]]]
        if not guard:
            fail(f"no register of gold is named {args.when_zero}")
        if any(lit not in shared_lits for lit in guard):
            fail(f"the guard {args.when_zero} is not shared by the copies")
        guard_set = 0
        for lit in sorted(set(guard)):
            guard_set = product.disj(guard_set, lit)
        differ = 0
        for gold_index, gate_lit in free_pairs:
            differ = product.disj(differ, product.xor(gold_latch_lit[gold_index], gate_lit))
        bad = product.disj(bad, product.conj(differ, guard_set))
        print(f"mutant_product: {len(free_pairs)} free register pairs may differ while "
              f"{args.when_zero} ({len(set(guard))} bits) is zero")
    elif args.free:
        print("mutant_product: no guard; the free registers may differ at any time")

    latches = sorted(next_of)
    if product_inputs != [2 * (k + 1) for k in range(len(product_inputs))] or \
            latches != [2 * (len(product_inputs) + k + 1) for k in range(len(latches))]:
        fail("inputs and registers are not numbered first")
    body = bytearray()
    for number, (lhs, a, b) in enumerate(product.ands):
        if lhs != 2 * (len(product_inputs) + len(latches) + number + 1):
            fail("AND gates are not numbered in turn")
        high, low = max(a, b), min(a, b)
        for delta in (lhs - high, high - low):
            while delta >= 0x80:
                body.append((delta & 0x7F) | 0x80)
                delta >>= 7
            body.append(delta)
    text = [f"aig {product.count} {len(product_inputs)} {len(latches)} 1 {len(product.ands)}"]
    text += [str(next_of[lit]) for lit in latches]
    text.append(str(bad))
    with open(args.out, "wb") as handle:
        handle.write(("\n".join(text) + "\n").encode())
        handle.write(bytes(body))
        handle.write(b"o0 bad\nc\nGenerated by scripts/mutant_product.py; do not edit.\n")
    print(f"mutant_product: {len(product_inputs)} inputs, {len(latches)} registers "
          f"({len(shared)} shared, {own} the gate's own), {len(gold_outputs)} output bits compared")


if __name__ == "__main__":
    main()
