#!/usr/bin/env python3
"""Writes the testbench's step files, tests/cases/RUN.hex, from the reference model.

Each line of a step file is one 512-bit step. An event step carries up to two
events (TCP first) and the response the model expects for each; control steps
set stalls, access registers, apply resets and wait for timeouts. The bench
applies the steps in order, so the acceptance order is the model's order.
"""

import argparse
import collections
import random
import zlib
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import xcm_model as xm  # noqa: E402

# step kinds, mirrored in tb/xcm_tb.sv
EVENT = 0x01
IDLE = 0x02
REG_WRITE = 0x03
REG_READ = 0x04
QUIET = 0x05
TMO_STALL = 0x06
RSP_STALL = 0x07
DRAIN = 0x08
CALIBRATE = 0x09
RESET = 0x0A
ALIGN = 0x0B
GAPS = 0x0C
MEASURE = 0x0D
LATENCY_REPORT = 0x0E
RESET_MID = 0x0F
RESUME = 0x10
SWEEP = 0x11
EXPECT_TMO = 0x12
LATE_CHECK = 0x13
WAIT = 0x14
PORT_QUIET = 0x15
LATE_BOUND = 0x1C
GUARD_REACH = 0x1D
WINDOW = 0x1E
END = 0xFF

# event step flags
FLAG_TCP = 0x01
FLAG_RDMA = 0x02
FLAG_EXACT = 0x04

# measurement tags
TAG_UNCONTENDED = 1
TAG_CONTENDED = 2
TAG_PASSING = 3

# expected response flags
EXP_RANGE_ALT = 0x01

# register read sources
READ_LITERAL = 0
READ_TCP_EVENTS = 1
READ_RDMA_EVENTS = 2
READ_TIMEOUTS = 3
READ_FULL_INSERTS = 4
READ_TICK_COUNT = 5
READ_EITHER = 7
READ_FROZEN = 8
READ_ANY = 9

# registers
REG_ID = 0x0000
REG_CONTROL = 0x0004
REG_TICK_PERIOD = 0x0008
REG_STATUS = 0x000C
REG_TICK_LOST = 0x0010
REG_TICK_COUNT = 0x0014
REG_TCP_EVENTS = 0x0020
REG_RDMA_EVENTS = 0x0024
REG_TIMEOUTS = 0x0028
REG_FULL_INSERTS = 0x002C
ID_VALUE = 0x58434D01

RESET_CORE = 1
RESET_REG = 2

TCP = 0
RDMA = 1

BIG_DELAY = 12000


def pack_expect(answer, flags):
    armed = answer.armed if answer.status in (xm.ST_OK, xm.ST_EXISTS, xm.ST_RANGE) else 0
    context = answer.context if answer.status in (xm.ST_OK, xm.ST_EXISTS, xm.ST_RANGE) else 0
    return (answer.status << 34) | (armed << 33) | (context << 4) | (answer.bank << 1) | flags


class Case:
    def __init__(self, name, seed, title):
        self.name = name
        self.title = title
        self.rng = random.Random(seed)
        self.model = xm.XcmModel()
        self.steps = []
        self.used = set()
        self.events = [0, 0]

    # keys

    def fresh_key(self):
        while True:
            key = self.rng.getrandbits(32)
            if key not in self.used:
                self.used.add(key)
                return key

    def claim(self, key):
        self.used.add(key)
        return key

    def key_in_bank(self, bank, bucket=None, prepare=True):
        """A new key whose insert lands in the given bank (0 to 7), with fillers
        inserted first where the d-left choice needs them."""
        side, row = divmod(bank, 4)
        for _ in range(100000):
            target_bucket = self.rng.randrange(256) if bucket is None else bucket
            key = xm.key_at(side, row, target_bucket, self.rng.getrandbits(22))
            if key in self.used or key in self.model.records:
                continue
            west, east = self.model.loads(key)
            if side == 0 and west <= east and west < 4:
                return self.claim(key)
            if side == 1 and west > east and east < 4:
                return self.claim(key)
            if side == 1 and prepare and east < 3 and west == east:
                filler = self.filler_for(key)
                if filler is not None:
                    self.single(TCP, filler, xm.OP_INSERT, self.rng.getrandbits(29))
                    assert self.model.records[filler].side == 0
                    return self.claim(key)
        raise RuntimeError("no key found for bank %d" % bank)

    def filler_for(self, key):
        row, bucket, _ = xm.place(key, 0)
        for _ in range(20000):
            filler = xm.key_at(0, row, bucket, self.rng.getrandbits(22))
            if filler in self.used or filler in self.model.records or filler == key:
                continue
            west, east = self.model.loads(filler)
            if west <= east:
                return self.claim(filler)
        return None

    def record_in_bank(self, bank, context=None, bucket=None):
        key = self.key_in_bank(bank, bucket)
        self.single(TCP, key, xm.OP_INSERT, self.rng.getrandbits(29) if context is None else context)
        assert self.model.records[key].bank == bank, (hex(key), bank)
        return key

    # steps

    def add(self, kind, flags=0, p0=0, p1=0, p2=0, tcp=0, rdma=0, tcp_expect=0, rdma_expect=0):
        word = (kind << 504) | (flags << 496) | ((p0 & 0xFFFFFFFF) << 464) | ((p1 & 0xFFFFFFFF) << 432)
        word |= (p2 & 0xFFFF) << 416
        word |= tcp << 320 | tcp_expect << 278
        word |= rdma << 182 | rdma_expect << 140
        self.steps.append(word)

    def event(self, tcp=None, rdma=None, exact=False, tag=0, tags=None, backlog_possible=False, backlog=None, reach=None):
        """One step: a TCP event, an RDMA event or both in one cycle, as
        (key, opcode, argument). The latency class is tag for both events, or
        tags=(TCP class, RDMA class). Returns the model's answers."""
        flags = FLAG_EXACT if exact else 0
        words = [0, 0]
        expects = [0, 0]
        answers = [None, None]
        for port, item in ((TCP, tcp), (RDMA, rdma)):
            if item is None:
                continue
            key, opcode, argument = item
            answer = self.model.apply(key, opcode, argument, backlog_possible, backlog, reach)
            answers[port] = answer
            words[port] = xm.make_event(key, opcode, argument)
            expects[port] = pack_expect(answer, EXP_RANGE_ALT if answer.range_possible else 0)
            flags |= FLAG_TCP if port == TCP else FLAG_RDMA
            self.events[port] += 1
        tcp_tag, rdma_tag = tags if tags else (tag, tag)
        self.add(EVENT, flags, p2=tcp_tag | rdma_tag << 8, tcp=words[TCP], rdma=words[RDMA],
                 tcp_expect=expects[TCP], rdma_expect=expects[RDMA])
        return answers

    def single(self, port, key, opcode, argument=0, **options):
        item = (key, opcode, argument)
        answers = self.event(tcp=item if port == TCP else None, rdma=item if port == RDMA else None, **options)
        return answers[port]

    def pair(self, tcp, rdma, **options):
        return self.event(tcp=tcp, rdma=rdma, **options)

    def idle(self, cycles):
        self.add(IDLE, p0=cycles)

    def wait(self, cycles):
        """Idle cycles counted from the end of the previous step, with stalls still running."""
        self.add(WAIT, p0=cycles)

    def gaps(self, percent):
        self.add(GAPS, p0=percent)

    def reg_write(self, address, data):
        self.add(REG_WRITE, p0=address, p1=data)

    def reg_read(self, address, expect=0, source=READ_LITERAL, alternative=0):
        self.add(REG_READ, p0=address, p1=expect, p2=source, tcp=alternative)

    def quiet(self, limit=20000):
        self.add(QUIET, p0=limit)

    def port_quiet(self, port, limit=2000):
        """Wait for the responses of one port only; the other port may stay stalled."""
        self.add(PORT_QUIET, p0=limit, p1=port)

    def tmo_stall(self, mode, percent=0):
        """mode 0: ready high, 1: random stalls of the given percent, 2: held low,
        3: held low for the given number of cycles."""
        self.add(TMO_STALL, p0=mode, p1=percent)

    def rsp_stall(self, port_mask, mode, percent=0):
        self.add(RSP_STALL, p0=port_mask, p1=mode, p2=percent)

    def drain(self, limit=60000, count=None, settle=200, due=True):
        """Wait for timeouts. With due set, every timer whose deadline has surely
        passed on the global tick count must have run out."""
        self.add(DRAIN, p0=limit, p1=0xFFFFFFFF if count is None else count, p2=settle | (0 if due else 0x8000))

    def expect_timeout(self, key, wanted=True):
        self.add(EXPECT_TMO, p0=key, p1=1 if wanted else 0)

    def late_check(self, enabled, slack=0):
        self.add(LATE_CHECK, p0=1 if enabled else 0, p1=slack)

    def late_bound(self, enabled, base=0, step=0, window=0):
        """Hold every timeout to base + step * n cycles after the tick of its deadline,
        with n the other records of its bank that left or moved in the window ticks
        before it."""
        self.add(LATE_BOUND, p0=(1 if enabled else 0) | window << 8, p1=base, p2=step)

    def guard_reach(self, wanted):
        """Fail unless the list manager's stepped guard has held back at least wanted
        steps with an arm due at the pointer they would reach, in every bank."""
        self.add(GUARD_REACH, p0=wanted)

    def calibrate(self, key, probes):
        record = self.model.records[key]
        expect = pack_expect(xm.Response(xm.ST_OK, key, 1, 0, record.context, record.bank), 0)
        self.add(CALIBRATE, p0=key, p1=probes, tcp_expect=expect)
        record.armed = 0

    def align(self, tick, offset, span=0):
        """Wait until an event accepted next lands at the given fine-wheel tick
        (modulo 256, or modulo span when given) plus an offset in cycles."""
        self.add(ALIGN, p0=tick, p1=offset & 0xFFFFFFFF, p2=span)

    def measure(self, what, start, minimum=0):
        """what: 1 sustained, 2 peak, 3 no figure, 4 armed. At the stop, a rate below minimum
        (in thousandths of an event per cycle) fails the run."""
        self.add(MEASURE, p0=what, p1=1 if start else 0, p2=minimum)

    def window(self, warm_up, length):
        """Count the events accepted over length cycles from warm_up cycles on, for the
        next MEASURE stop. Event steps that come after the window has closed are skipped."""
        self.add(WINDOW, p0=warm_up, p1=length)

    def latency_report(self):
        self.add(LATENCY_REPORT)

    def reset(self, which, skew=0):
        """Resets of minimum length. skew > 0 releases reg_rst_n later, in core cycles."""
        self.add(RESET, p0=which, p1=skew & 0xFFFFFFFF)
        if which & RESET_CORE:
            self.model.reset()

    def reset_mid(self, which, delay, register_write=None):
        """Assert resets after delay cycles while the following steps run."""
        address, data = register_write if register_write else (0, 0)
        self.add(RESET_MID, p0=which, p1=delay, p2=1 if register_write else 0, tcp=(address << 32) | data)

    def resume(self, which):
        self.add(RESUME, p0=which)
        if which & RESET_CORE:
            self.model.reset()

    def sweep(self, mode, data):
        self.add(SWEEP, p0=mode, p1=data)
        self.model.reset()

    def end(self):
        self.add(END)

    def write(self, folder):
        path = Path(folder) / (self.name + ".hex")
        with open(path, "w") as handle:
            handle.write("// Generated by model/gen_cases.py, do not edit: %s\n" % self.title)
            for word in self.steps:
                handle.write("%0128x\n" % word)
        return path


# helpers shared by the runs

def update_arg(rng):
    return xm.update_argument(rng.getrandbits(29), rng.getrandbits(29))


def first_access(case):
    """Registers and one event right after a reset, with the table empty."""
    key = case.fresh_key()
    case.single(TCP, key, xm.OP_LOOKUP, exact=True)
    case.single(RDMA, key, xm.OP_INSERT, 0x1234567, exact=True)
    case.single(TCP, key, xm.OP_LOOKUP, exact=True)
    return key


RUNS = {}


def run(function):
    RUNS[function.__name__] = function
    return function


# runs

@run
def opcodes(case):
    """Every opcode on a hit and a miss, illegal opcodes, counters and a short timer"""
    rng = case.rng
    case.reg_read(REG_STATUS, 0, READ_EITHER, 1)
    case.reg_read(REG_ID, ID_VALUE)
    first_access(case)
    case.quiet()
    case.reg_read(REG_STATUS, 1)

    # misses on both ports, with unused argument bits set
    absent = case.fresh_key()
    for opcode in range(16):
        case.single(TCP, absent, opcode, rng.getrandbits(60))
        case.single(RDMA, absent, opcode, rng.getrandbits(60))

    # hits, one key a port, then the same key from the other port
    keys = [case.fresh_key() for _ in range(6)]
    for n, key in enumerate(keys):
        port = n % 2
        case.single(port, key, xm.OP_INSERT, rng.getrandbits(60))
        case.single(1 - port, key, xm.OP_INSERT, rng.getrandbits(60))
        case.single(port, key, xm.OP_LOOKUP, rng.getrandbits(60))
        for mask in (0, 0x1FFFFFFF, 0x1555AAAA, rng.getrandbits(29)):
            case.single(1 - port, key, xm.OP_UPDATE, (rng.getrandbits(2) << 58) | xm.update_argument(mask, rng.getrandbits(29)))
        for opcode in range(6, 16):
            case.single(port, key, opcode, rng.getrandbits(60))
        case.single(port, key, xm.OP_DISARM)
        case.single(1 - port, key, xm.OP_ARM, (rng.getrandbits(46) << 14) | 16382)
        case.single(port, key, xm.OP_LOOKUP)
        case.single(1 - port, key, xm.OP_ARM, 16383)
        case.single(port, key, xm.OP_ARM, BIG_DELAY + n)
        case.single(1 - port, key, xm.OP_DISARM, rng.getrandbits(60))
        case.single(port, key, xm.OP_DISARM)
        case.single(port, key, xm.OP_ARM, BIG_DELAY)
    # delete armed and disarmed records, then everything misses
    for n, key in enumerate(keys):
        case.single(n % 2, key, xm.OP_DELETE, rng.getrandbits(60))
        for opcode in range(6):
            case.single((n + opcode) % 2, key, opcode, 0)
        case.single(n % 2, key, xm.OP_DELETE)
    # a deleted key can come back, timer cleared
    case.single(TCP, keys[0], xm.OP_INSERT, 0x1FFFFFFF)
    case.single(RDMA, keys[0], xm.OP_LOOKUP)

    # pairs of opcodes in one cycle on different keys
    pool = [case.fresh_key() for _ in range(8)]
    for key in pool:
        case.single(RDMA, key, xm.OP_INSERT, rng.getrandbits(29))
    for _ in range(60):
        a, b = rng.sample(pool, 2)
        case.pair((a, rng.choice([0, 2, 4, 5, 7]), rng.getrandbits(14) | (1 << 13)),
                  (b, rng.choice([0, 2, 4, 5, 9]), rng.getrandbits(14) | (1 << 13)))

    # FULL: eight keys share both buckets, a ninth finds both full
    shared = [case.claim(key) for key in xm.keys_sharing((1, 17), (2, 99), 10, rng.getrandbits(20))]
    for n, key in enumerate(shared[:8]):
        case.single(n % 2, key, xm.OP_INSERT, n)
    case.single(TCP, shared[8], xm.OP_INSERT, 8)
    case.single(RDMA, shared[9], xm.OP_INSERT, 9)
    case.single(TCP, shared[8], xm.OP_LOOKUP)
    case.single(RDMA, shared[3], xm.OP_DELETE)
    case.single(TCP, shared[8], xm.OP_INSERT, 8)
    case.single(RDMA, shared[9], xm.OP_INSERT, 9)

    # a short timer runs out, another is removed in time
    case.quiet()
    case.reg_write(REG_TICK_PERIOD, 63)
    case.reg_read(REG_TICK_PERIOD, 63)
    short = case.fresh_key()
    removed = case.fresh_key()
    case.single(TCP, short, xm.OP_INSERT, 0x77)
    case.single(TCP, removed, xm.OP_INSERT, 0x88)
    case.single(RDMA, short, xm.OP_ARM, 3)
    case.single(TCP, removed, xm.OP_ARM, 40)
    case.single(RDMA, removed, xm.OP_DISARM)
    case.expect_timeout(short)
    case.expect_timeout(removed, False)
    case.drain(limit=3000, count=1)
    case.single(TCP, short, xm.OP_LOOKUP)
    case.single(RDMA, short, xm.OP_DISARM)

    # counters
    case.quiet()
    case.reg_read(REG_TCP_EVENTS, 0, READ_TCP_EVENTS)
    case.reg_read(REG_RDMA_EVENTS, 0, READ_RDMA_EVENTS)
    case.reg_read(REG_TIMEOUTS, 1)
    case.reg_read(REG_FULL_INSERTS, 0, READ_FULL_INSERTS)
    assert case.model.full_inserts == 3


def key_on_rows(case, west_row, east_row):
    """A new key whose west hash picks west_row and east hash east_row."""
    while True:
        key = xm.key_at(0, west_row, case.rng.randrange(256), case.rng.getrandbits(22))
        if xm.place(key, 1)[0] == east_row and key not in case.used and case.model.loads(key) == (0, 0):
            return case.claim(key)


@run
def latency(case):
    """Uncontended latency on every pair of banks, and a lookup behind an insert on its bucket"""
    rng = case.rng
    spacing = 24
    first_access(case)
    case.quiet()
    case.gaps(0)
    for west_row in range(4):
        for east_row in range(4):
            port = (west_row + east_row) % 2
            west_key = key_on_rows(case, west_row, east_row)
            east_key = key_on_rows(case, west_row, east_row)
            absent = key_on_rows(case, west_row, east_row)
            # the west record makes the east key's insert go east
            filler = xm.keys_sharing(xm.place(east_key, 0)[:2], xm.place(west_key, 1)[:2], 1, rng.getrandbits(21))[0]
            case.claim(filler)
            sequence = [
                (west_key, xm.OP_INSERT, rng.getrandbits(29)),
                (filler, xm.OP_INSERT, rng.getrandbits(29)),
                (east_key, xm.OP_INSERT, rng.getrandbits(29)),
                (west_key, xm.OP_LOOKUP, 0),
                (east_key, xm.OP_UPDATE, update_arg(rng)),
                (absent, xm.OP_LOOKUP, 0),
                (west_key, xm.OP_ARM, BIG_DELAY),
                (east_key, xm.OP_ARM, BIG_DELAY),
                (west_key, xm.OP_DISARM, 0),
                (east_key, xm.OP_DELETE, 0),
                (absent, xm.OP_INSERT, rng.getrandbits(29)),
                (west_key, 0xC, 0),
            ]
            for n, item in enumerate(sequence):
                answer = case.single((port + n) % 2, *item, exact=True, tag=TAG_UNCONTENDED)
                if item[0] == east_key and item[1] == xm.OP_INSERT:
                    assert case.model.records[east_key].side == 1
                case.idle(spacing)

    # a lookup one to three cycles after an insert that reserved its bucket
    for distance in (1, 2, 3):
        for same_key in (True, False):
            key = case.fresh_key()
            other = xm.keys_sharing(xm.place(key, 0)[:2], xm.place(key, 1)[:2], 1, rng.getrandbits(21))[0]
            case.claim(other)
            case.single(TCP, key, xm.OP_INSERT, rng.getrandbits(29), exact=True)
            if distance > 1:
                case.idle(distance - 1)
            case.single(RDMA, key if same_key else other, xm.OP_LOOKUP, exact=True, tag=TAG_CONTENDED)
            case.idle(spacing)
    case.quiet()
    case.latency_report()


@run
def peak(case):
    """A burst of two events a cycle, each cycle's pair on four different banks"""
    rng = case.rng
    pools = {}
    for west_row in range(4):
        for east_row in range(4):
            pools[west_row, east_row] = []
            for _ in range(6):
                key = key_on_rows(case, west_row, east_row)
                case.pair((key, xm.OP_INSERT, rng.getrandbits(29)), (case.fresh_key(), xm.OP_INSERT, rng.getrandbits(29)))
                pools[west_row, east_row].append(key)
    case.quiet()
    case.gaps(0)
    case.measure(2, True)
    for n in range(300):
        items = []
        for lane in (0, 2):
            key = rng.choice(pools[(n + lane) % 4, (n + lane + 1) % 4])
            opcode = rng.choice([xm.OP_LOOKUP, xm.OP_LOOKUP, xm.OP_UPDATE])
            items.append((key, opcode, update_arg(rng) if opcode == xm.OP_UPDATE else 0))
        case.pair(items[0], items[1], exact=True)
    case.measure(2, False)
    case.quiet()


@run
def workload(case):
    """Sustained mix on uniformly hashed keys, with cascades running"""
    rng = case.rng
    case.reg_write(REG_TICK_PERIOD, 15)
    present = []
    for _ in range(1400):
        items = []
        for _ in range(2):
            key = case.fresh_key()
            items.append((key, xm.OP_INSERT, rng.getrandbits(29)))
            present.append(key)
        case.pair(*items)
    case.quiet()
    case.calibrate(present[0], 17)
    case.gaps(0)
    case.measure(1, True)
    case.late_bound(True, BOUND_BASE, BOUND_STEP, BOUND_WINDOW)
    mix = ([xm.OP_LOOKUP] * 40 + [xm.OP_UPDATE] * 20 + [xm.OP_INSERT] * 10 + [xm.OP_DELETE] * 10
           + [xm.OP_ARM] * 10 + [xm.OP_DISARM] * 10)
    for _ in range(7000):
        items = []
        for _ in range(2):
            opcode = rng.choice(mix)
            if opcode == xm.OP_INSERT:
                key = case.fresh_key()
                present.append(key)
                argument = rng.getrandbits(29)
            else:
                index = rng.randrange(len(present))
                key = present[index]
                if opcode == xm.OP_DELETE:
                    present[index] = present[-1]
                    present.pop()
                argument = {xm.OP_UPDATE: update_arg(rng), xm.OP_ARM: rng.randrange(700)}.get(opcode, 0)
            items.append((key, opcode, argument))
        if items[0][0] == items[1][0] and items[0][1] == xm.OP_DELETE and items[1][1] == xm.OP_DELETE:
            items[1] = (items[1][0], xm.OP_LOOKUP, 0)
        case.pair(*items)
    case.measure(1, False)
    case.quiet()
    case.drain(limit=6000)
    case.late_bound(False)


# a table of records that are all armed, under the measurement mix

ARMED_RECORDS = 6000
ARMED_DELAYS = (2000, 10000)
ARMED_WARM_UP = 2000
ARMED_WINDOW = 30000
# two events a cycle over the warm-up and the window, and a little over
ARMED_PAIRS = ARMED_WARM_UP + ARMED_WINDOW + 200
ARMED_NEW_KEYS = 0.02
ARMED_MINIMUM = 1500


@run
def armedload(case):
    """Sustained mix on 6,000 records, each armed 2,000 to 9,999 ticks ahead, with cascades running"""
    rng = case.rng
    case.reg_write(REG_TICK_PERIOD, 15)
    present = []
    where = {}

    def add(key):
        where[key] = len(present)
        present.append(key)

    def remove(key):
        index = where.pop(key)
        last = present.pop()
        if last != key:
            present[index] = last
            where[last] = index

    while len(present) < ARMED_RECORDS:
        count = min(2, ARMED_RECORDS - len(present))
        items = [(case.fresh_key(), xm.OP_INSERT, rng.getrandbits(29)) for _ in range(count)]
        answers = case.event(*items)
        for (key, _, _), answer in zip(items, answers):
            if answer.status == xm.ST_OK:
                add(key)
    case.quiet()
    for n in range(0, len(present), 2):
        items = [(key, xm.OP_ARM, rng.randrange(*ARMED_DELAYS)) for key in present[n:n + 2]]
        case.event(*items)
    case.quiet()

    # Every event takes a key of the table, or a new key at the given share. An INSERT
    # takes a key that an earlier DELETE removed, so the table keeps its size.
    case.gaps(0)
    case.window(ARMED_WARM_UP, ARMED_WINDOW)
    mix = ([xm.OP_LOOKUP] * 40 + [xm.OP_UPDATE] * 20 + [xm.OP_INSERT] * 10 + [xm.OP_DELETE] * 10
           + [xm.OP_ARM] * 10 + [xm.OP_DISARM] * 10)
    removed = []
    for _ in range(ARMED_PAIRS):
        items = []
        for _ in range(2):
            opcode = rng.choice(mix)
            if rng.random() < ARMED_NEW_KEYS:
                key = case.fresh_key()
            elif opcode == xm.OP_INSERT:
                key = removed.pop(rng.randrange(len(removed))) if removed else case.fresh_key()
            else:
                key = present[rng.randrange(len(present))]
            argument = {xm.OP_INSERT: rng.getrandbits(29), xm.OP_UPDATE: update_arg(rng),
                        xm.OP_ARM: rng.randrange(*ARMED_DELAYS)}.get(opcode, 0)
            items.append((key, opcode, argument))
        answers = case.pair(*items)
        for (key, opcode, _), answer in zip(items, answers):
            if answer.status != xm.ST_OK:
                continue
            if opcode == xm.OP_INSERT:
                add(key)
            elif opcode == xm.OP_DELETE:
                remove(key)
                removed.append(key)
    case.measure(4, False, ARMED_MINIMUM)
    case.quiet()


def keys_on_row(case, side, row, count):
    keys = []
    while len(keys) < count:
        key = xm.key_at(side, row, case.rng.randrange(256), case.rng.getrandbits(22))
        if key not in case.used:
            keys.append(case.claim(key))
    return keys


def flood(case, keys, cycles, opcode=xm.OP_LOOKUP):
    """Same-cycle pairs that all go to the banks of the given keys."""
    for n in range(cycles):
        case.pair((keys[(2 * n) % len(keys)], opcode, 0), (keys[(2 * n + 1) % len(keys)], opcode, 0), exact=True)


def stalled_port_case(case, stall_port, fill, first, behind, probe):
    """The stalled port's reorder buffer fills, first waits at issue with behind
    after it, then probe comes on the other port."""
    rng = case.rng
    other = 1 - stall_port
    case.rsp_stall(1 << stall_port, 3, fill * 3 + rng.randrange(20, 60))
    for _ in range(fill):
        case.single(stall_port, case.fresh_key(), xm.OP_LOOKUP)
    case.single(stall_port, *first, exact=True)
    case.single(stall_port, *behind, exact=True)
    answer = case.single(other, *probe, exact=True)
    for _ in range(4):
        case.single(other, case.fresh_key(), xm.OP_LOOKUP)
    case.quiet()
    return answer


def passing_case(case, stall_port, fill):
    """The stalled port holds its head at issue behind a full reorder buffer. The
    other port's event passes it, and must not wait for the stalled port's younger
    events on its bucket."""
    rng = case.rng
    other = 1 - stall_port
    key = case.fresh_key()
    case.single(other, key, xm.OP_INSERT, rng.getrandbits(29))
    case.quiet()
    side = rng.randrange(2)
    row, bucket, _ = xm.place(key, side)
    sharing = [case.claim(xm.key_at(side, row, bucket, rng.getrandbits(22))) for _ in range(2)]
    case.rsp_stall(1 << stall_port, 3, fill * 3 + 100)
    for _ in range(fill):
        case.single(stall_port, case.fresh_key(), xm.OP_LOOKUP)
    for _ in range(2):
        case.single(stall_port, case.fresh_key(), xm.OP_INSERT, rng.getrandbits(29), exact=True)
    passing = (key, xm.OP_UPDATE, update_arg(rng))
    # The stalled port's event of the same cycle is younger than a passing TCP event but
    # older than a passing RDMA event, which then must not share its bucket.
    beside = (sharing[0] if other == TCP else case.fresh_key(), xm.OP_LOOKUP, 0)
    if other == TCP:
        case.pair(passing, beside, exact=True, tags=(TAG_PASSING, 0))
    else:
        case.pair(beside, passing, exact=True, tags=(0, TAG_PASSING))
    case.single(stall_port, sharing[1], xm.OP_INSERT, rng.getrandbits(29), exact=True)
    case.quiet()


@run
def tables(case):
    """Full buckets, the d-left choice, and requests that meet on one key or bucket"""
    rng = case.rng
    first_access(case)

    # four bucket pairs filled past capacity: which inserts answer FULL depends on every d-left choice
    for round_number in range(3):
        west = [(rng.randrange(4), rng.randrange(256)) for _ in range(2)]
        east = [(rng.randrange(4), rng.randrange(256)) for _ in range(2)]
        groups = [xm.keys_sharing(w, e, 8, rng.getrandbits(20)) for w in west for e in east]
        keys = [case.claim(k) for group in groups for k in group]
        rng.shuffle(keys)
        full = 0
        for n in range(0, len(keys), 2):
            answers = case.pair((keys[n], xm.OP_INSERT, n), (keys[n + 1], xm.OP_INSERT, n + 1),
                                exact=round_number == 0)
            full += sum(a.status == xm.ST_FULL for a in answers)
            if n % 8 == 6:
                victim = rng.choice(list(case.model.records))
                case.single(rng.randrange(2), victim, xm.OP_DELETE)
        assert full > 0
        for key in keys:
            case.single(rng.randrange(2), key, xm.OP_LOOKUP)
        for key in list(case.model.records):
            case.single(rng.randrange(2), key, xm.OP_DELETE)
    case.quiet()

    # one key from both ports in one cycle, then one to three cycles apart in both port orders
    opcodes = [xm.OP_LOOKUP, xm.OP_INSERT, xm.OP_UPDATE, xm.OP_DELETE, xm.OP_ARM, xm.OP_DISARM]

    def argument(opcode):
        return {xm.OP_INSERT: rng.getrandbits(29), xm.OP_UPDATE: update_arg(rng), xm.OP_ARM: BIG_DELAY}.get(opcode, 0)

    for distance in (0, 1, 2, 3):
        for first_opcode in opcodes:
            for second_opcode in opcodes:
                key = case.fresh_key()
                if rng.random() < 0.7:
                    case.single(rng.randrange(2), key, xm.OP_INSERT, rng.getrandbits(29))
                    case.idle(12)
                first = (key, first_opcode, argument(first_opcode))
                second = (key, second_opcode, argument(second_opcode))
                if distance == 0:
                    case.pair(first, second, exact=True)
                else:
                    port = rng.randrange(2)
                    case.single(port, *first, exact=True)
                    case.idle(distance - 1)
                    case.single(1 - port, *second, exact=True)
                case.single(rng.randrange(2), key, xm.OP_LOOKUP)
                case.single(rng.randrange(2), key, xm.OP_DELETE)
    case.quiet()

    # two keys on the last free way of the same two buckets
    for distance in (0, 1, 2):
        west = (rng.randrange(4), rng.randrange(256))
        east = (rng.randrange(4), rng.randrange(256))
        keys = [case.claim(k) for k in xm.keys_sharing(west, east, 10, rng.getrandbits(20))]
        for key in keys[:7]:
            case.single(rng.randrange(2), key, xm.OP_INSERT, 1)
        case.quiet()
        a = (keys[7], xm.OP_INSERT, 2)
        b = (keys[8], xm.OP_INSERT, 3)
        if distance == 0:
            answers = case.pair(a, b, exact=True)
            assert [x.status for x in answers] == [xm.ST_OK, xm.ST_FULL]
        else:
            case.single(RDMA, *a, exact=True)
            case.idle(distance - 1)
            case.single(TCP, *b, exact=True)
        case.pair((keys[7], xm.OP_DELETE, 0), (keys[9], xm.OP_INSERT, 4), exact=True)
        case.pair((keys[8], xm.OP_LOOKUP, 0), (keys[9], xm.OP_LOOKUP, 0), exact=True)
        for key in keys:
            case.single(rng.randrange(2), key, xm.OP_DELETE)
    case.quiet()

    # an insert held at issue by a stalled port or a full bank must not be passed
    for stall_port in (TCP, RDMA):
        for fill in (14, 15, 16, 17, 18):
            key = case.fresh_key()
            answer = stalled_port_case(case, stall_port, fill, (key, xm.OP_INSERT, 0x5A5A5A5),
                                       (case.fresh_key(), xm.OP_LOOKUP, 0), (key, xm.OP_LOOKUP, 0))
            assert answer.status == xm.ST_OK
    for fill in (15, 16, 17):
        key = case.fresh_key()
        case.single(RDMA, key, xm.OP_INSERT, 0x1111111)
        case.quiet()
        answer = stalled_port_case(case, TCP, fill, (case.fresh_key(), xm.OP_LOOKUP, 0),
                                   (key, xm.OP_UPDATE, xm.update_argument(0xFF, 0x22)), (key, xm.OP_LOOKUP, 0))
        assert answer.context == 0x1111122

    # a younger event passes the stalled head of the other port, while a still younger one
    # waiting behind that head shares its bucket
    for stall_port in (TCP, RDMA):
        for fill in (15, 16, 17, 18):
            passing_case(case, stall_port, fill)

    for row in range(4):
        for side in (0, 1):
            bank_keys = keys_on_row(case, side, row, 24)
            key = bank_keys.pop()
            flood(case, bank_keys, 12)
            case.single(RDMA, key, xm.OP_INSERT, 0x3C3C3C3, exact=True)
            case.single(TCP, key, xm.OP_LOOKUP, exact=True)
            flood(case, bank_keys, 6)
            case.single(TCP, key, xm.OP_UPDATE, xm.update_argument(0xF, 0x5), exact=True)
            case.single(RDMA, key, xm.OP_LOOKUP, exact=True)
            case.single(TCP, key, xm.OP_DELETE, exact=True)
            case.quiet()

    # Buckets that differ in one bit share no tag word: with both buckets of eight keys full,
    # a key in a neighbour bucket on either side is still inserted, in every bank.
    for row in range(4):
        west, east = (row, rng.randrange(256)), (row, rng.randrange(256))
        keys = [case.claim(k) for k in xm.keys_sharing(west, east, 8, rng.getrandbits(20))]
        for bit in range(8):
            keys += [case.claim(k) for k in xm.keys_sharing(west, (row, east[1] ^ 1 << bit), 1, rng.getrandbits(20))]
            keys += [case.claim(k) for k in xm.keys_sharing((row, west[1] ^ 1 << bit), east, 1, rng.getrandbits(20))]
        for n, key in enumerate(keys):
            assert case.single(n % 2, key, xm.OP_INSERT, n).status == xm.ST_OK
        for n, key in enumerate(keys):
            case.single(n % 2, key, xm.OP_DELETE)
        case.quiet()


def random_traffic(case, keys, steps, pair_share=0.6, arm_range=(0, 60), illegal=0.02):
    """Random events on a small key set, so keys and buckets meet often."""
    rng = case.rng
    opcodes = [xm.OP_LOOKUP] * 4 + [xm.OP_INSERT] * 3 + [xm.OP_UPDATE] * 2 + [xm.OP_DELETE] * 2 + [xm.OP_ARM] * 2 + [xm.OP_DISARM]

    def item():
        key = rng.choice(keys)
        opcode = rng.choice(opcodes) if rng.random() > illegal else rng.randrange(6, 16)
        argument = {xm.OP_INSERT: rng.getrandbits(60), xm.OP_UPDATE: update_arg(rng),
                    xm.OP_ARM: rng.randint(*arm_range)}.get(opcode, rng.getrandbits(60))
        return key, opcode, argument

    for _ in range(steps):
        if rng.random() < pair_share:
            case.pair(item(), item())
        else:
            case.single(rng.randrange(2), *item())


def clustered_keys(case, count):
    """Keys spread over few buckets on both sides."""
    rng = case.rng
    west = [(rng.randrange(4), rng.randrange(256)) for _ in range(4)]
    east = [(rng.randrange(4), rng.randrange(256)) for _ in range(4)]
    keys = []
    for n in range(count):
        if n % 3 == 2:
            keys.append(case.fresh_key())
        else:
            keys.append(case.claim(xm.keys_sharing(rng.choice(west), rng.choice(east), 1, rng.getrandbits(22))[0]))
    return keys


@run
def backpressure(case):
    """Response and timeout stalls that fill the reorder buffers, and a flooded bank queue"""
    rng = case.rng
    case.reg_write(REG_TICK_PERIOD, 31)
    first_access(case)
    keys = clustered_keys(case, 40)

    # random stalls on both response ports and the timeout port
    case.rsp_stall(1, 1, 60)
    case.rsp_stall(2, 1, 30)
    case.tmo_stall(1, 50)
    case.gaps(10)
    random_traffic(case, keys, 600)
    case.quiet()

    # long stretches with one port held low, then both
    for port_mask in (1, 2, 3):
        case.rsp_stall(port_mask, 3, 120)
        random_traffic(case, keys, 60)
        case.quiet()
    case.rsp_stall(3, 0)
    case.tmo_stall(0)
    case.gaps(0)

    # one bank flooded from both ports in every cycle, stalls off and on
    for side, row in ((0, 0), (1, 3)):
        bank_keys = keys_on_row(case, side, row, 16)
        for key in bank_keys:
            case.single(rng.randrange(2), key, xm.OP_INSERT, rng.getrandbits(29))
        case.quiet()
        flood(case, bank_keys, 40, xm.OP_LOOKUP)
        for n in range(40):
            a, b = rng.sample(bank_keys, 2)
            case.pair((a, xm.OP_UPDATE, update_arg(rng)), (b, rng.choice([xm.OP_LOOKUP, xm.OP_ARM, xm.OP_DISARM]), 500), exact=True)
        case.rsp_stall(3, 1, 50)
        flood(case, bank_keys, 40, xm.OP_UPDATE)
        case.quiet()
        case.rsp_stall(3, 0)
    case.quiet()
    case.drain(limit=4000)


ANY_TICK = 0xFFFF


def detached_case(case, offset):
    """Five records of each bank in one coarse slot, removed while the wrap moves them"""
    lists = {bank: [case.record_in_bank(bank) for _ in range(5)] for bank in range(8)}
    witnesses = [case.record_in_bank(bank) for bank in range(8)]
    case.quiet()
    # A deadline less than 256 ticks after the pointer is linked straight into the fine
    # wheel, so the ARMs go early in the revolution to reach the coarse slot.
    case.align(20, 2)
    for bank, keys in lists.items():
        for n, key in enumerate(keys):
            case.single((bank + n) % 2, key, xm.OP_ARM, 256 + 30 + n - 20 - 1, exact=True)
            case.expect_timeout(key, False)
    case.align(0, offset)
    # The wrap moves the head (record 4) at once. Record 3, the head after that move,
    # goes first, then the tail, then the rest.
    for n in (3, 0, 4, 2, 1):
        for bank in range(0, 8, 2):
            opcode = xm.OP_DELETE if n == 2 else xm.OP_DISARM
            case.pair((lists[bank][n], opcode, 0), (lists[bank + 1][n], opcode, 0), exact=True)
    for bank, key in enumerate(witnesses):
        case.single(bank % 2, key, xm.OP_ARM, 3)
        case.expect_timeout(key)
    case.drain(limit=3000, count=8)


@run
def timers(case):
    """Arms around fine-wheel wraps, cascades with removals, and list neighbours changed together"""
    rng = case.rng
    period = 16
    case.reg_write(REG_TICK_PERIOD, period - 1)
    probe = case.record_in_bank(0)
    case.quiet()
    case.calibrate(probe, period + 1)
    case.late_check(True, 8)
    case.reg_read(REG_TICK_COUNT, 0, READ_TICK_COUNT)
    expected = 0

    # arms with d = 1 to 4 in each of the 12 cycles around a wrap, on every bank; banks w0, w2, e0
    # and e2 also hold three records in the coarse slot that the wrap cascades
    near = {bank: [case.record_in_bank(bank) for _ in range(3)] for bank in range(8)}
    coarse = {bank: [case.record_in_bank(bank) for _ in range(3)] for bank in (0, 2, 4, 6)}
    case.quiet()
    case.align(20, 2)
    for bank, keys in coarse.items():
        for n, key in enumerate(keys):
            case.single(n % 2, key, xm.OP_ARM, 256 + 20 + n - 20 - 1, exact=True)
            case.expect_timeout(key)
            expected += 1
    case.align(0, -6)
    for cycle in range(12):
        items = []
        for lane in range(2):
            bank = (cycle + 4 * lane) % 8
            key = near[bank][(cycle // 8 + lane) % 3]
            items.append((key, xm.OP_ARM, 1 + (cycle + lane) % 4))
        case.pair(items[0], items[1], exact=True)
    for keys in near.values():
        for key in keys:
            if case.model.records[key].armed:
                case.expect_timeout(key)
                expected += 1
    case.drain(limit=3000, count=expected)

    # the same under load: random pairs at full rate, arms in the last tick before the wrap
    pool = [case.fresh_key() for _ in range(64)]
    for n in range(0, 64, 2):
        case.pair((pool[n], xm.OP_INSERT, 0), (pool[n + 1], xm.OP_INSERT, 0))
    targets = [case.record_in_bank(bank) for bank in range(8)]
    case.quiet()
    case.gaps(0)
    case.align(0, -3 * period)
    for cycle in range(4 * period):
        items = [(rng.choice(pool), rng.choice([xm.OP_LOOKUP, xm.OP_UPDATE]), update_arg(rng)) for _ in range(2)]
        if 2 * period <= cycle < 2 * period + 8:
            bank = cycle - 2 * period
            items[bank % 2] = (targets[bank], xm.OP_ARM, 1 + bank % 4)
        case.pair(items[0], items[1], exact=True)
    for key in targets:
        case.expect_timeout(key)
    case.drain(limit=3000, count=8)

    # a coarse slot holds A then B with the same deadline; B is disarmed while the wrap cascades the slot
    bank = 6
    pairs = [(case.record_in_bank(bank), case.record_in_bank(bank)) for _ in range(6)]
    case.quiet()
    case.align(20, 2)
    for a, b in pairs:
        case.pair((a, xm.OP_ARM, 256 + 30 - 20 - 1), (b, xm.OP_ARM, 256 + 30 - 20 - 1), exact=True)
        case.expect_timeout(a)
        case.expect_timeout(b, False)
    case.align(0, -2)
    for n, (a, b) in enumerate(pairs):
        case.single(n % 2, b, xm.OP_DISARM, exact=True)
        case.idle(1)
    case.drain(limit=3000, count=6)
    for a, b in pairs:
        case.single(TCP, a, xm.OP_LOOKUP)
        case.single(RDMA, b, xm.OP_LOOKUP)

    # four records in one list; TCP removes R and RDMA its neighbour P in the same cycle
    for variant in range(4):
        bank = rng.randrange(8)
        size = 4 if variant % 2 == 0 else 3
        keys = [case.record_in_bank(bank) for _ in range(size)]
        case.quiet()
        case.align(ANY_TICK, 1)
        for key in keys:
            case.single(TCP, key, xm.OP_ARM, 40, exact=True)
        case.idle(rng.randrange(10))
        neighbour, victim = keys[-3], keys[-2]
        opcode = xm.OP_DISARM if variant < 2 else xm.OP_DELETE
        case.pair((victim, opcode, 0), (neighbour, opcode, 0), exact=True)
        for key in keys:
            case.expect_timeout(key, key not in (neighbour, victim))
        case.drain(limit=2000, count=size - 2)

    # Removals from the list that a wrap has just taken out of the coarse wheel: its head
    # once the wrap has moved the first record, then its tail, then the rest (one by
    # DELETE) wherever the moves have left them. A short timer armed afterwards in each
    # bank shows that the cascade has finished.
    detached_case(case, offset=7)

    # an update of P in each cycle from two before to six after its neighbour R is disarmed
    expected = 0
    for distance in range(-2, 7):
        bank = (distance + 2) % 8
        p, r, n = [case.record_in_bank(bank) for _ in range(3)]
        case.quiet()
        case.align(ANY_TICK, 1)
        for key in (p, r, n):
            case.single(TCP, key, xm.OP_ARM, 50, exact=True)
        case.idle(3)
        update = (p, xm.OP_UPDATE, update_arg(rng))
        disarm = (r, xm.OP_DISARM, 0)
        if distance < 0:
            case.single(RDMA, *update, exact=True)
            case.idle(-distance - 1)
            case.single(TCP, *disarm, exact=True)
        elif distance == 0:
            case.pair(disarm, update, exact=True)
        else:
            case.single(TCP, *disarm, exact=True)
            case.idle(distance - 1)
            case.single(RDMA, *update, exact=True)
        case.single(TCP, p, xm.OP_LOOKUP)
        case.expect_timeout(p)
        case.expect_timeout(n)
        case.expect_timeout(r, False)
        expected += 2
    case.drain(limit=3000, count=expected)
    case.reg_read(REG_TICK_COUNT, 0, READ_TICK_COUNT)

    # The two list-manager cases below also run alone. They come last here because sign-off
    # takes this run and +also takes only the built-in tests.
    case.late_check(False)
    tmoclaim(case)
    tmoshare(case)
    tmoqueue(case)
    tmounlink(case)


@run
def tmostall(case):
    """tmo_ready held low for 300 and for 20,000 ticks, backlogs, held ticks and RANGE"""
    rng = case.rng
    stalled_bank = 1
    free_bank = 6
    same_side_bank = 3
    period = 4
    first_access(case)

    # A short timer in every bank before the long stall, whose links must leave no trace
    # in the coarse wheel when the wheel comes round to the same revolution again.
    case.reg_write(REG_TICK_PERIOD, period - 1)
    early = [case.record_in_bank(bank) for bank in range(8)]
    case.quiet()
    for bank, key in enumerate(early):
        case.single(bank % 2, key, xm.OP_ARM, 2 + bank)
        case.expect_timeout(key)
    case.drain(limit=2000, count=8)

    # 300 ticks with bank w1's expiry queue full
    case.reg_read(REG_TICK_LOST, 0)
    filling = [case.record_in_bank(stalled_bank) for _ in range(24)]
    spare = {bank: [case.record_in_bank(bank) for _ in range(4)] for bank in (stalled_bank, free_bank)}
    steady = case.record_in_bank(same_side_bank)
    case.quiet()
    case.tmo_stall(3, 300 * period)
    for key in filling:
        case.single(TCP, key, xm.OP_ARM, 5)
        case.expect_timeout(key)
    case.wait(100 * period)
    for bank, keys in spare.items():
        for key, delay in zip(keys, (0, 100, 16000)):
            answer = case.single(RDMA, key, xm.OP_ARM, delay)
            assert answer.status == xm.ST_OK
            case.expect_timeout(key, delay < 16000)
    case.single(TCP, filling[0], xm.OP_LOOKUP)
    case.quiet()
    case.drain(limit=4000)
    case.reg_read(REG_TICK_LOST, 0)
    for keys in spare.values():
        case.single(TCP, keys[2], xm.OP_DISARM)

    # 20,000 ticks: w1's backlog reaches the hold level, and every bank drops the ticks from then on
    case.quiet()
    case.tmo_stall(2)
    for key in filling:
        case.single(TCP, key, xm.OP_ARM, 5)
        case.expect_timeout(key)
    case.wait(16000 * period)
    # events keep being answered while the walk waits, including keys in the buckets it has reached
    for key in filling[:8]:
        case.single(RDMA, key, xm.OP_LOOKUP)
        neighbour = xm.keys_sharing(xm.place(key, 0)[:2], (rng.randrange(4), rng.randrange(256)), 1, rng.getrandbits(20))[0]
        case.single(TCP, case.claim(neighbour), xm.OP_LOOKUP)
    case.quiet(limit=500)
    for key, delay in zip(spare[stalled_bank], (0, 100, 16000, 16300)):
        answer = case.single(RDMA, key, xm.OP_ARM, delay, backlog=xm.TICK_HOLD)
        assert answer.status == (xm.ST_RANGE if delay >= 16000 else xm.ST_OK)

    # e2 is in the other subtable, so it counts w1's backlog and the age of w1's oldest
    # waiting timeout. Both are at least the hold level, and the age at most a few ticks
    # more, since the filling deadlines lie within 7 ticks of each other.
    delays = (0, 100, 12000, 16000, 12250, xm.RANGE_LIMIT - xm.TICK_HOLD)
    for key, delay in zip(spare[free_bank] + spare[free_bank][2:], delays):
        answer = case.single(RDMA, key, xm.OP_ARM, delay, reach=xm.TICK_HOLD)
        assert answer.status == (xm.ST_RANGE if delay > 12250 else xm.ST_OK)

    # w3 counts neither its own subtable nor w1
    case.single(TCP, steady, xm.OP_ARM, xm.RANGE_LIMIT - 1)
    case.quiet(limit=500)
    case.wait(4000 * period)
    case.reg_read(REG_TICK_LOST, 1 << stalled_bank)

    # Stop the ticks so the backlog can drain, then let every timer due in w1 run out.
    # The time stopped when w1 began to hold the ticks, so the ARMs of 0 and 100 ticks in
    # e2 are not due until the ticks start again.
    case.reg_write(REG_CONTROL, 0)
    case.tmo_stall(0)
    for key in spare[free_bank][:2]:
        case.expect_timeout(key, False)
    case.drain(limit=30000, due=False)
    case.wait(24000)
    for key in spare[free_bank][:2]:
        case.expect_timeout(key, False)
    case.drain(limit=100, due=False)
    case.reg_write(REG_TICK_LOST, 0xFF ^ (1 << stalled_bank))
    case.reg_read(REG_TICK_LOST, 1 << stalled_bank)
    case.reg_write(REG_TICK_LOST, 1 << stalled_bank)
    case.reg_read(REG_TICK_LOST, 0)
    case.reg_write(REG_TICK_PERIOD, 7)
    case.reg_write(REG_CONTROL, 1)
    case.wait(200 * 8)
    for key in spare[stalled_bank][:2] + spare[free_bank][:2]:
        case.expect_timeout(key)
    case.drain(limit=4000, due=False)

    # an arm of 16,300 ticks may meet what is left of the backlog, but never runs out early
    case.single(TCP, spare[stalled_bank][2], xm.OP_ARM, 16300, backlog_possible=True)
    case.single(RDMA, spare[stalled_bank][1], xm.OP_ARM, 16382, backlog_possible=True)

    # A deadline in the pointer's own coarse slot but behind the pointer is a whole wheel
    # revolution ahead, so it must not be taken by the fine wheel within the next 256 ticks.
    for bank, key in enumerate(early):
        if bank != stalled_bank:
            case.single(bank % 2, key, xm.OP_ARM, 16382, backlog_possible=True)
    case.wait(300 * 8)
    for bank, key in enumerate(early):
        if bank != stalled_bank:
            case.single(TCP, key, xm.OP_LOOKUP)
    case.drain(limit=2000, due=False)

MAPPED = [REG_ID, REG_CONTROL, REG_TICK_PERIOD, REG_STATUS, REG_TICK_LOST, REG_TICK_COUNT,
          REG_TCP_EVENTS, REG_RDMA_EVENTS, REG_TIMEOUTS, REG_FULL_INSERTS]
UNMAPPED = [0x0001, 0x0002, 0x0003, 0x0005, 0x0018, 0x001C, 0x0030, 0x0034, 0x0040, 0x0104,
            0x1004, 0x4008, 0x8000, 0x8004, 0xFFFC, 0xFFFF]


def check_reset_values(case, status_ready=True):
    case.reg_read(REG_ID, ID_VALUE)
    case.reg_read(REG_CONTROL, 1)
    case.reg_read(REG_TICK_PERIOD, 0x3E7)
    if status_ready:
        case.reg_read(REG_STATUS, 1)
    else:
        case.reg_read(REG_STATUS, 0, READ_EITHER, 1)
    case.reg_read(REG_TICK_LOST, 0)
    for address, source in ((REG_TCP_EVENTS, READ_TCP_EVENTS), (REG_RDMA_EVENTS, READ_RDMA_EVENTS),
                            (REG_TIMEOUTS, READ_TIMEOUTS), (REG_FULL_INSERTS, READ_FULL_INSERTS)):
        case.reg_read(address, 0, source)


@run
def regs(case):
    """Every register: reset values, field widths, read-only and W1C behaviour, unmapped addresses, counters"""
    rng = case.rng
    case.reg_read(REG_TICK_COUNT, 0)
    check_reset_values(case, status_ready=False)
    first_access(case)
    case.quiet()
    case.reg_read(REG_STATUS, 1)

    # field widths
    case.reg_write(REG_CONTROL, 0xFFFFFFFE)
    case.reg_read(REG_CONTROL, 0)
    case.reg_read(REG_TICK_COUNT, 0, READ_FROZEN)
    case.wait(3000)
    case.reg_read(REG_TICK_COUNT, 0, READ_FROZEN)
    case.reg_write(REG_CONTROL, 0xFFFFFFFF)
    case.reg_read(REG_CONTROL, 1)
    case.reg_write(REG_TICK_LOST, 0xFFFFFFFF)
    case.reg_read(REG_TICK_LOST, 0)

    # read-only registers ignore writes
    for address, value in ((REG_ID, 0), (REG_STATUS, 0), (REG_TICK_COUNT, 0x3FFF), (REG_TCP_EVENTS, 0x1234),
                           (REG_RDMA_EVENTS, 0x5678), (REG_TIMEOUTS, 0xFFFFFFFF), (REG_FULL_INSERTS, 7)):
        case.reg_write(address, value)
    case.reg_read(REG_ID, ID_VALUE)
    case.reg_read(REG_STATUS, 1)
    for address, source in ((REG_TCP_EVENTS, READ_TCP_EVENTS), (REG_RDMA_EVENTS, READ_RDMA_EVENTS),
                            (REG_TIMEOUTS, READ_TIMEOUTS), (REG_FULL_INSERTS, READ_FULL_INSERTS)):
        case.reg_read(address, 0, source)

    # unmapped addresses read zero and change nothing
    for address in UNMAPPED:
        case.reg_write(address, 0xFFFFFFFF)
        case.reg_read(address, 0)
    case.reg_read(REG_CONTROL, 1)
    case.reg_read(REG_TICK_PERIOD, 0x3E7)
    case.reg_read(REG_TICK_LOST, 0)

    # a new period applies from the next tick; the calibration checks it
    case.reg_write(REG_TICK_PERIOD, 11)
    key = case.record_in_bank(3)
    case.quiet()
    case.calibrate(key, 13)
    case.reg_read(REG_TICK_COUNT, 0, READ_TICK_COUNT)
    case.late_check(True, 8)

    # counters under traffic, with FULL answers and timeouts
    shared = [case.claim(k) for k in xm.keys_sharing((2, 200), (3, 3), 10, rng.getrandbits(20))]
    for n, key in enumerate(shared):
        case.pair((key, xm.OP_INSERT, n), (case.fresh_key(), xm.OP_LOOKUP, 0))
    timed = [case.record_in_bank(bank) for bank in range(8)]
    for n, key in enumerate(timed):
        case.single(n % 2, key, xm.OP_ARM, 3 + n)
        case.expect_timeout(key)
    case.drain(limit=3000, count=8)
    for address, source in ((REG_TCP_EVENTS, READ_TCP_EVENTS), (REG_RDMA_EVENTS, READ_RDMA_EVENTS),
                            (REG_TIMEOUTS, READ_TIMEOUTS), (REG_FULL_INSERTS, READ_FULL_INSERTS)):
        case.reg_read(address, 0, source)
    case.reg_read(REG_TIMEOUTS, 8)
    case.reg_read(REG_FULL_INSERTS, 2)

    # register traffic beside event traffic; the list managers are busy, so timeouts may leave late
    case.late_check(False)
    keys = clustered_keys(case, 24)
    for _ in range(6):
        random_traffic(case, keys, 20, arm_range=(1, 20))
        address = rng.choice(MAPPED + UNMAPPED)
        case.reg_read(address, 0, READ_ANY)
    case.quiet()
    case.drain(limit=3000)
    for address, source in ((REG_TCP_EVENTS, READ_TCP_EVENTS), (REG_RDMA_EVENTS, READ_RDMA_EVENTS),
                            (REG_TIMEOUTS, READ_TIMEOUTS), (REG_FULL_INSERTS, READ_FULL_INSERTS)):
        case.reg_read(address, 0, source)

    # the period field is 16 bits wide; nothing is timed after this
    case.reg_write(REG_TICK_PERIOD, 0xFFFFFFFF)
    case.reg_read(REG_TICK_PERIOD, 0xFFFF)
    case.reg_write(REG_TICK_PERIOD, 0xABC12345)
    case.reg_read(REG_TICK_PERIOD, 0x2345)
    case.reg_write(REG_TICK_PERIOD, 0x3E7)
    case.reg_read(REG_TICK_PERIOD, 0x3E7)


@run
def resets(case):
    """Each reset alone and both together at minimum length, in mid-traffic, and the first access after each"""
    rng = case.rng
    keys = clustered_keys(case, 32)
    check_reset_values(case, status_ready=False)
    first_access(case)

    for round_number in range(3):
        # core reset alone in mid-traffic, with a stalled response port on the second round
        case.reg_write(REG_TICK_PERIOD, 15)
        case.reg_write(REG_CONTROL, 1)
        before = case.fresh_key()
        case.single(TCP, before, xm.OP_INSERT, 0x55)
        case.quiet()
        if round_number == 1:
            case.rsp_stall(1, 2)
            case.tmo_stall(2)
        case.reset_mid(RESET_CORE, 40 + 17 * round_number)
        random_traffic(case, keys, 200, arm_range=(0, 3))
        case.resume(RESET_CORE)
        case.single(RDMA, before, xm.OP_LOOKUP)
        first_access(case)
        check_reset_values(case)

        # register reset alone, with a write in flight and events running on
        case.reg_write(REG_TICK_PERIOD, 0x100 + round_number)
        before = case.fresh_key()
        case.single(TCP, before, xm.OP_INSERT, 0x66)
        case.reset_mid(RESET_REG, 3 + 4 * round_number, register_write=(REG_TICK_PERIOD, 0x200))
        random_traffic(case, keys, 60, arm_range=(0, 3))
        case.resume(RESET_REG)
        case.single(RDMA, before, xm.OP_LOOKUP)
        case.reg_read(REG_TICK_PERIOD, 0x100 + round_number, READ_EITHER, 0x200)
        case.reg_read(REG_STATUS, 1)
        case.quiet()
        case.drain(limit=3000)

        # both together, in either order
        before = case.fresh_key()
        case.single(TCP, before, xm.OP_INSERT, 0x77)
        case.reg_write(REG_TICK_PERIOD, 0x300)
        case.reset_mid(RESET_CORE | RESET_REG, 25 + 9 * round_number, register_write=(REG_CONTROL, 0))
        random_traffic(case, keys, 200, arm_range=(0, 3))
        case.resume(RESET_CORE | RESET_REG)
        case.single(TCP, before, xm.OP_LOOKUP)
        first_access(case)
        check_reset_values(case)
        for skew in (-7, 7):
            case.reset(RESET_CORE | RESET_REG, skew)
            first_access(case)
            check_reset_values(case)

    # each reset alone at a quiet moment, then the first access
    case.reg_write(REG_TICK_PERIOD, 0x155)
    case.reset(RESET_REG)
    case.reg_read(REG_TICK_PERIOD, 0x155)
    case.reset(RESET_CORE)
    first_access(case)
    check_reset_values(case)


@run
def mixed(case):
    """Random events on keys that share buckets, with stalls, idle gaps and short timers"""
    case.reg_write(REG_TICK_PERIOD, 7)
    first_access(case)
    keys = clustered_keys(case, 48)
    case.rsp_stall(1, 1, 25)
    case.rsp_stall(2, 1, 40)
    case.tmo_stall(1, 30)
    case.gaps(15)
    random_traffic(case, keys, 2500, arm_range=(0, 40))
    case.quiet()
    case.tmo_stall(0)
    case.drain(limit=4000)


@run
def l1(case):
    """Minimum-length resets in every cycle of a register read and of a register write"""
    for mode in (2, 3, 4, 5, 6, 7):
        case.sweep(mode, 0x1C3 + mode)
    first_access(case)
    check_reset_values(case)


# reorder buffer: pairs whose two answers come apart

# bucket loads (west, east) before the insert, and whether its key is already present
APART_LOADS = [(0, 0, False), (1, 0, False), (0, 1, False), (2, 2, False), (3, 2, False), (2, 3, False),
               (3, 3, False), (4, 1, False), (1, 4, False), (4, 4, False), (0, 0, True), (1, 0, True),
               (3, 2, True), (2, 3, True)]
APART_OPS = [xm.OP_LOOKUP, xm.OP_UPDATE, xm.OP_ARM, xm.OP_ARM, xm.OP_DISARM, 0xA, xm.OP_INSERT]
BUSY_ROW = 0


def fresh_bucket(case, taken, side, row):
    while True:
        place = (row, case.rng.randrange(256))
        if (side, place) not in taken:
            taken.add((side, place))
            return place


def shared_key(case, west, east):
    """A new key on the given west and east (row, bucket)."""
    while True:
        key = xm.keys_sharing(west, east, 1, case.rng.getrandbits(20))[0]
        if key not in case.used:
            assert xm.place(key, 0)[:2] == west and xm.place(key, 1)[:2] == east
            return case.claim(key)


def prepared_key(case, sinks, west, east, loads):
    """Fills the west bucket with keys whose east bucket is full and the east bucket with
    keys whose west bucket is full, then returns a new key on both buckets, inserted
    first when it is to be present."""
    full_west, full_east = sinks
    west_load, east_load, present = loads
    for _ in range(west_load):
        key = shared_key(case, west, full_east)
        assert case.single(TCP, key, xm.OP_INSERT, case.rng.getrandbits(29)).status == xm.ST_OK
        assert case.model.records[key].side == 0
    for _ in range(east_load):
        key = shared_key(case, full_west, east)
        assert case.single(RDMA, key, xm.OP_INSERT, case.rng.getrandbits(29)).status == xm.ST_OK
        assert case.model.records[key].side == 1
    key = shared_key(case, west, east)
    if present:
        case.single(TCP, key, xm.OP_INSERT, case.rng.getrandbits(29))
    return key


def apart_buckets(case, taken, busy_side, other_row):
    """A fresh bucket pair whose bank on busy_side is on the busy row."""
    if busy_side == 0:
        return fresh_bucket(case, taken, 0, BUSY_ROW), fresh_bucket(case, taken, 1, other_row)
    return fresh_bucket(case, taken, 0, other_row), fresh_bucket(case, taken, 1, BUSY_ROW)


def companion(case, busy_side):
    """An absent key whose bank on busy_side is on the busy row and whose other bank is not."""
    other_row = 1 + case.rng.randrange(3)
    if busy_side == 0:
        return key_on_rows(case, BUSY_ROW, other_row)
    return key_on_rows(case, other_row, BUSY_ROW)


def apart_stream(case, lanes, backlog=6):
    """Lookups from both ports fill the queues of banks w0 and e0, then one event a port
    goes out in every cycle. lanes[port][n] is the event of cycle n, or None for a lookup
    that keeps the busy bank of the other side fed. Event n of a port has its bank on the
    busy row on side n % 2 for TCP and (n + 1) % 2 for RDMA, so one of its two answers
    comes late and each busy bank gets one op a cycle."""
    for _ in range(backlog):
        case.pair((key_on_rows(case, BUSY_ROW, BUSY_ROW), xm.OP_LOOKUP, 0),
                  (key_on_rows(case, BUSY_ROW, BUSY_ROW), xm.OP_LOOKUP, 0), exact=True)
    for n in range(max(len(lanes[TCP]), len(lanes[RDMA]))):
        items = []
        for port in (TCP, RDMA):
            item = lanes[port][n] if n < len(lanes[port]) else None
            if item is None:
                item = (companion(case, (n + port) % 2), xm.OP_LOOKUP, 0)
            items.append(item)
        case.pair(*items, exact=True)


def fill_probes(case, sinks, west, east):
    """Inserts that can only go to one of the two buckets until each answers FULL, so any
    key that went to the wrong side shows as a FULL answer in the wrong place."""
    full_west, full_east = sinks
    for make in (lambda: shared_key(case, west, full_east), lambda: shared_key(case, full_west, east)):
        for _ in range(6):
            if case.single(case.rng.randrange(2), make(), xm.OP_INSERT, case.rng.getrandbits(29)).status == xm.ST_FULL:
                break
        else:
            raise AssertionError("bucket never full")


def apart_batch(case, taken, sinks, ports, count=28):
    """Inserts on prepared bucket loads whose answers come apart, then other opcodes, a
    delete and a second insert of the same keys in the same cycles, and probes of every
    bucket."""
    rng = case.rng
    keys = {port: [] for port in ports}
    buckets = {port: [] for port in ports}
    for n in range(count):
        for port in ports:
            west, east = apart_buckets(case, taken, (n + port) % 2, 1 + (n + port) % 3)
            loads = APART_LOADS[(n // 2 + 5 * port) % len(APART_LOADS)]
            keys[port].append(prepared_key(case, sinks, west, east, loads))
            buckets[port].append((west, east))
    case.quiet()

    def lanes(choose):
        return [[choose(port, n, key) for n, key in enumerate(keys[port])] if port in ports else []
                for port in (TCP, RDMA)]

    def argument(opcode):
        if opcode == xm.OP_INSERT:
            return rng.getrandbits(29)
        if opcode == xm.OP_UPDATE:
            return update_arg(rng)
        if opcode == xm.OP_ARM:
            return rng.choice([16383, BIG_DELAY])
        return rng.getrandbits(60)

    apart_stream(case, lanes(lambda port, n, key: (key, xm.OP_INSERT, rng.getrandbits(29))))
    case.quiet()
    for round_number in range(2):
        def other_opcode(port, n, key):
            opcode = APART_OPS[(n // 2 + 3 * port + round_number) % len(APART_OPS)]
            return key, opcode, argument(opcode)
        apart_stream(case, lanes(other_opcode))
        case.quiet()
    for opcode in (xm.OP_DELETE, xm.OP_INSERT, xm.OP_LOOKUP):
        apart_stream(case, lanes(lambda port, n, key: (key, opcode, argument(opcode))))
        case.quiet()
    for port in ports:
        for west, east in buckets[port]:
            fill_probes(case, sinks, west, east)
    case.quiet()


def owed_case(case, taken, sinks, stall_port, fill, present):
    """An insert whose answers come apart while its own response port is held low, with
    events on its buckets from the other port that must be answered meanwhile."""
    rng = case.rng
    other = 1 - stall_port
    full_west, full_east = sinks
    west, east = apart_buckets(case, taken, 0, 1 + rng.randrange(3))
    key = prepared_key(case, sinks, west, east, (1, 0, True) if present else (1, 1, False))
    case.quiet()
    case.rsp_stall(1 << stall_port, 2)
    for _ in range(fill):
        case.single(stall_port, case.fresh_key(), xm.OP_LOOKUP)
    for _ in range(3):
        case.pair((key_on_rows(case, BUSY_ROW, BUSY_ROW), xm.OP_LOOKUP, 0),
                  (key_on_rows(case, BUSY_ROW, BUSY_ROW), xm.OP_LOOKUP, 0), exact=True)
    case.single(stall_port, key, xm.OP_INSERT, rng.getrandbits(29), exact=True)
    case.single(other, key, xm.OP_LOOKUP, exact=True)
    case.single(other, shared_key(case, west, east), xm.OP_INSERT, rng.getrandbits(29), exact=True)
    case.single(other, shared_key(case, west, full_east), xm.OP_INSERT, rng.getrandbits(29))
    case.single(other, key, xm.OP_UPDATE, update_arg(rng))
    case.single(other, shared_key(case, full_west, east), xm.OP_INSERT, rng.getrandbits(29))
    case.single(other, key, xm.OP_LOOKUP)
    case.port_quiet(other)
    case.rsp_stall(1 << stall_port, 0)
    case.quiet()


def reset_while_owed(case, taken, delay, stalled):
    """A core reset in mid-stream while pairs made in the reorder buffer still owe their
    messages, then the same keys and buckets again."""
    rng = case.rng
    keys = [[], []]
    for n in range(6):
        for port in (TCP, RDMA):
            west, east = apart_buckets(case, taken, (n + port) % 2, 1 + (n + port) % 3)
            keys[port].append(shared_key(case, west, east))

    def inserts():
        return [[(key, xm.OP_INSERT, rng.getrandbits(29)) for key in keys[port]] for port in (TCP, RDMA)]

    if stalled:
        case.rsp_stall(1, 2)
    case.reset_mid(RESET_CORE, delay)
    apart_stream(case, inserts(), backlog=3)
    for _ in range(4):
        case.single(RDMA, case.fresh_key(), xm.OP_LOOKUP)
    case.resume(RESET_CORE)
    first_access(case)
    apart_stream(case, inserts(), backlog=3)
    for port in (TCP, RDMA):
        for key in keys[port]:
            case.single(1 - port, key, xm.OP_LOOKUP)
    case.quiet()


@run
def reorder(case):
    """Reorder buffer: pairs made in the entries, owed messages under a stalled port, resets while owed"""
    rng = case.rng
    taken = set()
    first_access(case)
    case.quiet()

    # one full bucket a side, the sinks that steer a key to its other bucket
    full_west = fresh_bucket(case, taken, 0, 3)
    full_east = fresh_bucket(case, taken, 1, 3)
    for n, key in enumerate(xm.keys_sharing(full_west, full_east, 8, rng.getrandbits(20))):
        case.single(n % 2, case.claim(key), xm.OP_INSERT, rng.getrandbits(29))
    sinks = (full_west, full_east)
    case.quiet()

    # one port late, then both, the last with random stalls on both response ports
    apart_batch(case, taken, sinks, (TCP,))
    apart_batch(case, taken, sinks, (RDMA,))
    case.rsp_stall(3, 1, 50)
    apart_batch(case, taken, sinks, (TCP, RDMA))
    case.rsp_stall(3, 0)

    # commits and releases owed while the insert's own port is held low
    for stall_port in (TCP, RDMA):
        for fill in (0, 6, 14):
            for present in (False, True):
                owed_case(case, taken, sinks, stall_port, fill, present)

    # core resets at every second cycle of a stream of split pairs
    for round_number in range(14):
        reset_while_owed(case, taken, 4 + 2 * round_number, round_number % 2 == 1)

    # single events on entries whose flags are left from their last use
    present = case.fresh_key()
    case.single(RDMA, present, xm.OP_INSERT, rng.getrandbits(29))
    case.quiet()
    for n in range(40):
        case.single(n % 2, present if n % 4 < 2 else case.fresh_key(), xm.OP_LOOKUP, exact=True)
        case.idle(14)
    case.quiet()


# timeout lateness under a stream of timer jobs to one bank

# the bound of the interface specification, section Timers
BOUND_BASE = 280
BOUND_STEP = 48
BOUND_SPACING = 84
BOUND_WINDOW = 24
# n counted from the last core reset, never below the specification's n
BOUND_SINCE_RESET = 0

# timer jobs of a west bank in the sustained workload
LOAD_SPACING = 34
# jobs faster than the list manager takes its longest ones (34 cycles)
FLOOD_SPACING = 12

# Re-arms aim at fine tick 128 of a coarse slot far ahead when the stream starts at
# fine tick 200, so the list they share keeps one tail however the time moves.
LIST_DELAY = 7863


class TimerStream:
    """Timer jobs to one bank, exactly spacing cycles apart, with a lookup or an update
    of another record of the bank every load_every cycles between them (none when zero).
    The default job re-arms the chain record next to the list's tail, which has both
    neighbours, at the head of the same list. Every chain record is alone on way 0 of
    its bucket, so each neighbour takes its own SRAM pass."""

    def __init__(self, case, bank, spacing, load_every=0):
        self.case = case
        self.spacing = spacing
        self.load_every = load_every
        buckets = case.rng.sample(range(256), 12)
        self.chain = [case.record_in_bank(bank, bucket=bucket) for bucket in buckets]
        self.others = [case.record_in_bank(bank) for _ in range(16)] if load_every else []
        self.turn = 0
        self.jobs = 0
        self.cycles = 0
        self.period = 1
        case.quiet()
        for key in self.chain:
            case.single(TCP, key, xm.OP_ARM, LIST_DELAY)
        case.quiet()

    def start(self, period):
        """At fine tick 200: the first re-arm makes the chain's first record the tail."""
        self.period = period
        self.cycles = 0
        self.job(self.chain[0])

    def ticks(self, jobs):
        return jobs * self.spacing // self.period

    def job(self, key=None, opcode=xm.OP_ARM, delay=None):
        case = self.case
        if key is None:
            key = self.chain[1 + self.turn % (len(self.chain) - 1)]
            self.turn += 1
        if delay is None:
            delay = LIST_DELAY - self.cycles // self.period
        case.single(self.jobs % 2, key, opcode, delay, exact=True)
        self.jobs += 1

        gap = self.spacing - 1
        while self.load_every and gap >= self.load_every:
            case.idle(self.load_every - 1)
            opcode = case.rng.choice([xm.OP_LOOKUP, xm.OP_UPDATE])
            case.single(self.jobs % 2, case.rng.choice(self.others), opcode, update_arg(case.rng), exact=True)
            gap -= self.load_every
        if gap:
            case.idle(gap)
        self.cycles += self.spacing


def lateness_run(case, spacing, load_every, rounds):
    """Groups of one to four records due at one tick, armed as jobs of the stream, with
    re-arms and a disarm of the chain between groups. The first group is due just after
    a fine-wheel wrap, so the cascade moves it first."""
    bank = 1
    period = 16
    case.reg_write(REG_TICK_PERIOD, period - 1)
    probe = case.record_in_bank(6)
    case.quiet()
    case.calibrate(probe, period + 1)
    stream = TimerStream(case, bank, spacing, load_every)
    groups = [[case.record_in_bank(bank) for _ in range(4 if number == 0 else 1 + number % 4)]
              for number in range(rounds)]
    case.quiet()

    case.late_bound(True, BOUND_BASE, BOUND_STEP, BOUND_WINDOW)
    case.align(200, 2)
    stream.start(period)
    for number, group in enumerate(groups):
        lead = 60 if number == 0 else 20
        for n, key in enumerate(group):
            stream.job(key, xm.OP_ARM, max(1, lead - stream.ticks(n)))
            case.expect_timeout(key)
        for n in range(12):
            if n == 5:
                stream.job(stream.chain[1 + (stream.turn + 3) % (len(stream.chain) - 1)], xm.OP_DISARM, 0)
            else:
                stream.job()
    case.drain(limit=20000, count=sum(len(group) for group in groups))
    case.late_bound(False)


@run
def tmobound(case):
    """Timeout lateness with one timer job to a bank every 84 cycles, alone and under load"""
    lateness_run(case, BOUND_SPACING, 0, 8)
    lateness_run(case, BOUND_SPACING, 2, 8)


@run
def tmoload(case):
    """Timeout lateness with timer jobs to a bank at the sustained workload's rate"""
    lateness_run(case, LOAD_SPACING, 3, 6)


@run
def tmowindow(case):
    """Arms due about 256 ticks after the pointer while the walk of the slot at the pointer waits on tmo_ready"""
    rng = case.rng
    period = 8
    case.reg_write(REG_TICK_PERIOD, period - 1)
    bank = 3
    probe = case.record_in_bank(6)
    case.quiet()
    case.calibrate(probe, period + 1)
    due = [case.record_in_bank(bank) for _ in range(6)]
    arms = [case.record_in_bank(bank) for _ in range(90)]
    case.quiet()

    # Six records due in one slot fill the expiry queue, so that the walk of the slot
    # at the pointer waits while the backlog grows by a tick every tick. An arm with
    # delay d at backlog b is due b + d + 1 ticks after the pointer, 256 for
    # d = 255 - b, which must not put it in the slot that waits.
    case.align(ANY_TICK, 1)
    for n, key in enumerate(due):
        case.single(n % 2, key, xm.OP_ARM, 2, exact=True)
        case.expect_timeout(key)
    case.tmo_stall(3, 300 * period)
    case.idle(3 * period - len(due))
    for n, key in enumerate(arms):
        delay = 255 - 3 * n + rng.randrange(-2, 3)
        if delay < 0:
            break
        case.single(n % 2, key, xm.OP_ARM, delay, exact=True)
        case.expect_timeout(key)
        case.idle(3 * period - 1)
    case.drain(limit=20000)


@run
def tmoflood(case):
    """Timeout lateness with a timer job to a bank every 12 cycles, faster than its list manager takes them"""
    lateness_run(case, FLOOD_SPACING, 3, 6)


# lookups that keep the list manager from a due record

STARVE_BANK = 1
STARVE_BUCKET = 77
STARVE_PAIRS = 1500


def starve_stream(case, bucket, shift, start=20):
    """Lookup pairs that all land in west bank STARVE_BANK, so that it issues one op a
    cycle, with every fourth op on the given bucket and the others on buckets that do
    not repeat within eight ops. From op number start the issue slots move by shift
    cycles, since an op on the bucket of the op two before it waits one slot and an op
    on the bucket of the op just before it waits two."""
    side, row = divmod(STARVE_BANK, 4)
    fillers = [number for number in range(256) if number != bucket]
    buckets = []
    for position in range(2 * STARVE_PAIRS):
        if position % 4 == 0:
            buckets.append(bucket)
        else:
            buckets.append(fillers[(position - position // 4 - 1) % len(fillers)])
    if shift & 1:
        buckets[start + 3] = buckets[start + 1]
    if shift & 2:
        buckets[start + 7] = buckets[start + 6]

    for number in range(STARVE_PAIRS):
        items = []
        for target in buckets[2 * number:2 * number + 2]:
            key = xm.key_at(side, row, target, case.rng.getrandbits(22))
            while key in case.model.records:
                key = xm.key_at(side, row, target, case.rng.getrandbits(22))
            items.append((key, xm.OP_LOOKUP, 0))
        case.pair(items[0], items[1], exact=True)


@run
def tmostarve(case):
    """Lookups at one op a cycle to bank w1, every fourth on the bucket of a due record, in each of four issue alignments"""
    period = 16
    case.reg_write(REG_TICK_PERIOD, period - 1)
    probe = case.record_in_bank(6)
    case.quiet()
    case.calibrate(probe, period + 1)
    record = case.record_in_bank(STARVE_BANK, bucket=STARVE_BUCKET)
    case.quiet()

    # The ARM is due four ticks after it, while the stream is running. The manager's
    # reserved slot is every fourth cycle, so the four shifts put the ops on the record's
    # bucket in each phase of it.
    for shift in range(4):
        case.late_bound(True, BOUND_BASE, BOUND_STEP, BOUND_WINDOW)
        case.align(20, 2)
        case.single(TCP, record, xm.OP_ARM, 3, exact=True)
        case.expect_timeout(record)
        starve_stream(case, STARVE_BUCKET, shift)
        case.drain(limit=40000, count=1)
        case.late_bound(False)


# timer ops behind a full job queue

HOLD_ROUNDS = 6
HOLD_DISARM_OFFSETS = (-12, -4, 0, 4, 10, 20)


@run
def tmohold(case):
    """Arms due at the next pointer and disarms of due records, queued behind a full job queue of re-arms"""
    bank = 1
    period = 64
    case.reg_write(REG_TICK_PERIOD, period - 1)
    probe = case.record_in_bank(6)
    case.quiet()
    case.calibrate(probe, period + 1)
    stream = TimerStream(case, bank, 1)
    due = case.record_in_bank(bank)
    other = case.record_in_bank(bank)
    case.quiet()

    # an ARM of delay 0 fourth in the job queue when its tick arrives
    case.align(90, 2)
    stream.start(period)
    case.single(TCP, other, xm.OP_ARM, 9, exact=True)
    case.expect_timeout(other)
    case.quiet()
    case.late_bound(True, BOUND_BASE, BOUND_STEP, BOUND_WINDOW)
    case.align(100, -14)
    for _ in range(4):
        stream.job()
    case.single(TCP, due, xm.OP_ARM, 0, exact=True)
    case.expect_timeout(due)
    for _ in range(3):
        stream.job()
    case.drain(limit=20000, count=2)
    case.late_bound(False)

    # storm at ticks of 16 cycles
    period = 16
    case.reg_write(REG_TICK_PERIOD, period - 1)
    case.calibrate(probe, period + 1)
    groups = [[case.record_in_bank(bank) for _ in range(3)] for _ in range(HOLD_ROUNDS)]
    storms = [[case.record_in_bank(bank) for _ in range(3)] for _ in range(HOLD_ROUNDS)]
    case.quiet()

    # Each round arms three records due six ticks later, so the last one armed is the
    # head of their slot, then queues six re-arms, which keep the job queue full past
    # that tick. The head is disarmed around its tick, and three ARMs of delay 0 follow
    # just before the next ticks, each behind one more re-arm. Whether the disarmed head
    # still times out depends on when its expiry began, so the run expects neither.
    case.late_bound(True, BOUND_BASE, BOUND_STEP, BOUND_WINDOW)
    for number, (group, storm) in enumerate(zip(groups, storms)):
        first = 16 + 40 * number
        case.quiet()
        case.align(first, 1)
        for n, key in enumerate(group):
            case.single(n % 2, key, xm.OP_ARM, 5, exact=True)
        for key in group[:-1]:
            case.expect_timeout(key)
        for _ in range(6):
            stream.job()

        case.align(first + 6, HOLD_DISARM_OFFSETS[number])
        case.single(number % 2, group[-1], xm.OP_DISARM, exact=True)
        for n, key in enumerate(storm):
            case.align(first + 8 + n, -2 - (number + n) % 3)
            stream.job()
            case.single((number + n) % 2, key, xm.OP_ARM, 0, exact=True)
            case.expect_timeout(key)
    case.drain(limit=20000)
    case.late_bound(False)


# a long cascade under a stream of short ARMs

CASCADE_BANK = 1
CASCADE_RECORDS = 104
CASCADE_SPACING = 24
SHORT_DELAY = 10000
SHORT_FILL = 20
SHORT_ALONE = 60
SHORT_CASCADE = 80


def short_arms(case, keys):
    """ARMs of records not armed yet, back to back, into a coarse slot far ahead."""
    for n, key in enumerate(keys):
        case.single(n % 2, key, xm.OP_ARM, SHORT_DELAY, exact=True)


@run
def tmocascade(case):
    """A cascade of 104 records in one bank under a stream of short ARMs to that bank, with the ARM rate during the cascade"""
    period = 16
    case.reg_write(REG_TICK_PERIOD, period - 1)
    probe = case.record_in_bank(6)
    case.quiet()
    case.calibrate(probe, period + 1)
    cascade = [case.record_in_bank(CASCADE_BANK) for _ in range(CASCADE_RECORDS)]
    alone = [case.record_in_bank(CASCADE_BANK) for _ in range(SHORT_FILL + SHORT_ALONE)]
    during = [case.record_in_bank(CASCADE_BANK) for _ in range(SHORT_FILL + SHORT_CASCADE)]
    case.quiet()

    # Deadlines in ticks 2 to 22 of the revolution after the next, so every record goes
    # to the coarse wheel whatever the rule for a deadline 256 ticks ahead, and the
    # testbench counts the whole cascade in n. The ARMs are spaced past the manager's
    # time for each, so the tick they see is known here.
    case.late_bound(True, BOUND_BASE, BOUND_STEP, BOUND_WINDOW)
    case.align(20, 2)
    cycles = 0
    for n, key in enumerate(cascade):
        tick = 20 + cycles // period
        case.single(n % 2, key, xm.OP_ARM, 512 + 2 + n % 21 - tick - 1, exact=True)
        case.expect_timeout(key)
        case.idle(CASCADE_SPACING - 1)
        cycles += CASCADE_SPACING

    # Short ARMs while the wheel owes only steps. Measure kind 3 has no FIGURE name, so
    # the testbench prints only its throughput line for each window.
    case.align(80, -SHORT_FILL)
    short_arms(case, alone[:SHORT_FILL])
    case.measure(3, True)
    short_arms(case, alone[SHORT_FILL:])
    case.measure(3, False)
    case.quiet()

    # The first ARMs fill the op and job queues at one a cycle, so the measurement
    # starts at the wrap. The stream is short enough to end before the cascade does.
    case.align(0, -SHORT_FILL)
    short_arms(case, during[:SHORT_FILL])
    case.measure(3, True)
    short_arms(case, during[SHORT_FILL:])
    case.measure(3, False)
    case.quiet()
    case.drain(limit=20000, count=CASCADE_RECORDS)
    case.late_bound(False)


# an expiry that gives way to a DISARM queued before the deadline

CLAIM_DELAY = 5
CLAIM_LEAD = 20
CLAIM_FIRST = 100
CLAIM_GAP = 24
CLAIM_PLACES = 4


@run
def tmoclaim(case):
    """DISARMs answered before their record falls due, whose jobs wait behind one to four re-arms when the walk reaches the record, in every bank"""
    period = 16
    case.reg_write(REG_TICK_PERIOD, period - 1)
    probe = case.record_in_bank(6)
    case.quiet()
    case.calibrate(probe, period + 1)

    # Each record is alone in its slot and so the head the walk takes. Its DISARM comes
    # CLAIM_LEAD cycles before the tick that brings the deadline, behind one to four
    # re-arms. The re-arms give the wheel credit, so the walk reaches the record while
    # the DISARM still waits, in entry 0 to 2 of the job queue, and must give way.
    for bank in range(8):
        stream = TimerStream(case, bank, 1)
        records = [case.record_in_bank(bank) for _ in range(CLAIM_PLACES)]
        case.quiet()
        case.align(CLAIM_FIRST - 10, 2)
        stream.start(period)
        for place, record in enumerate(records):
            tick = CLAIM_FIRST + place * CLAIM_GAP
            case.quiet()
            case.align(tick, 1)
            case.single((bank + place) % 2, record, xm.OP_ARM, CLAIM_DELAY, exact=True)
            case.expect_timeout(record, False)
            case.align(tick + CLAIM_DELAY + 1, -CLAIM_LEAD)
            for _ in range(place + 1):
                stream.job()
            case.single(1 - (bank + place) % 2, record, xm.OP_DISARM, exact=True)
        case.quiet()
        case.drain(limit=2000)
        for record in records:
            case.single(TCP, record, xm.OP_LOOKUP)
            case.single(RDMA, record, xm.OP_DELETE)


# the jobs' share of the list manager during a cascade, bank by bank

SHARE_RECORDS = 150
SHARE_ARMS = 12
SHARE_START = 10
SHARE_LIMIT = 800


@run
def tmoshare(case):
    """Twelve ARMs to a bank at the fine wrap that cascades 150 of its records, answered while the cascade runs, in each bank in turn"""
    period = 16
    case.reg_write(REG_TICK_PERIOD, period - 1)
    probe = case.record_in_bank(6)
    case.quiet()
    case.calibrate(probe, period + 1)
    cascade = [[case.record_in_bank(bank) for _ in range(SHARE_RECORDS)] for bank in range(8)]
    arms = [[case.record_in_bank(bank) for _ in range(SHARE_ARMS)] for bank in range(8)]
    case.quiet()

    # Bank b's records are due 40 ticks into the revolution b + 2 after this one, at
    # least 256 ticks ahead, so they all wait in the coarse slot of that wrap. The tick
    # at each ARM is estimated from one cycle per event, which is never late, so a
    # deadline can only move later, and stays in its revolution.
    case.align(SHARE_START, 2)
    sent = 0
    for n in range(SHARE_RECORDS):
        for bank in range(8):
            tick = SHARE_START + sent // period
            deadline = 256 * (bank + 2) + 40
            case.single((bank + n) % 2, cascade[bank][n], xm.OP_ARM, deadline - tick - 1, exact=True)
            case.expect_timeout(cascade[bank][n])
            sent += 1
    case.quiet()
    case.align(0, 0)

    # Twelve ARMs to the bank just after its wrap, within its credits and the reorder
    # buffers, so all are accepted at once. Four fill the job queue and the rest wait in
    # the op queue, so the last is answered once eight jobs have started. With at least
    # half of the manager for the jobs, less one overrun of 23 cycles, and jobs of 44
    # cycles at most, that takes 2 x 7 x 44 + 23 = 639 cycles from the first job, and
    # SHARE_LIMIT adds the events' pipeline. A manager that ran the 150 moves first
    # would hold the ARMs for over 2,000 cycles.
    for bank in range(8):
        case.align(100, 0)
        case.align(0, 4)
        for n, key in enumerate(arms[bank]):
            case.single(n % 2, key, xm.OP_ARM, 100, exact=True)
            case.expect_timeout(key)
        case.quiet(limit=SHARE_LIMIT)
    case.drain(limit=40000, count=8 * (SHARE_RECORDS + SHARE_ARMS))


# ARMs due at the next pointer in each place of the job queue

QUEUE_SPAN = 2048
QUEUE_FIRST = 1024 + 40
QUEUE_PLACES = 4
QUEUE_LEAD = 14
QUEUE_GAP = 24


@run
def tmoqueue(case):
    """ARMs of delay 0 waiting in each place of the job queue when their tick comes, at pointers with bit 10 set, in every bank"""
    period = 16
    case.reg_write(REG_TICK_PERIOD, period - 1)
    probe = case.record_in_bank(6)
    case.quiet()
    case.calibrate(probe, period + 1)
    streams = [TimerStream(case, bank, 1) for bank in range(8)]
    keys = [[case.record_in_bank(bank) for _ in range(QUEUE_PLACES)] for bank in range(8)]
    case.quiet()

    # An ARM of delay 0 applied just before a tick is due at the pointer that the tick
    # owes, so the step must wait until the ARM is linked. One to four re-arms go
    # first, and the first of them runs through the tick, so the ARM waits in job
    # entry 0 to 3 when the step is owed. The ticks lie in the upper half of a span of
    # 2,048, where bit 10 of the pointer is set.
    case.late_bound(True, BOUND_BASE, BOUND_STEP, BOUND_WINDOW)
    tick = QUEUE_FIRST
    for bank in range(8):
        stream = streams[bank]
        case.align(tick - 8, 2, QUEUE_SPAN)
        stream.start(period)
        for place, key in enumerate(keys[bank]):
            case.quiet()
            case.align(tick, -QUEUE_LEAD, QUEUE_SPAN)
            for _ in range(place + 1):
                stream.job()
            case.single((bank + place) % 2, key, xm.OP_ARM, 0, exact=True)
            case.expect_timeout(key)
            tick += QUEUE_GAP
    case.drain(limit=20000)
    case.late_bound(False)


# timeouts under a stream of unlinks

UNLINK_POOL = 96
UNLINK_DUE = 9
UNLINK_DELAY = 8
UNLINK_FAR = 7000


@run
def tmounlink(case):
    """Timeout lateness under back-to-back DISARMs of listed records, faster than the list manager takes them, in every bank"""
    period = 16
    case.reg_write(REG_TICK_PERIOD, period - 1)
    probe = case.record_in_bank(6)
    case.quiet()
    case.calibrate(probe, period + 1)

    # The pool is armed far ahead into the coarse wheel, each record alone on way 0 of
    # its bucket, so every DISARM is an unlink whose neighbours take passes of their
    # own. The odd records go first, while both their neighbours are still listed, then
    # the even ones. The job queue stays full for the whole stream, and nine records
    # fall due nine ticks into it, so only the wheel's turns bring their timeouts out
    # within the bound. The group is this large because the bound grows by 48 cycles
    # a record, while a manager that undercharges the unlinks spends about 100 cycles
    # of jobs on each expiry after the first.
    case.late_bound(True, BOUND_BASE, BOUND_STEP, BOUND_WINDOW)
    for bank in range(8):
        loads = collections.Counter(record.bucket for record in case.model.records.values() if record.bank == bank)
        buckets = case.rng.sample([number for number in range(256) if loads[number] <= 1], UNLINK_POOL)
        pool = [case.record_in_bank(bank, bucket=bucket) for bucket in buckets]
        due = [case.record_in_bank(bank) for _ in range(UNLINK_DUE)]
        case.quiet()
        for key in pool:
            case.single(TCP, key, xm.OP_ARM, UNLINK_FAR)
            case.expect_timeout(key, False)
        case.quiet()
        case.align(ANY_TICK, 1)
        for n, key in enumerate(due):
            case.single(n % 2, key, xm.OP_ARM, UNLINK_DELAY, exact=True)
            case.expect_timeout(key)
        for n, key in enumerate(pool[1::2] + pool[0::2]):
            case.single(n % 2, key, xm.OP_DISARM, exact=True)
        case.drain(limit=20000)
    case.late_bound(False)


# a DISARM of a record armed far ahead, queued while the walk expires its bucket neighbour

FAR_ARM_TICK = 79
FAR_DELAY = 16000
FAR_GAP = 10


@run
def tmofar(case):
    """DISARMs applied 10 ticks after an ARM 16,000 ticks ahead, queued while the walk expires a record of the same bucket, in every bank"""
    period = 16
    case.reg_write(REG_TICK_PERIOD, period - 1)
    probe = case.record_in_bank(6)
    case.quiet()
    case.calibrate(probe, period + 1)

    # The near record takes way 0 of an empty bucket and the far record way 1, so an
    # expiry that touches the wrong way of its bucket hits the far record. The far
    # record's DISARM is queued as in tmoclaim, behind four re-arms, and the walk takes
    # the near record first. The far deadline then lies 15,991 ticks after the DISARM,
    # which a window on the bank time modulo 16,384 reads as reached.
    for bank in range(8):
        stream = TimerStream(case, bank, 1)
        used = {record.bucket for record in case.model.records.values() if record.bank == bank}
        bucket = case.rng.choice([number for number in range(256) if number not in used])
        near = case.record_in_bank(bank, bucket=bucket)
        far = case.record_in_bank(bank, bucket=bucket)
        assert (case.model.records[near].way, case.model.records[far].way) == (0, 1)
        case.quiet()
        case.align(FAR_ARM_TICK - 10, 2)
        stream.start(period)
        case.quiet()
        case.align(FAR_ARM_TICK, 1)
        case.single(bank % 2, far, xm.OP_ARM, FAR_DELAY, exact=True)
        case.single(1 - bank % 2, near, xm.OP_ARM, FAR_GAP, exact=True)
        case.expect_timeout(near)
        case.expect_timeout(far, False)
        case.align(FAR_ARM_TICK + FAR_GAP + 1, -CLAIM_LEAD)
        for _ in range(4):
            stream.job()
        case.single(1 - bank % 2, far, xm.OP_DISARM, exact=True)
        case.quiet()
        case.drain(limit=2000, count=1)


# a cascade that keeps the wheel busy long before the first deadline

LONG_BANK = 2
LONG_RECORDS = 120
LONG_FIRST = 40
LONG_SLOTS = 40


@run
def tmolong(case):
    """A cascade of 120 records in one bank due 40 to 79 ticks after their wrap, so the wheel owes work for more than 24 ticks before every deadline"""
    period = 16
    case.reg_write(REG_TICK_PERIOD, period - 1)
    probe = case.record_in_bank(6)
    case.quiet()
    case.calibrate(probe, period + 1)
    records = [case.record_in_bank(LONG_BANK) for _ in range(LONG_RECORDS)]
    case.quiet()

    # Deadlines three per slot from fine tick LONG_FIRST of the revolution after the
    # next, so every record goes to the coarse wheel. The 120 moves and the backlog
    # they leave keep the wheel busy from the wrap past every deadline, and the
    # testbench counts n from the core reset, which holds the whole cascade.
    case.late_bound(True, BOUND_BASE, BOUND_STEP, BOUND_SINCE_RESET)
    case.align(20, 2)
    cycles = 0
    for n, key in enumerate(records):
        tick = 20 + cycles // period
        case.single(n % 2, key, xm.OP_ARM, 512 + LONG_FIRST + n % LONG_SLOTS - tick - 1, exact=True)
        case.expect_timeout(key)
        case.idle(CASCADE_SPACING - 1)
        cycles += CASCADE_SPACING
    case.drain(limit=40000, count=LONG_RECORDS)
    case.late_bound(False)


# two steps in successive cycles with an arm due at the second pointer

GUARD_ROUNDS = 8


@run
def tmoguard(case):
    """ARMs of delay 0 queued behind re-arms while the wheel catches up after a walk, so that the list manager's stepped guard holds a step, in every bank"""
    period = 16
    case.reg_write(REG_TICK_PERIOD, period - 1)
    probe = case.record_in_bank(6)
    case.quiet()
    case.calibrate(probe, period + 1)

    # Each round makes three records due at one tick and queues six re-arms, which
    # give the wheel credit and a backlog of a few ticks. An ARM of delay 0 just
    # before one of the next ticks can then be due at the pointer after next when the
    # wheel steps out of the walk, and the offsets move the ARMs through the cycles of
    # a step.
    case.late_bound(True, BOUND_BASE, BOUND_STEP, BOUND_WINDOW)
    for bank in range(8):
        stream = TimerStream(case, bank, 1)
        groups = [[case.record_in_bank(bank) for _ in range(3)] for _ in range(GUARD_ROUNDS)]
        storms = [[case.record_in_bank(bank) for _ in range(3)] for _ in range(GUARD_ROUNDS)]
        case.quiet()
        case.align(10, 2)
        stream.start(period)
        for number, (group, storm) in enumerate(zip(groups, storms)):
            first = 30 + 28 * number
            case.quiet()
            case.align(first, 1)
            for n, key in enumerate(group):
                case.single(n % 2, key, xm.OP_ARM, 5, exact=True)
                case.expect_timeout(key)
            for _ in range(6):
                stream.job()
            for n, key in enumerate(storm):
                case.align(first + 8 + n, -1 - (number + 3 * n) % 8)
                stream.job()
                case.single((number + n) % 2, key, xm.OP_ARM, 0, exact=True)
                case.expect_timeout(key)
        case.drain(limit=20000)
    case.late_bound(False)
    case.guard_reach(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("runs", nargs="*", help="runs to write (default: all)")
    parser.add_argument("--out", default=str(Path(__file__).resolve().parents[1] / "tests" / "cases"))
    arguments = parser.parse_args()
    names = arguments.runs or list(RUNS)
    for name in names:
        function = RUNS[name]
        case = Case(name, zlib.crc32(name.encode()), (function.__doc__ or name).strip().splitlines()[0])
        function(case)
        case.end()
        path = case.write(arguments.out)
        print("%s: %d steps, %d TCP and %d RDMA events" % (path, len(case.steps), *case.events))


if __name__ == "__main__":
    main()
