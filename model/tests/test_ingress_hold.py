# ===========================================================================
# test_ingress_hold.py
# INGRESS of release 1.5: hold, drain status and resets
# ===========================================================================

from pathlib import Path

import pytest

import bench_table
from registers import (ADDR_CONTROL, ADDR_INGRESS, ADDR_TERMINAL, DONE, INGRESS_EMPTY, INGRESS_HOLD,
                       NOT_DECODED, RELEASE_1_5, STATUS_ADDRESS)
from ring import KIND_READ, RingFrame
from scenario import configured, ready_from, spaced
from timing import CLEAR_CYCLES, FIRST_ACCEPT
from valance_sched_model import Descriptor, StimulusError

BENCH = Path(__file__).resolve().parents[2] / "tb"
WRITE = 1200


def held(terminals=(), **options):
    return configured(terminals, release=RELEASE_1_5, **options)


def released(terminals=(), **options):
    sched = held(terminals, **options)
    assert sched.write(ADDR_INGRESS, 0) == (DONE, 0)
    return sched


# ---------------------------------------------------------------------------
# Register
# ---------------------------------------------------------------------------
def test_not_decoded_before_release_1_5():
    sched = configured()
    assert sched.read(ADDR_INGRESS) == (NOT_DECODED, 0)
    assert sched.write(ADDR_INGRESS, 0) == (NOT_DECODED, 0)


def test_reset_value():
    assert held().read(ADDR_INGRESS) == (DONE, INGRESS_EMPTY | INGRESS_HOLD)


def test_read_back_and_response():
    sched = held()
    assert sched.write(ADDR_INGRESS, 0xFFFF_FFFE) == (DONE, 0xFFFF_FFFE)
    assert sched.read(ADDR_INGRESS) == (DONE, INGRESS_EMPTY)
    assert sched.write(ADDR_INGRESS, 0x5A5A_0001) == (DONE, 0x5A5A_0001)
    assert sched.read(ADDR_INGRESS) == (DONE, INGRESS_EMPTY | INGRESS_HOLD)


def test_write_of_empty_is_ignored():
    sched = released({1: (0, 0)}, framer_ready=ready_from(1300))
    sched.run(spaced([(0x01, 10, 1)]), until=1100)
    assert sched.write(ADDR_INGRESS, INGRESS_EMPTY) == (DONE, INGRESS_EMPTY)
    assert sched.read(ADDR_INGRESS) == (DONE, 0)

    sched.run()
    assert sched.write(ADDR_INGRESS, 0) == (DONE, 0)
    assert sched.read(ADDR_INGRESS) == (DONE, INGRESS_EMPTY)


@pytest.mark.parametrize("hold", [0, INGRESS_HOLD])
def test_control_writes_leave_the_hold(hold):
    sched = held()
    sched.write(ADDR_INGRESS, hold)
    for data in (0x1, 0xFFFF_FFFE, 0xFFFF_FFFF, 0x0):
        assert sched.write(ADDR_CONTROL, data) == (DONE, data)
        assert sched.read(ADDR_INGRESS) == (DONE, INGRESS_EMPTY | hold)


# ---------------------------------------------------------------------------
# Acceptance
# ---------------------------------------------------------------------------
# A write at cycle c takes effect at the edge W that begins it, and a
# descriptor at cycle c is accepted at the edge that ends it, W + 1
@pytest.mark.parametrize("offset, accepted", [(-1, True), (0, True), (1, False), (2, False)])
def test_set_stops_acceptance_from_the_second_edge(offset, accepted):
    sched = released({1: (0, 0)})
    stimulus = [(WRITE + offset, Descriptor(0x01, 10, 1))]
    writes = [(WRITE, ADDR_INGRESS, INGRESS_HOLD)]
    if not accepted:
        with pytest.raises(StimulusError):
            sched.run(stimulus, writes=writes)
        return
    sched.run(stimulus, writes=writes)
    assert [pick.handle for pick in sched.picks] == [0x01]
    assert len(sched.beats()) == 2


@pytest.mark.parametrize("offset, accepted", [(-1, False), (0, False), (1, True), (2, True)])
def test_clear_lets_the_first_descriptor_in_at_the_second_edge(offset, accepted):
    sched = held({1: (0, 0)})
    stimulus = [(WRITE + offset, Descriptor(0x01, 10, 1))]
    writes = [(WRITE, ADDR_INGRESS, 0)]
    if not accepted:
        with pytest.raises(StimulusError):
            sched.run(stimulus, writes=writes)
        return
    sched.run(stimulus, writes=writes)
    assert sched.registers.status["ACCEPTED"] == 1


def test_hold_and_restart_keep_the_spacing():
    sched = held({1: (0, 0)})
    stimulus = spaced([(index, 10, 1) for index in range(4)], start=WRITE + 1)
    sched.run(stimulus, writes=[(WRITE, ADDR_INGRESS, 0), (WRITE + 5, ADDR_INGRESS, INGRESS_HOLD)], until=WRITE + 7)
    assert sched.registers.status["ACCEPTED"] == 3
    with pytest.raises(StimulusError):
        sched.run()


# ---------------------------------------------------------------------------
# Drain
# ---------------------------------------------------------------------------
def test_queued_work_drains_under_the_hold():
    sched = released({1: (15, 0)}, framer_ready=ready_from(1400))
    items = [(index, 1769, 1) for index in range(1, 6)]
    sched.run(spaced(items), writes=[(FIRST_ACCEPT + 12, ADDR_INGRESS, INGRESS_HOLD)], until=1300)
    assert sched.read(ADDR_INGRESS) == (DONE, INGRESS_HOLD)

    sched.run()
    assert [pick.handle for pick in sched.picks] == [index for index, _, _ in items]
    assert len(sched.beats()) == 2 * len(items)
    assert sched.read(ADDR_INGRESS) == (DONE, INGRESS_EMPTY | INGRESS_HOLD)


def test_empty_falls_at_acceptance_and_rises_after_the_last_beat():
    sched = released({1: (0, 0)})
    sched.run(spaced([(0x01, 10, 1), (0x02, 10, 1)]), until=FIRST_ACCEPT + 1)
    empty = []
    while not sched.idle():
        sched.step()
        empty.append(sched.empty())
    last_transfer = sched.frames.sent[-1][0]
    assert sched.cycle == last_transfer + 1
    assert empty == [False] * (len(empty) - 1) + [True]


# ---------------------------------------------------------------------------
# Resets
# ---------------------------------------------------------------------------
def test_core_reset_sets_the_hold():
    sched = released({1: (0, 0)})
    sched.run(spaced([(0x01, 10, 1)]))
    sched.core_reset()
    sched.run(until=CLEAR_CYCLES)
    assert sched.read(ADDR_INGRESS) == (DONE, INGRESS_EMPTY | INGRESS_HOLD)
    assert sched.read(ADDR_TERMINAL + 1) == (DONE, 0)
    assert sched.read(STATUS_ADDRESS["ACCEPTED"]) == (DONE, 0)
    with pytest.raises(StimulusError):
        sched.run([(FIRST_ACCEPT, Descriptor(0x02, 10, 1))])


@pytest.mark.parametrize("hold", [0, INGRESS_HOLD])
def test_ring_reset_leaves_the_hold(hold):
    sched = held()
    sched.write(ADDR_INGRESS, hold)
    sched.ring_reset()
    response = sched.ring(RingFrame(KIND_READ, 0, ADDR_INGRESS))
    assert (response.status, response.data) == (DONE, INGRESS_EMPTY | hold)


# ---------------------------------------------------------------------------
# Testbench table
# ---------------------------------------------------------------------------
# The bring-up clears HOLD long before the first case, so the bench of the
# ingress hold can read the frozen bench's table
@pytest.mark.parametrize("classes", sorted(bench_table.TABLES))
def test_table_of_release_1_5_is_the_frozen_table(classes):
    assert bench_table.table(classes, RELEASE_1_5) == (BENCH / bench_table.TABLES[classes]).read_text()
