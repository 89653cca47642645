# Unit tests of the reference model
import random
import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "model"))

import xcm_model as xm  # noqa: E402


def fresh(timed=False):
    model = xm.XcmModel()
    model.timed = timed
    return model


def keys_in_bucket(side, row, bucket, count, first_quotient=1):
    return [xm.key_at(side, row, bucket, first_quotient + n) for n in range(count)]


# hashes

@pytest.mark.parametrize("key, west, east", [(0x12345678, 0x421912CE, 0xA3656193)])
def test_hash_examples(key, west, east):
    assert xm.hash0(key) == west
    assert xm.hash1(key) == east


def test_hash_inverse():
    rng = random.Random(1)
    for key in [0, 1, xm.MASK32, 0x80000000] + [rng.getrandbits(32) for _ in range(2000)]:
        assert xm.unhash0(xm.hash0(key)) == key
        assert xm.unhash1(xm.hash1(key)) == key
        assert xm.hash0(xm.unhash0(key)) == key
        assert xm.hash1(xm.unhash1(key)) == key


def test_key_at_lands_where_asked():
    for side in (0, 1):
        for row in range(4):
            key = xm.key_at(side, row, 0xA5, 0x12345)
            assert xm.place(key, side) == (row, 0xA5, 0x12345)


def test_hash_spreads_banks():
    rng = random.Random(2)
    counts = [0] * 8
    for _ in range(8000):
        key = rng.getrandbits(32)
        counts[xm.place(key, 0)[0]] += 1
        counts[4 + xm.place(key, 1)[0]] += 1
    assert min(counts) > 1800


# insertion

def test_insert_tie_goes_west_lowest_way():
    model = fresh()
    key = 0x12345678
    answer = model.apply(key, xm.OP_INSERT, 0x1ABCDEF)
    assert answer.status == xm.ST_OK
    assert (answer.armed, answer.deadline, answer.context) == (0, 0, 0x1ABCDEF)
    record = model.records[key]
    assert (record.side, record.way) == (0, 0)
    assert record.bank == xm.place(key, 0)[0]


def test_insert_takes_less_loaded_side():
    model = fresh()
    west_row, west_bucket, _ = xm.place(0x12345678, 0)
    for key in keys_in_bucket(0, west_row, west_bucket, 1, 7):
        model.apply(key, xm.OP_INSERT, 1)
    model.apply(0x12345678, xm.OP_INSERT, 2)
    assert model.records[0x12345678].side == 1


def test_insert_alternates_and_reuses_lowest_way():
    model = fresh()
    keys = xm.keys_sharing((2, 9), (1, 200), 6)
    for key in keys:
        model.apply(key, xm.OP_INSERT, 0)
    placed = [(model.records[k].side, model.records[k].way) for k in keys]
    assert placed == [(0, 0), (1, 0), (0, 1), (1, 1), (0, 2), (1, 2)]
    model.apply(keys[2], xm.OP_DELETE)
    model.apply(keys[1], xm.OP_DELETE)
    # west holds 2 and east 2 after the deletes, so the tie goes west into way 1
    other = xm.keys_sharing((2, 9), (1, 200), 1, 1 << 20)[0]
    assert model.apply(other, xm.OP_INSERT, 0).status == xm.ST_OK
    assert (model.records[other].side, model.records[other].way) == (0, 1)


def test_full_when_both_buckets_full():
    model = fresh()
    keys = xm.keys_sharing((3, 77), (0, 5), 9)
    for n, key in enumerate(keys[:8]):
        assert model.apply(key, xm.OP_INSERT, n).status == xm.ST_OK
    target = keys[8]
    assert model.loads(target) == (4, 4)
    answer = model.apply(target, xm.OP_INSERT, 5)
    assert answer.status == xm.ST_FULL
    assert answer.slice == 0
    assert model.full_inserts == 1
    assert target not in model.records


def test_insert_existing_answers_exists():
    model = fresh()
    model.apply(7, xm.OP_INSERT, 0x55)
    answer = model.apply(7, xm.OP_INSERT, 0x66)
    assert answer.status == xm.ST_EXISTS
    assert answer.context == 0x55


# opcodes

def test_every_opcode_on_a_miss():
    model = fresh()
    for opcode in (xm.OP_LOOKUP, xm.OP_UPDATE, xm.OP_DELETE, xm.OP_ARM, xm.OP_DISARM):
        answer = model.apply(99, opcode, 0x3FF)
        assert answer.status == xm.ST_NOT_FOUND
        assert answer.slice == 0
    assert not model.records


def test_every_opcode_on_a_hit():
    model = fresh(timed=True)
    model.time = [40] * 8
    model.pointer = [40] * 8
    model.apply(5, xm.OP_INSERT, 0x0F0F0F0)
    assert model.apply(5, xm.OP_LOOKUP).context == 0x0F0F0F0
    answer = model.apply(5, xm.OP_UPDATE, xm.update_argument(0x00000FF, 0x1234567))
    assert answer.status == xm.ST_OK
    assert answer.context == 0x0F0F067
    answer = model.apply(5, xm.OP_ARM, 100)
    assert (answer.status, answer.armed, answer.deadline) == (xm.ST_OK, 1, 141)
    answer = model.apply(5, xm.OP_DISARM)
    assert (answer.status, answer.armed, answer.deadline) == (xm.ST_OK, 0, 141)
    answer = model.apply(5, xm.OP_DISARM)
    assert (answer.status, answer.armed, answer.deadline) == (xm.ST_OK, 0, 141)
    model.apply(5, xm.OP_ARM, 3)
    answer = model.apply(5, xm.OP_DELETE)
    assert (answer.status, answer.armed, answer.deadline, answer.context) == (xm.ST_OK, 1, 44, 0x0F0F067)
    assert model.apply(5, xm.OP_LOOKUP).status == xm.ST_NOT_FOUND


@pytest.mark.parametrize("opcode", range(6, 16))
def test_illegal_opcodes(opcode):
    model = fresh()
    model.apply(5, xm.OP_INSERT, 1)
    for key in (5, 6):
        answer = model.apply(key, opcode, 0xFFFFFFFFFFFFFFF)
        assert answer.status == xm.ST_ILLEGAL
        assert answer.slice == 0
    assert model.records[5].context == 1


def test_response_and_event_layout():
    answer = xm.Response(xm.ST_EXISTS, 0xDEADBEEF, 1, 0x2ABC, 0x1555AAAA)
    data = answer.data
    assert data >> 76 == xm.ST_EXISTS
    assert (data >> 44) & xm.MASK32 == 0xDEADBEEF
    assert (data >> 43) & 1 == 1
    assert (data >> 29) & 0x3FFF == 0x2ABC
    assert data & 0x1FFFFFFF == 0x1555AAAA
    event = xm.make_event(0xCAFEF00D, xm.OP_ARM, 0x123)
    assert event >> 64 == 0xCAFEF00D
    assert (event >> 60) & 0xF == xm.OP_ARM
    assert xm.Timeout(0xCAFEF00D, 0x3FFF).data == 0xCAFEF00D3FFF


# timers

def test_arm_deadline_and_expiry():
    model = fresh(timed=True)
    model.apply(1, xm.OP_INSERT, 0)
    model.apply(1, xm.OP_ARM, 0)
    assert model.records[1].deadline == 1
    assert model.tick() == [xm.Timeout(1, 1)]
    assert model.records[1].armed == 0
    model.apply(1, xm.OP_ARM, 5)
    assert model.tick(5) == []
    assert model.tick() == [xm.Timeout(1, 7)]


def test_deadline_wraps():
    model = fresh(timed=True)
    model.time = [16380] * 8
    model.pointer = [16380] * 8
    model.apply(1, xm.OP_INSERT, 0)
    assert model.apply(1, xm.OP_ARM, 10).deadline == 7
    assert model.tick(10) == []
    assert model.tick(1) == [xm.Timeout(1, 7)]


def test_disarm_and_delete_cancel():
    model = fresh(timed=True)
    for key in (1, 2, 3):
        model.apply(key, xm.OP_INSERT, 0)
        model.apply(key, xm.OP_ARM, 2)
    model.apply(1, xm.OP_DISARM)
    model.apply(2, xm.OP_DELETE)
    assert model.tick(3) == [xm.Timeout(3, 3)]


def test_rearm_restarts():
    model = fresh(timed=True)
    model.apply(1, xm.OP_INSERT, 0)
    model.apply(1, xm.OP_ARM, 1)
    model.tick()
    model.apply(1, xm.OP_ARM, 4)
    assert model.tick(4) == []
    assert model.tick() == [xm.Timeout(1, 6)]


def test_range_limit():
    model = fresh(timed=True)
    model.apply(1, xm.OP_INSERT, 9)
    assert model.apply(1, xm.OP_ARM, 16382).status == xm.ST_OK
    answer = model.apply(1, xm.OP_ARM, 16383)
    assert answer.status == xm.ST_RANGE
    assert answer.deadline == 16383
    # a backlog of b refuses d above 16382 - b
    bank = model.records[1].bank
    model.apply(1, xm.OP_DISARM)
    model.expiry_stalled[bank] = True
    model.tick(100)
    assert model.apply(1, xm.OP_ARM, 16283).status == xm.ST_RANGE
    assert model.apply(1, xm.OP_ARM, 16282).status == xm.ST_OK


def test_untimed_arm_leaves_deadline_open():
    model = fresh()
    model.apply(1, xm.OP_INSERT, 0)
    answer = model.apply(1, xm.OP_ARM, 16382)
    assert (answer.status, answer.armed, answer.deadline_known) == (xm.ST_OK, 1, False)
    assert model.apply(1, xm.OP_ARM, 16383).status == xm.ST_RANGE


def test_backlog_holds_the_ticks_of_every_bank():
    model = fresh(timed=True)
    key = xm.key_at(0, 1, 3, 3)
    other = xm.key_at(0, 2, 7, 5)
    for name in (key, other):
        model.apply(name, xm.OP_INSERT, 0)
        model.apply(name, xm.OP_ARM, 10)
    bank = model.records[key].bank
    assert model.records[other].bank != bank
    model.expiry_stalled[bank] = True
    assert model.tick(5) == []
    assert model.tick(5000) == [xm.Timeout(other, 11)]
    assert model.backlog(bank) == xm.TICK_HOLD
    assert model.time == [xm.TICK_HOLD] * 8
    assert model.tick_lost == 1 << bank
    model.expiry_stalled[bank] = False
    # the dropped ticks make the timer late, never early
    assert model.step_pointers() == [xm.Timeout(key, 11)]


def test_waiting_timeout_counts_in_the_other_subtable():
    # K ties into w2 and times out at 3; M takes K's old bucket, so K goes to e0
    key, sharer = 0x6D6A5C45, 0x0227673C
    model = fresh(timed=True)
    model.port_stalled = True
    model.apply(key, xm.OP_INSERT, 0)
    assert model.records[key].bank == xm.bank_index(0, 2)
    model.apply(key, xm.OP_ARM, 2)
    assert model.tick(5) == []
    assert model.age(xm.bank_index(0, 2)) == 2
    model.apply(key, xm.OP_DELETE)
    model.apply(sharer, xm.OP_INSERT, 0)
    model.apply(key, xm.OP_INSERT, 0)
    assert model.records[key].bank == xm.bank_index(1, 0)
    refused = model.apply(key, xm.OP_ARM, 16381)
    assert (refused.status, refused.armed, refused.deadline) == (xm.ST_RANGE, 0, 0)
    accepted = model.apply(key, xm.OP_ARM, 16380)
    assert (accepted.status, accepted.deadline) == (xm.ST_OK, 2)
    # a bank of the same subtable does not count
    steady = xm.key_at(0, 3, 9, 1)
    model.apply(steady, xm.OP_INSERT, 0)
    assert model.apply(steady, xm.OP_ARM, 16381).status == xm.ST_OK
    assert model.transfer() == [xm.Timeout(key, 3)]
    assert model.apply(key, xm.OP_ARM, 16382).status == xm.ST_OK


def test_other_backlog_counts():
    model = fresh(timed=True)
    stalled = xm.key_at(0, 1, 3, 3)
    east = xm.key_at(1, 2, 7, 5)
    west = xm.key_at(0, 2, 7, 5)
    # a key in east's west bucket sends east to the east side
    filler = xm.key_at(0, *xm.place(east, 0)[:2], 1)
    for name in (stalled, filler, east, west):
        model.apply(name, xm.OP_INSERT, 0)
    assert model.records[east].bank == xm.bank_index(1, 2)
    model.expiry_stalled[model.records[stalled].bank] = True
    model.tick(100)
    assert model.apply(east, xm.OP_ARM, 16283).status == xm.ST_RANGE
    assert model.apply(east, xm.OP_ARM, 16282).status == xm.ST_OK
    assert model.apply(west, xm.OP_ARM, 16382).status == xm.ST_OK


def test_untimed_reach():
    model = fresh()
    model.apply(1, xm.OP_INSERT, 0)
    assert model.apply(1, xm.OP_ARM, 12293, reach=xm.TICK_HOLD).status == xm.ST_RANGE
    assert model.apply(1, xm.OP_ARM, 12292, reach=xm.TICK_HOLD).status == xm.ST_OK
