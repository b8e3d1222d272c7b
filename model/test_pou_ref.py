import os
import sys

sys.path.insert(0, os.path.dirname(__file__))

import pou_ref as ref
from pou_ref import COMMIT, ERROR, FLUSH, OK, RETRY, STORE, barrier, store


# FABRIC AND CHECKS

class Fabric:
    def __init__(self, unit, delay=2, credits=32, status=None):
        self.unit = unit
        self.delay = delay
        self.status = status or (lambda kind, target: OK)
        self.now = 0
        self.events = []
        self.due = []
        for channel in (0, 1):
            unit.give_credits(channel, credits)

    def run(self, steps=1, credit_back=True):
        for _ in range(steps):
            self.unit.step()
            for request in self.unit.take_requests():
                self.now += 1
                self.events.append((self.now, "request", request))
                if credit_back:
                    self.unit.give_credits(request.channel)
                if request.kind != STORE:
                    self.due.append([self.delay, request.kind, request.target])
            for entry in self.due:
                entry[0] -= 1
            for entry in [entry for entry in self.due if entry[0] <= 0]:
                self.due.remove(entry)
                status = self.status(entry[1], entry[2])
                self.now += 1
                self.events.append((self.now, "response", (entry[1], entry[2], status)))
                self.unit.respond(entry[1], entry[2], status)

    def drain(self, limit=2000):
        for _ in range(limit):
            if self.unit.idle() and not self.due:
                return
            self.run()
        raise AssertionError("unit did not drain")

    def requests(self, kind=None, target=None):
        return [request for _, what, request in self.events if what == "request"
                and (kind is None or request.kind == kind)
                and (target is None or request.target == target)]

    def delivered(self):
        return {request.record: time for time, what, request in self.events
                if what == "request" and request.kind == STORE}


def parse(program):
    stores = []
    for index, descriptors in program.items():
        epochs = {}
        for data in descriptors:
            stream = (data >> 110) & 0xFFFF
            if data >> 126 == ref.OP_BARRIER:
                epochs[stream] = epochs.get(stream, 0) + 1
            else:
                stores.append((index, stream, epochs.get(stream, 0), (data >> 64) & 31, data & (2**64 - 1)))
    return stores


def persisted_before(fabric, target, after, before):
    flushes = []
    commits = []
    sent = {}
    for time, what, item in fabric.events:
        if what == "request" and item.kind != STORE and item.target == target:
            sent[item.kind] = time
        if what == "response" and item[1] == target and item[2] != ERROR:
            if item[0] == FLUSH and sent[FLUSH] > after:
                flushes.append(time)
            if item[0] == COMMIT and any(sent[COMMIT] > flush for flush in flushes) and time < before:
                commits.append(time)
    return bool(commits)


def check_order(program, fabric):
    delivered = fabric.delivered()
    for index, stream, epoch, target, record in parse(program):
        if record not in delivered:
            continue
        for other_index, other_stream, other_epoch, other_target, other_record in parse(program):
            if (other_index, other_stream) != (index, stream) or other_epoch >= epoch:
                continue
            assert other_record in delivered, f"store {record:#x} passed store {other_record:#x}"
            assert persisted_before(fabric, other_target, delivered[other_record], delivered[record]), \
                f"store {record:#x} reached its target before store {other_record:#x} was committed"


def check_all_delivered(program, fabric, held=()):
    delivered = [request.record for request in fabric.requests(STORE)]
    assert len(delivered) == len(set(delivered)), "store delivered twice"
    expected = {record for *_, record in parse(program)} - set(held)
    assert set(delivered) == expected


def run_program(program, unit=None, **options):
    unit = unit or ref.Unit()
    for index, descriptors in program.items():
        unit.feed(index, *descriptors)
    fabric = Fabric(unit, **options)
    fabric.drain()
    check_order(program, fabric)
    return unit, fabric


# BASIC FLOW

def test_store_without_barrier_passes():
    unit, fabric = run_program({0: [store(1, 7, 0x11)]})
    assert fabric.requests() == [ref.Request(1, STORE, 7, 0x11)]


def test_held_store_waits_for_flush_and_commit():
    program = {0: [store(2, 4, 0x1), barrier(2), store(2, 5, 0x2)]}
    unit, fabric = run_program(program)
    kinds = [(request.kind, request.target) for request in fabric.requests()]
    assert kinds == [(STORE, 4), (FLUSH, 4), (COMMIT, 4), (STORE, 5)]
    check_all_delivered(program, fabric)
    assert unit.slices[0].open_count == 0


def test_reserved_opcode_is_dropped():
    unit = ref.Unit()
    unit.feed(0, 0b11 << 126, store(1, 2, 0x5))
    fabric = Fabric(unit)
    fabric.drain()
    assert unit.slices[0].status & ref.BAD_DESC
    assert [request.record for request in fabric.requests(STORE)] == [0x5]


def test_retry_acts_as_ok():
    program = {0: [store(3, 2, 0x1), barrier(3), store(3, 2, 0x2)]}
    unit, fabric = run_program(program, status=lambda kind, target: RETRY)
    check_all_delivered(program, fabric)
    assert unit.slices[0].status == 0


# R1 MARKERS BEHIND STORES

def test_r1_flush_waits_behind_stores_without_credit():
    program = {index: [store(index, 6, 0x100 + index), barrier(index), store(index, 6, 0x200 + index)]
               for index in range(8)}
    unit = ref.Unit()
    for index, descriptors in program.items():
        unit.feed(index, *descriptors)
    fabric = Fabric(unit, credits=0)
    fabric.run(20, credit_back=False)
    assert fabric.requests() == []
    for _ in range(200):
        unit.give_credits(0)
        fabric.run(1, credit_back=False)
    fabric.drain()
    check_order(program, fabric)
    check_all_delivered(program, fabric)
    first_flush = next(time for time, what, request in fabric.events
                       if what == "request" and request.kind == FLUSH)
    first_epoch = [time for time, what, request in fabric.events
                   if what == "request" and request.kind == STORE and request.record < 0x200]
    assert max(first_epoch) < first_flush


# R2 OLDER BARRIER OF THE STREAM

def test_r2_empty_barrier_waits_for_older_barrier():
    program = {0: [store(5, 3, 0xA), barrier(5), barrier(5), store(5, 3, 0xC)]}
    unit = ref.Unit()
    unit.feed(0, *program[0])
    fabric = Fabric(unit, delay=30)
    fabric.run(10)
    assert unit.slices[0].open_count == 1
    assert 0xC not in fabric.delivered()
    fabric.drain()
    check_order(program, fabric)
    check_all_delivered(program, fabric)


def test_r2_aliased_streams_are_ordered_as_one():
    program = {0: [store(5, 3, 0xA), barrier(69), barrier(5), store(5, 3, 0xC)]}
    unit, fabric = run_program(program, delay=20)
    check_all_delivered(program, fabric)
    assert len(fabric.requests(FLUSH)) == 1


def test_r2_held_store_joins_mask():
    program = {0: [store(5, 1, 0x1), barrier(5), store(5, 2, 0x2), barrier(5), store(5, 1, 0x3)]}
    unit, fabric = run_program(program, delay=5)
    check_all_delivered(program, fabric)
    assert [request.target for request in fabric.requests(FLUSH)] == [1, 2]


# R3 ISSUED BITS

def test_r3_second_row_waits_for_the_flush_in_flight():
    unit = ref.Unit()
    unit.feed(0, store(1, 4, 0x1), barrier(1))
    fabric = Fabric(unit, delay=40)
    fabric.run(8)
    assert len(fabric.requests(FLUSH, 4)) == 1
    unit.feed(0, store(2, 4, 0x2), barrier(2), store(2, 4, 0x3))
    fabric.run(8)
    rows = [row for row in unit.slices[0].rows if row is not None]
    assert len(rows) == 2
    assert 4 in rows[1].flush_pending and 4 not in rows[1].flush_issued
    fabric.drain()
    assert len(fabric.requests(FLUSH, 4)) == 2
    program = {0: [store(1, 4, 0x1), barrier(1), store(2, 4, 0x2), barrier(2), store(2, 4, 0x3)]}
    check_order(program, fabric)
    check_all_delivered(program, fabric)


def test_r3_rows_waiting_together_share_one_marker():
    unit = ref.Unit()
    unit.feed(0, store(1, 4, 0x1), barrier(1))
    fabric = Fabric(unit, delay=30)
    fabric.run(6)
    unit.feed(0, store(2, 4, 0x2), barrier(2), store(3, 4, 0x3), barrier(3))
    fabric.drain()
    assert len(fabric.requests(FLUSH, 4)) == 2
    assert len(fabric.requests(COMMIT, 4)) == 2


def test_r3_back_to_back_acknowledgments():
    unit = ref.Unit()
    unit.feed(0, store(1, 4, 0x1), barrier(1), store(1, 5, 0x2))
    unit.feed(1, store(9, 4, 0x3), barrier(9), store(9, 5, 0x4))
    fabric = Fabric(unit, delay=1)
    fabric.drain()
    assert sorted(fabric.delivered()) == [1, 2, 3, 4]
    assert all(piece.open_count == 0 for piece in unit.slices)


# R4 ROW REUSE

def test_r4_row_reused_within_a_stream():
    program = {0: [store(9, 1, 0x1), barrier(9), store(9, 2, 0x2), barrier(9), store(9, 1, 0x3),
                   barrier(9), store(9, 2, 0x4), barrier(9), store(9, 1, 0x5)]}
    unit, fabric = run_program(program, unit=ref.Unit(open_barriers=2), delay=3)
    check_all_delivered(program, fabric)
    assert unit.slices[0].open_count == 0


# S1 S2 RESETS

def test_s1_response_from_before_reset_is_dropped():
    unit = ref.Unit()
    unit.feed(0, store(1, 4, 0x1), barrier(1), store(1, 4, 0x2))
    fabric = Fabric(unit, delay=100)
    fabric.run(6)
    assert fabric.requests(FLUSH, 4)
    unit.reset()
    unit.respond(FLUSH, 4, OK)
    assert unit.unexpected
    assert unit.slices[0].open_count == 0


def test_s2_no_request_before_credit_after_reset():
    unit = ref.Unit()
    unit.give_credits(0, 5)
    unit.reset()
    unit.feed(0, store(1, 2, 0x1))
    unit.step(5)
    assert unit.take_requests() == []
    unit.give_credits(0)
    unit.step(1)
    assert [request.record for request in unit.take_requests()] == [0x1]


def test_unexpected_response_is_dropped():
    unit = ref.Unit()
    unit.respond(COMMIT, 3, OK)
    unit.respond(0b11, 3, OK)
    assert unit.unexpected
    assert unit.responses == 0


# S3 ERROR

def test_s3_error_keeps_stores_held():
    program = {0: [store(4, 6, 0x1), barrier(4), store(4, 7, 0x2), barrier(4), store(4, 6, 0x3),
                   store(8, 7, 0x4)]}
    unit = ref.Unit()
    unit.feed(0, *program[0])
    fabric = Fabric(unit, status=lambda kind, target: ERROR if kind == FLUSH and target == 6 else OK)
    fabric.run(100)
    piece = unit.slices[0]
    assert piece.status & ref.FLUSH_ERR
    assert not piece.status & ref.COMMIT_ERR
    assert piece.open_count == 2
    assert piece.held_count == 2
    assert fabric.requests(COMMIT, 6) == []
    check_order(program, fabric)
    check_all_delivered(program, fabric, held=(0x2, 0x3))


def test_s3_reserved_status_acts_as_error():
    unit = ref.Unit()
    unit.feed(0, store(4, 6, 0x1), barrier(4), store(4, 6, 0x2))
    fabric = Fabric(unit, status=lambda kind, target: 0b11)
    fabric.run(50)
    assert unit.slices[0].status & ref.FLUSH_ERR
    assert 0x2 not in fabric.delivered()


# S4 EMPTY BARRIERS

def test_s4_empty_barrier_chain_takes_no_row():
    unit = ref.Unit()
    unit.feed(0, *[barrier(3)] * 10)
    unit.step(12)
    assert unit.slices[0].open_count == 0
    assert unit.take_requests() == []
    program = {0: [store(3, 2, 0x1), barrier(3)] + [barrier(3)] * 5 + [store(3, 2, 0x2)]}
    unit, fabric = run_program(program, delay=10)
    assert len(fabric.requests(FLUSH)) == 1
    check_all_delivered(program, fabric)


# PIPELINE MODEL COUNTEREXAMPLES

def test_store_in_the_closing_step_passes():
    unit = ref.Unit()
    unit.feed(0, store(0, 0, 0x1), store(0, 0, 0x2), barrier(0))
    fabric = Fabric(unit, delay=1)
    while not fabric.requests(COMMIT):
        fabric.run()
    piece = unit.slices[0]
    assert piece.acks and piece.open_count == 1
    unit.feed(0, store(0, 0, 0x3))
    fabric.run()
    assert piece.open_count == 0 and piece.held_count == 0
    fabric.drain()
    assert fabric.requests()[-1] == ref.Request(0, STORE, 0, 0x3)
    assert len(fabric.requests(FLUSH)) == 1


def test_barrier_in_the_closing_step_with_a_full_table():
    unit = ref.Unit(open_barriers=2)
    unit.feed(0, store(0, 0, 0x1), store(1, 0, 0x2), barrier(0), barrier(1))
    fabric = Fabric(unit, delay=1)
    while not fabric.requests(COMMIT):
        fabric.run()
    unit.feed(0, store(0, 0, 0x3))
    fabric.run()
    unit.feed(0, barrier(0), store(0, 1, 0x4))
    fabric.drain()
    assert all(row is None for row in unit.slices[0].rows)
    assert sorted(fabric.delivered()) == [1, 2, 3, 4]
