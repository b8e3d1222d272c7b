"""Transaction-level reference model of the persist-ordering unit."""

from collections import deque
from dataclasses import dataclass, field

# SIZES
NUM_SLICES = 8
NUM_TARGETS = 32
STREAM_ENTRIES = 64
SRAM_DEPTH = 256
CQ_DEPTH = 6
OPEN_BARRIERS = 48

# ENCODINGS
OP_STORE = 0b01
OP_BARRIER = 0b10

STORE = 0b00
FLUSH = 0b01
COMMIT = 0b10

OK = 0b00
ERROR = 0b01
RETRY = 0b10

FLUSH_ERR = 1 << 0
COMMIT_ERR = 1 << 1
BAD_DESC = 1 << 2


def store(stream, target, record):
    return (OP_STORE << 126) | (stream << 110) | (target << 64) | record


def barrier(stream):
    return (OP_BARRIER << 126) | (stream << 110)


def channel_of(target):
    return target & 1


@dataclass
class Request:
    channel: int
    kind: int
    target: int
    record: int


@dataclass
class Row:
    entry: int
    older_open: bool
    flush_pending: set
    commit_pending: set
    flush_issued: set = field(default_factory=set)
    commit_issued: set = field(default_factory=set)
    failed: bool = False
    next: int = None
    held: deque = field(default_factory=deque)

    def pending(self, kind):
        return self.flush_pending if kind == FLUSH else self.commit_pending

    def issued(self, kind):
        return self.flush_issued if kind == FLUSH else self.commit_issued

    def complete(self):
        return not (self.failed or self.older_open or self.flush_pending or self.commit_pending)

    def may_issue(self, kind, target):
        if self.failed or self.older_open or target not in self.pending(kind) or target in self.issued(kind):
            return False
        return kind == FLUSH or target not in self.flush_pending


class Slice:
    def __init__(self, open_barriers=OPEN_BARRIERS):
        self.open_barriers = open_barriers
        self.descriptors = deque()
        self.masks = [set() for _ in range(STREAM_ENTRIES)]
        self.newest = [None] * STREAM_ENTRIES
        self.rows = [None] * open_barriers
        self.acks = deque()
        self.queues = (deque(), deque())
        self.walking = None
        self.enable = True
        self.status = 0
        self.accepted = 0

    # REGISTERS

    @property
    def open_count(self):
        return sum(row is not None for row in self.rows)

    @property
    def held_count(self):
        return sum(len(row.held) for row in self.rows if row is not None)

    # STEP

    def step(self):
        self._take_acks()
        self._walk()
        self._intake()
        self._issue()

    def _take_acks(self):
        while self.acks:
            kind, target, status = self.acks.popleft()
            hit = [row for row in self.rows if row is not None and target in row.issued(kind)]
            assert hit, "acknowledgment finds no issued cell"
            for row in hit:
                row.pending(kind).discard(target)
                row.issued(kind).discard(target)
                if status == ERROR:
                    row.failed = True
            if status == ERROR:
                self.status |= FLUSH_ERR if kind == FLUSH else COMMIT_ERR

    def _release(self, kind, target, record):
        queue = self.queues[channel_of(target)]
        if len(queue) >= CQ_DEPTH:
            return False
        queue.append((kind, target, record))
        return True

    # One held store per step; the row closes once its list is empty, and a
    # descriptor in the same step already sees it closed.
    def _walk(self):
        if self.walking is None:
            done = [index for index, row in enumerate(self.rows) if row is not None and row.complete()]
            if not done:
                return
            self.walking = done[0]
        row = self.rows[self.walking]
        if row.held:
            target, record = row.held[0]
            if self._release(STORE, target, record):
                row.held.popleft()
            return
        if row.next is not None:
            self.rows[row.next].older_open = False
        if self.newest[row.entry] == self.walking:
            self.newest[row.entry] = None
        self.rows[self.walking] = None
        self.walking = None

    def _intake(self):
        if not self.enable or not self.descriptors:
            return
        data = self.descriptors[0]
        opcode = data >> 126
        entry = (data >> 110) & (STREAM_ENTRIES - 1)
        target = (data >> 64) & (NUM_TARGETS - 1)
        record = data & ((1 << 64) - 1)
        newest = self.newest[entry]
        if opcode == OP_STORE:
            if newest is not None:
                if self.held_count >= SRAM_DEPTH:
                    return
                self.rows[newest].held.append((target, record))
            elif not self._release(STORE, target, record):
                return
            self.masks[entry].add(target)
        elif opcode == OP_BARRIER:
            if self.masks[entry]:
                free = [index for index, row in enumerate(self.rows) if row is None]
                if not free:
                    return
                index = free[0]
                mask = self.masks[entry]
                self.rows[index] = Row(entry, newest is not None, set(mask), set(mask))
                if newest is not None:
                    self.rows[newest].next = index
                self.newest[entry] = index
                self.masks[entry] = set()
        else:
            self.status |= BAD_DESC
        self.descriptors.popleft()
        self.accepted += 1

    # All rows waiting on one column go out under one marker.
    def _issue(self):
        rows = [row for row in self.rows if row is not None]
        for kind in (FLUSH, COMMIT):
            for target in range(NUM_TARGETS):
                if any(target in row.issued(kind) for row in rows):
                    continue
                ready = [row for row in rows if row.may_issue(kind, target)]
                if ready and self._release(kind, target, 0):
                    for row in ready:
                        row.issued(kind).add(target)


class Unit:
    def __init__(self, slices=NUM_SLICES, open_barriers=OPEN_BARRIERS):
        self.size = (slices, open_barriers)
        self.reset()

    # A core reset clears every table, queue and credit; held stores are lost.
    def reset(self):
        slices, open_barriers = self.size
        self.slices = [Slice(open_barriers) for _ in range(slices)]
        self.waiting = {}
        self.in_flight = {}
        self.credits = [0, 0]
        self.pointer = [0, 0]
        self.requests = []
        self.unexpected = False
        self.responses = 0

    # PORTS

    def feed(self, index, *descriptors):
        self.slices[index].descriptors.extend(descriptors)

    def give_credits(self, channel, count=1):
        self.credits[channel] = min(self.credits[channel] + count, 63)

    def respond(self, kind, target, status=OK):
        if kind not in (FLUSH, COMMIT) or not self.in_flight.get((kind, target)):
            self.unexpected = True
            return
        if status == 0b11:
            status = ERROR
        self.responses += 1
        for index in sorted(self.in_flight.pop((kind, target))):
            self.slices[index].acks.append((kind, target, status))

    def take_requests(self):
        requests, self.requests = self.requests, []
        return requests

    # STEP

    def step(self, count=1):
        for _ in range(count):
            for piece in self.slices:
                piece.step()
            self._markers_to_sequencer()
            for channel in (0, 1):
                self._arbitrate(channel)

    def _markers_to_sequencer(self):
        for index, piece in enumerate(self.slices):
            for queue in piece.queues:
                while queue and queue[0][0] != STORE:
                    kind, target, _ = queue.popleft()
                    key = (kind, target)
                    assert index not in self.waiting.get(key, set()), "marker owned twice"
                    assert index not in self.in_flight.get(key, set()), "marker owned twice"
                    self.waiting.setdefault(key, set()).add(index)

    # Round robin over the slices' store heads and the sequencer (last place).
    def _arbitrate(self, channel):
        if self.credits[channel] == 0:
            return
        places = len(self.slices) + 1
        for offset in range(places):
            place = (self.pointer[channel] + offset) % places
            if place < len(self.slices):
                queue = self.slices[place].queues[channel]
                if not queue or queue[0][0] != STORE:
                    continue
                kind, target, record = queue.popleft()
            else:
                ready = sorted(key for key, members in self.waiting.items()
                               if members and channel_of(key[1]) == channel
                               and not self.in_flight.get(key))
                if not ready:
                    continue
                kind, target = ready[0]
                record = 0
                self.in_flight[(kind, target)] = self.waiting.pop((kind, target))
            self.credits[channel] -= 1
            self.pointer[channel] = (place + 1) % places
            self.requests.append(Request(channel, kind, target, record))
            return

    # STATE

    def idle(self):
        return not (self.waiting or self.in_flight or any(
            piece.descriptors or piece.acks or piece.queues[0] or piece.queues[1]
            or piece.walking is not None for piece in self.slices))
