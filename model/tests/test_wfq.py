# ===========================================================================
# test_wfq.py
# Weighted fair queuing order, virtual time and scrubber
# ===========================================================================

import pytest

from registers import ADDR_WEIGHT
from scenario import HOLDING_FRAMES, configured, ready_from, spaced
from tags import earlier
from valance_sched_model import Descriptor

# ---------------------------------------------------------------------------
# Held MODCOD 15
# ---------------------------------------------------------------------------
# Five full frames from terminal 3 (MODCOD 15, class 2, cost 4,063 x 4) hold
# MODCOD 15 off until the framer is ready from cycle 1200, and the test
# packets queue up behind V = 81,260.
BLOCKER = 3
RELEASE = 1200
HELD_V  = HOLDING_FRAMES * 16252


def blockers():
    return spaced([(0xB001 + index, 1769, BLOCKER) for index in range(HOLDING_FRAMES)])


def test_isolated_pick_time_and_backlog_spacing():
    sched = configured({1: (0, 0)})
    sched.run(spaced([(0x01, 10, 1), (0x02, 10, 1), (0x03, 10, 1)], start=1500))

    assert [pick.time for pick in sched.picks] == [1510, 1515, 1520]
    assert sched.registers.status["MAX_PICK"] == 5
    assert sched.registers.status["MAX_ENQUEUE"] == 7


def test_weights_one_and_two():
    sched = configured({BLOCKER: (15, 2), 1: (15, 0), 2: (15, 1)}, framer_ready=ready_from(RELEASE))
    packets = spaced([(0xA1, 40, 1), (0xB1, 40, 2), (0xA2, 40, 1), (0xB2, 40, 2),
                      (0xA3, 40, 1), (0xB3, 40, 2), (0xA4, 40, 1), (0xB4, 40, 2)], start=1100)
    sched.run(blockers() + packets)

    test_picks = sched.picks[HOLDING_FRAMES:]
    assert [pick.handle for pick in test_picks] == [0xA1, 0xA2, 0xB1, 0xA3, 0xA4, 0xB2, 0xB3, 0xB4]
    assert [pick.tag - HELD_V for pick in test_picks] == [91, 182, 182, 273, 364, 364, 546, 728]
    times = [pick.time for pick in test_picks]
    assert all(later - earlier_time == 5 for earlier_time, later in zip(times, times[1:]))

    frame = sched.frames.closed[-1]
    assert frame.handles == [pick.handle for pick in test_picks]


def test_equal_tags_go_to_the_lower_queue():
    sched = configured({BLOCKER: (15, 2), 1: (15, 0), 2: (15, 1)}, framer_ready=ready_from(RELEASE),
                       writes=[(ADDR_WEIGHT + 8 * 15 + 1, 1)])
    sched.run(blockers() + spaced([(0xB1, 40, 2), (0xA1, 40, 1)], start=1100))

    equal = sched.picks[HOLDING_FRAMES:]
    assert [(pick.handle, pick.tag) for pick in equal] == [(0xA1, HELD_V + 91), (0xB1, HELD_V + 91)]


def test_late_arrival_starts_from_v():
    sched = configured({BLOCKER: (15, 2), 1: (15, 0), 2: (15, 1)}, framer_ready=ready_from(RELEASE))
    backlog = spaced([(0xA1 + index, 40, 1) for index in range(6)], start=1100)
    sched.run(blockers() + backlog, until=RELEASE)
    while len(sched.picks) < HOLDING_FRAMES + 1 and sched.cycle < RELEASE + 100:
        sched.step()
    assert len(sched.picks) == HOLDING_FRAMES + 1

    # Accepted so that it commits between the picks of A3 and A4
    first = sched.picks[HOLDING_FRAMES].time
    sched.run([(first + 4, Descriptor(0xB1, 40, 2))])

    picked = [pick.handle for pick in sched.picks[HOLDING_FRAMES:]]
    assert picked == [0xA1, 0xA2, 0xA3, 0xA4, 0xA5, 0xB1, 0xA6]
    assert sched.picks[-2].tag == HELD_V + 273 + 182


@pytest.mark.parametrize("accept, pick_time", [(1027, 1040), (1028, 1040), (1029, 1040),
                                                (1030, 1040), (1031, 1041)])
def test_enqueue_while_only_packet_is_picked(accept, pick_time):
    sched = configured({1: (0, 0)})
    sched.run([(1025, Descriptor(0x01, 100, 1)), (accept, Descriptor(0x02, 50, 1))])

    assert [(pick.handle, pick.tag) for pick in sched.picks] == [(0x01, 2165), (0x02, 2165 + 1082)]
    assert sched.picks[1].time == pick_time
    assert sched.frames.closed[0].handles == [0x01, 0x02]


def test_stale_head_leaves_v_alone():
    # Queue 0 is next scrubbed in cycle 1040, after both picks have started
    sched = configured({1: (0, 0)})
    sched.run(spaced([(0x01, 10, 1), (0x02, 10, 1)]), until=1033)
    sched.virtual_time = 50000
    sched.head_tag[0] = 40000
    sched.run()

    assert [pick.tag for pick in sched.picks] == [40000, 40000 + 216]
    assert sched.virtual_time == 50000


def test_scrubber_raises_stale_head():
    # MODCOD 0 is held by full frames (cost 8,099 x 4) while MODCOD 15 moves
    # V on by three packets of cost 91 x 200
    sched = configured({3: (0, 2), 4: (0, 0), 1: (15, 0)}, framer_ready=ready_from(RELEASE),
                       writes=[(ADDR_WEIGHT + 8 * 15, 200)])
    held = spaced([(0xB001 + index, 374, 3) for index in range(HOLDING_FRAMES)])
    stale = [(1100, Descriptor(0x5, 10, 4))]
    movers = spaced([(0xC1, 40, 1), (0xC2, 40, 1), (0xC3, 40, 1)], start=1110)
    sched.run(held + stale + movers, until=1136)

    held_v = HOLDING_FRAMES * 32396
    moved_v = held_v + 3 * 18200
    assert sched.head_tag[0] == held_v + 216
    assert sched.virtual_time == moved_v
    assert earlier(sched.head_tag[0], sched.virtual_time)

    sched.run(until=1137)
    assert sched.head_tag[0] == moved_v

    sched.run()
    assert sched.picks[-1].handle == 0x5
    assert sched.picks[-1].tag == moved_v
    assert sched.virtual_time == moved_v
