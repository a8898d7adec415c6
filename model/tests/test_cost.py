# ===========================================================================
# test_cost.py
# Air time, cost and saturation
# ===========================================================================

import pytest

from registers import ADDR_WEIGHT
from scenario import configured, spaced
from tags import COST_MAX, air_time, cost


@pytest.mark.parametrize("length, symbols, expected", [
    (374, 1386, 8099),      # 518,364 / 64 = 8,099.4
    (40,  147,  91),        # 5,880 / 64 = 91.9
    (1,   1386, 21),
    (1,   147,  2),
    (1,   63,   0),
    (500, 597,  4664),      # 298,500 / 64 = 4,664.1
])
def test_air_time_truncates(length, symbols, expected):
    assert air_time(length, symbols) == expected


def test_cost_scales_by_inverse_weight():
    assert cost(374, 1386, 1) == 8099
    assert cost(374, 1386, 8) == 64792
    assert cost(1, 63, 255) == 0


def test_cost_saturates():
    assert COST_MAX == 1_048_575
    assert cost(374, 1386, 129) == 1_044_771
    assert cost(374, 1386, 130) == COST_MAX
    assert cost(2047, 4095, 255) == COST_MAX


def test_isolated_packet_gets_v_plus_cost():
    sched = configured({7: (3, 2)})
    sched.run(spaced([(0x0100, 500, 7)]))

    pick, = sched.picks
    assert pick.queue == 3 * 4 + 2
    assert pick.tag == 4664 * 4
    assert sched.virtual_time == 4664 * 4


def test_saturated_cost_through_the_ingress():
    sched = configured({7: (0, 1)}, writes=[(ADDR_WEIGHT + 1, 200)])
    sched.run(spaced([(0x0001, 374, 7), (0x0002, 374, 7)]))

    assert [pick.tag for pick in sched.picks] == [COST_MAX, 2 * COST_MAX]
