# ===========================================================================
# test_frames.py
# Frame closes of every reason
# ===========================================================================

from frames import REASON_FULL, REASON_LATENCY, REASON_PADDED, parse_beats
from registers import ADDR_BOUND, ADDR_PAYLOAD
from scenario import configured, output_fillers, ready_from, spaced, summary
from valance_sched_model import Descriptor


def test_full_single_packet():
    sched = configured({1: (15, 0)})
    sched.run(spaced([(0x01, 1769, 1)]))

    frame, = sched.frames.closed
    assert summary(frame) == (15, REASON_FULL, 1, 1769)
    assert frame.pick_time == 1035
    assert sched.registers.status["CLOSED_FULL"] == 1


def test_full_two_packets():
    sched = configured({1: (0, 0)})
    sched.run(spaced([(0x01, 200, 1), (0x02, 174, 1)]))

    frame, = sched.frames.closed
    assert summary(frame) == (0, REASON_FULL, 2, 374)
    assert frame.handles == [0x01, 0x02]


def test_padded_then_latency():
    sched = configured({1: (0, 0)})
    sched.run(spaced([(0x01, 200, 1), (0x02, 200, 1)]))

    first, second = sched.frames.closed
    assert summary(first) == (0, REASON_PADDED, 1, 200)
    assert summary(second) == (0, REASON_LATENCY, 1, 200)
    assert second.pick_time == 1040
    assert second.close_cycle == 1040 + 7813


def test_latency_bound_written():
    sched = configured({1: (0, 0)}, writes=[(ADDR_BOUND, 100)])
    sched.run(spaced([(0x01, 10, 1)]))

    frame, = sched.frames.closed
    assert summary(frame) == (0, REASON_LATENCY, 1, 10)
    assert frame.close_cycle == 1035 + 100


def test_bound_lowered_under_an_open_frame():
    sched = configured({1: (0, 0)})
    sched.run(spaced([(0x01, 10, 1)]), writes=[(1100, ADDR_BOUND, 10)])

    frame, = sched.frames.closed
    assert frame.reason == REASON_LATENCY
    assert frame.close_cycle == 1100


def test_bound_zero_gives_one_packet_per_frame():
    sched = configured({1: (0, 0)}, writes=[(ADDR_BOUND, 0)])
    sched.run(spaced([(0x01, 10, 1), (0x02, 10, 1), (0x03, 10, 1), (0x04, 10, 1)]))

    assert [summary(frame) for frame in sched.frames.closed] == [(0, REASON_LATENCY, 1, 10)] * 4
    assert [frame.pick_time for frame in sched.frames.closed] == [1035, 1040, 1045, 1050]
    assert [frame.handles for frame in sched.frames.closed] == [[0x01], [0x02], [0x03], [0x04]]


def test_two_closes_from_one_pick():
    # One entry holds a full frame behind a stalled output, 100 bytes are
    # open, and a 374-byte pick closes the open frame padded and its own
    # frame full
    sched = configured({1: (0, 0), 2: (15, 0)}, framer_ready=ready_from(2000))
    fillers = output_fillers(2, 1769)
    sched.run(fillers + spaced([(0x01, 374, 1), (0x02, 100, 1), (0x03, 374, 1), (0x04, 50, 1)], start=1100))

    closed = [frame for frame in sched.frames.closed if frame.modcod == 0]
    full, padded, waited, last = closed
    assert summary(full) == (0, REASON_FULL, 1, 374)
    assert summary(padded) == (0, REASON_PADDED, 1, 100)
    assert summary(waited) == (0, REASON_FULL, 1, 374)
    assert summary(last) == (0, REASON_LATENCY, 1, 50)
    assert [frame.handles[0] for frame in closed] == [0x01, 0x02, 0x03, 0x04]
    frames = [frame for frame in parse_beats(sched.beats()) if frame["modcod"] == 0]
    assert [frame["handles"] for frame in frames] == [[0x01], [0x02], [0x03], [0x04]]

    # The pick in flight holds the last entry until the cycle after its
    # append, so the third pick waits two cycles
    picks = [pick for pick in sched.picks if pick.modcod == 0]
    assert [pick.time for pick in picks[:3]] == [1110, 1115, 1122]

    # The waiting full close takes the entry that the first take gives back,
    # before that header leaves
    first_header = next(cycle for cycle, beat in sched.frames.sent if beat == full.beats()[0])
    assert full.take_cycle == 2001
    assert waited.close_cycle == full.take_cycle + 1
    assert first_header > waited.close_cycle
    assert picks[3].time > waited.close_cycle

    status = sched.registers.status
    assert (status["CLOSED_FULL"], status["CLOSED_PADDED"], status["CLOSED_LATENCY"]) == (5, 1, 1)


def test_reduced_payload_closes_padded_at_next_pick():
    sched = configured({1: (0, 0)})
    sched.run([(1025, Descriptor(0x01, 300, 1)), (1100, Descriptor(0x02, 10, 1))],
              writes=[(1050, ADDR_PAYLOAD, 200)])

    first, second = sched.frames.closed
    assert summary(first) == (0, REASON_PADDED, 1, 300)
    assert first.close_cycle >= sched.picks[1].time
    assert summary(second) == (0, REASON_LATENCY, 1, 10)


def test_drop_at_append():
    sched = configured({1: (0, 0)})
    sched.run([(1025, Descriptor(0x01, 300, 1))], writes=[(1033, ADDR_PAYLOAD, 200)])

    status = sched.registers.status
    assert (status["PICKS"], status["DROP_APPEND"], status["DROP_LENGTH"]) == (1, 1, 0)
    assert sched.frames.closed == []
    assert sched.beats() == []


def test_expiry_is_kept_past_a_cycle_count_wrap():
    # Both entries wait behind an output stalled for over 2^16 cycles, and
    # the bound is raised long after the third frame expired
    sched = configured({1: (0, 0), 2: (15, 0)}, framer_ready=ready_from(70000), writes=[(ADDR_BOUND, 100)])
    fillers = output_fillers(2, 1769)
    sched.run(fillers + spaced([(0x01, 374, 1), (0x02, 300, 1), (0x03, 300, 1)], start=1100),
              writes=[(60000, ADDR_BOUND, 65535)])

    full, padded, late = [frame for frame in sched.frames.closed if frame.modcod == 0]
    assert summary(full) == (0, REASON_FULL, 1, 374)
    assert summary(padded) == (0, REASON_PADDED, 1, 300)
    assert summary(late) == (0, REASON_LATENCY, 1, 300)
    assert late.close_cycle - late.pick_time > 1 << 16
    assert (late.close_cycle - late.pick_time) % (1 << 16) < 65535
