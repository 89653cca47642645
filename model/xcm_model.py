"""Transaction-level reference model of the exchange context manager.

The model holds the table as two sides of four banks, each bank 256 buckets
of four ways, and applies events one at a time in acceptance order. Bank time
is not visible at the ports, so the model leaves the deadline of an ARM open
unless it runs timed. Timers then advance with tick() and expire records in
deadline order.
"""

from dataclasses import dataclass, field

MASK32 = 0xFFFFFFFF

BANKS_PER_SIDE = 4
BUCKETS = 256
WAYS = 4
TIME_MODULUS = 1 << 14
TICK_HOLD = 4090
RANGE_LIMIT = 16383
# a waiting timeout this old in the other subtable refuses every ARM
OTHER_BLOCK_AGE = 16367

OP_LOOKUP = 0x0
OP_INSERT = 0x1
OP_UPDATE = 0x2
OP_DELETE = 0x3
OP_ARM = 0x4
OP_DISARM = 0x5

ST_OK = 0x0
ST_NOT_FOUND = 0x1
ST_EXISTS = 0x2
ST_FULL = 0x3
ST_RANGE = 0x4
ST_ILLEGAL = 0xF

BANK_NAMES = ["u_bank_w0", "u_bank_w1", "u_bank_w2", "u_bank_w3",
              "u_bank_e0", "u_bank_e1", "u_bank_e2", "u_bank_e3"]


# hashes

def rotl(value, amount):
    return ((value << amount) | (value >> (32 - amount))) & MASK32


def rotr(value, amount):
    return ((value >> amount) | (value << (32 - amount))) & MASK32


def undo_xor_shift_left(value, amount):
    result = value
    for _ in range(32 // amount + 1):
        result = (value ^ (result << amount)) & MASK32
    return result


def undo_xor_shift_right(value, amount):
    result = value
    for _ in range(32 // amount + 1):
        result = value ^ (result >> amount)
    return result


def hash0(key):
    a = (key ^ (key << 5)) & MASK32
    b = rotl(a, 12)
    c = (b ^ (b << 8)) & MASK32
    d = rotl(c, 24)
    return (d ^ (d << 15)) & MASK32


def hash1(key):
    a = (key ^ (key << 5)) & MASK32
    b = rotl(a, 14)
    c = b ^ (b >> 13)
    d = rotl(c, 23)
    return (d ^ (d << 10)) & MASK32


def unhash0(value):
    d = undo_xor_shift_left(value, 15)
    c = rotr(d, 24)
    b = undo_xor_shift_left(c, 8)
    a = rotr(b, 12)
    return undo_xor_shift_left(a, 5)


def unhash1(value):
    d = undo_xor_shift_left(value, 10)
    c = rotr(d, 23)
    b = undo_xor_shift_right(c, 13)
    a = rotr(b, 14)
    return undo_xor_shift_left(a, 5)


HASHES = (hash0, hash1)
UNHASHES = (unhash0, unhash1)


def place(key, side):
    """Bank row, bucket and quotient of a key on one side."""
    value = HASHES[side](key)
    return value >> 30, (value >> 22) & 0xFF, value & 0x3FFFFF


def key_at(side, row, bucket, quotient):
    """The key that lands on the given row, bucket and quotient of a side."""
    return UNHASHES[side]((row << 30) | (bucket << 22) | quotient)


def keys_sharing(west, east, count, first_quotient=0):
    """Keys whose west (row, bucket) and east (row, bucket) are both given."""
    found = []
    quotient = first_quotient
    while len(found) < count:
        key = key_at(0, west[0], west[1], quotient)
        if place(key, 1)[:2] == tuple(east):
            found.append(key)
        quotient += 1
    return found


def bank_index(side, row):
    """Index 0 to 7 in the order w0 to w3, e0 to e3."""
    return side * BANKS_PER_SIDE + row


# events and responses

def make_event(key, opcode, argument=0):
    return ((key & MASK32) << 64) | ((opcode & 0xF) << 60) | (argument & ((1 << 60) - 1))


def update_argument(mask, value):
    return ((mask & 0x1FFFFFFF) << 29) | (value & 0x1FFFFFFF)


@dataclass
class Response:
    status: int
    key: int
    armed: int = 0
    deadline: int = 0
    context: int = 0
    bank: int = 0
    deadline_known: bool = True
    range_possible: bool = False

    @property
    def slice(self):
        return (self.armed << 43) | ((self.deadline & 0x3FFF) << 29) | (self.context & 0x1FFFFFFF)

    @property
    def data(self):
        return (self.status << 76) | ((self.key & MASK32) << 44) | self.slice


@dataclass
class Record:
    key: int
    side: int
    row: int
    bucket: int
    way: int
    context: int
    armed: int = 0
    deadline: int = 0
    deadline_known: bool = True

    @property
    def bank(self):
        return bank_index(self.side, self.row)


@dataclass
class Timeout:
    key: int
    deadline: int

    @property
    def data(self):
        return ((self.key & MASK32) << 16) | (self.deadline & 0x3FFF)


@dataclass
class XcmModel:
    ways: list = field(default_factory=lambda: [[[[None] * WAYS for _ in range(BUCKETS)]
                                                 for _ in range(BANKS_PER_SIDE)] for _ in range(2)])
    records: dict = field(default_factory=dict)
    full_inserts: int = 0
    # time and pointer time of each bank, used only when timed is set. The banks
    # share the time, so every entry of time is the same. Times count on without
    # a wrap, and deadlines are compared modulo TIME_MODULUS.
    timed: bool = False
    time: list = field(default_factory=lambda: [0] * 8)
    pointer: list = field(default_factory=lambda: [0] * 8)
    tick_lost: int = 0
    expiry_stalled: list = field(default_factory=lambda: [False] * 8)
    # with the timeout port stalled, expired timeouts wait with their deadline's time
    port_stalled: bool = False
    waiting: list = field(default_factory=lambda: [[] for _ in range(8)])

    def reset(self):
        self.__init__(timed=self.timed)

    def load(self, side, key):
        row, bucket, _ = place(key, side)
        return sum(1 for entry in self.ways[side][row][bucket] if entry is not None)

    def loads(self, key):
        return self.load(0, key), self.load(1, key)

    def free_ways(self, key):
        return 2 * WAYS - sum(self.loads(key))

    def _answer(self, status, record):
        return Response(status, record.key, record.armed, record.deadline, record.context,
                        record.bank, record.deadline_known)

    def apply(self, key, opcode, argument=0, backlog_possible=False, backlog=None, reach=None):
        """Apply one event and return its response. An untimed model takes the
        bank's backlog from the caller, and as reach the largest of its own age
        and the other subtable's backlogs and ages, each zero unless given;
        backlog_possible marks an ARM whose figures the caller does not know, so
        RANGE is possible."""
        key &= MASK32
        if opcode > OP_DISARM:
            return Response(ST_ILLEGAL, key)
        record = self.records.get(key)
        if opcode == OP_INSERT:
            if record is not None:
                return self._answer(ST_EXISTS, record)
            return self._insert(key, argument & 0x1FFFFFFF)
        if record is None:
            return Response(ST_NOT_FOUND, key)
        if opcode == OP_LOOKUP:
            return self._answer(ST_OK, record)
        if opcode == OP_UPDATE:
            mask = (argument >> 29) & 0x1FFFFFFF
            value = argument & 0x1FFFFFFF
            record.context = (record.context & ~mask & 0x1FFFFFFF) | (value & mask)
            return self._answer(ST_OK, record)
        if opcode == OP_DELETE:
            self.ways[record.side][record.row][record.bucket][record.way] = None
            del self.records[key]
            return self._answer(ST_OK, record)
        if opcode == OP_ARM:
            return self._arm(record, argument & 0x3FFF, backlog_possible, backlog, reach)
        record.armed = 0
        return self._answer(ST_OK, record)

    def _insert(self, key, context):
        load0, load1 = self.loads(key)
        if load0 == WAYS and load1 == WAYS:
            self.full_inserts += 1
            return Response(ST_FULL, key)
        side = 0 if load0 <= load1 else 1
        row, bucket, _ = place(key, side)
        entries = self.ways[side][row][bucket]
        way = entries.index(None)
        entries[way] = key
        record = Record(key, side, row, bucket, way, context)
        self.records[key] = record
        return self._answer(ST_OK, record)

    def _arm(self, record, delay, backlog_possible, backlog, reach):
        bank = record.bank
        if self.timed:
            backlog = self.backlog(bank)
            reach = max([self.age(bank)] + [max(self.backlog(other), self.age(other))
                                            for other in self.other_banks(bank)])
            if any(self.age(other) >= OTHER_BLOCK_AGE for other in self.other_banks(bank)):
                reach = RANGE_LIMIT
        if (backlog or 0) + delay + 1 > RANGE_LIMIT or (reach or 0) + delay + 1 > RANGE_LIMIT:
            return self._answer(ST_RANGE, record)
        record.armed = 1
        if self.timed:
            record.deadline = (self.time[bank] + delay + 1) % TIME_MODULUS
            record.deadline_known = True
        else:
            record.deadline_known = False
        answer = self._answer(ST_OK, record)
        answer.range_possible = backlog_possible
        return answer

    # timers, for a caller that knows the banks' time

    def backlog(self, bank):
        return self.time[bank] - self.pointer[bank]

    def age(self, bank):
        """Ticks from the oldest deadline among the bank's waiting timeouts to its time."""
        if not self.waiting[bank]:
            return 0
        return self.time[bank] - min(deadline for _, deadline in self.waiting[bank])

    @staticmethod
    def other_banks(bank):
        side = bank // BANKS_PER_SIDE
        return [bank_index(1 - side, row) for row in range(BANKS_PER_SIDE)]

    def tick(self, count=1):
        """Advance the time by count ticks and return the timeouts transferred, in
        order. A tick that comes while a bank's backlog has reached TICK_HOLD is
        dropped by every bank, and each holding bank sets its TICK_LOST bit."""
        expired = []
        for _ in range(count):
            holding = [bank for bank in range(8) if self.backlog(bank) >= TICK_HOLD]
            if holding:
                for bank in holding:
                    self.tick_lost |= 1 << bank
            else:
                for bank in range(8):
                    self.time[bank] += 1
            expired += self.step_pointers()
        return expired

    def step_pointers(self):
        expired = []
        for bank in range(8):
            while self.pointer[bank] < self.time[bank] and not self.expiry_stalled[bank]:
                self.pointer[bank] += 1
                now = self.pointer[bank] % TIME_MODULUS
                due = [r for r in self.records.values()
                       if r.bank == bank and r.armed and r.deadline == now]
                for record in due:
                    record.armed = 0
                    timeout = Timeout(record.key, record.deadline)
                    if self.port_stalled:
                        self.waiting[bank].append((timeout, self.pointer[bank]))
                    else:
                        expired.append(timeout)
        return expired

    def transfer(self):
        """Open the timeout port: the waiting timeouts leave, oldest deadline first."""
        self.port_stalled = False
        waiting = sorted((deadline, bank, n, timeout) for bank in range(8)
                         for n, (timeout, deadline) in enumerate(self.waiting[bank]))
        self.waiting = [[] for _ in range(8)]
        return [timeout for _, _, _, timeout in waiting]
