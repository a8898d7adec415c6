# ===========================================================================
# test_output.py
# Framer beat layout and frame order
# ===========================================================================

from frames import (REASON_FULL, REASON_LATENCY, Frame, decode_beat, handle_beat, header_beat,
                    parse_beats)
from registers import ADDR_BOUND
from scenario import configured, ready_from, spaced


def test_header_layout():
    assert header_beat(0, 0, 1, 1, 0) == 0x8000_8010_0000
    assert header_beat(2, 0, 3, 300, 1035) == 0xC001_92C0_040B
    assert header_beat(3, 15, 512, 2047, 0xFFFF) == 0xFF00_7FF0_FFFF
    assert header_beat(0, 0, 1, 1, 0x1_0004) == header_beat(0, 0, 1, 1, 4)


def test_handle_layout():
    assert handle_beat(0x1111, 0x2222) == 0x0000_2222_1111
    assert handle_beat(0xFFFF) == 0x0000_0000_FFFF


def test_frame_beats():
    frame = Frame(0, 1035, [0x11, 0x12, 0x13], [100, 100, 100], REASON_LATENCY)
    assert frame.beats() == [0xC001_92C0_040B, 0x0012_0011, 0x0000_0013]

    for count in range(1, 10):
        frame = Frame(5, 0, list(range(count)), [1] * count, REASON_FULL)
        assert len(frame.beats()) == 1 + (count + 1) // 2


def test_beat_stream_from_a_run():
    sched = configured({1: (0, 0)})
    sched.run(spaced([(0x11, 100, 1), (0x12, 100, 1), (0x13, 100, 1)]))

    beats = sched.beats()
    assert beats == [0xC001_92C0_040B, 0x0012_0011, 0x0000_0013]
    assert [beat >> 47 for beat in beats] == [1, 0, 0]
    assert all(decode_beat(beat)["zero"] == 0 for beat in beats)

    frame, = parse_beats(beats)
    assert (frame["modcod"], frame["reason"], frame["count"], frame["length"]) == (0, 2, 3, 300)
    assert frame["pick_time"] == 1035
    assert frame["handles"] == [0x11, 0x12, 0x13]


def test_frames_leave_in_close_order():
    sched = configured({1: (0, 0), 2: (15, 0)}, framer_ready=ready_from(1100), writes=[(ADDR_BOUND, 20)])
    sched.run(spaced([(0x01, 10, 1), (0x02, 1769, 2)]))

    frames = parse_beats(sched.beats())
    assert [(frame["modcod"], frame["reason"], frame["pick_time"]) for frame in frames] == [
        (15, REASON_FULL, 1040),
        (0, REASON_LATENCY, 1035),
    ]


def test_pick_time_wraps_with_the_cycle_count():
    sched = configured({1: (0, 0)}, writes=[(ADDR_BOUND, 0)])
    sched.run(until=65500)
    sched.run(spaced([(0x01, 10, 1)], start=65530))

    frame, = parse_beats(sched.beats())
    assert frame["pick_time"] == 4
