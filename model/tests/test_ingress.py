# ===========================================================================
# test_ingress.py
# Ingress checks, drop order and store rows
# ===========================================================================

import pytest

from registers import ADDR_PAYLOAD, ADDR_TERMINAL, terminal_entry
from scenario import HOLDING_FRAMES, configured, ready_from, spaced
from valance_sched_model import Descriptor, StimulusError


def test_drop_order():
    sched = configured({3: (15, 0)}, writes=[
        (ADDR_TERMINAL + 1, terminal_entry(0, 5, enable=False)),
        (ADDR_TERMINAL + 2, terminal_entry(0, 4)),
    ])
    sched.run(spaced([
        (0x01, 0,     1),       # zero length, also disabled and class 5
        (0x02, 375,   1),       # above 374, also disabled and bad class
        (0x03, 100,   1),       # disabled, also bad class
        (0x04, 100,   2),       # class 4 with four classes
        (0x05, 0,     2),
        (0x06, 2048,  3),
        (0x07, 65535, 3),
        (0x08, 10,    9),       # terminal never written
        (0x09, 1769,  3),
    ]))

    status = sched.registers.status
    assert status["ACCEPTED"] == 9
    assert status["DROP_ZERO"] == 2
    assert status["DROP_LENGTH"] == 3
    assert status["DROP_DISABLED"] == 2
    assert status["DROP_CLASS"] == 1
    assert status["PICKS"] == 1
    assert [pick.handle for pick in sched.picks] == [0x09]
    assert len(sched.beats()) == 2


def test_length_2048_is_above_every_payload():
    sched = configured({3: (15, 0)}, writes=[(ADDR_PAYLOAD + 15, 2047)])
    sched.run(spaced([(0x01, 2048, 3), (0x02, 2047, 3)]))

    assert sched.registers.status["DROP_LENGTH"] == 1
    assert [pick.handle for pick in sched.picks] == [0x02]


@pytest.mark.parametrize("classes, service_class, dropped", [
    (3, 2, False),
    (3, 3, True),
    (4, 3, False),
    (4, 4, True),
    (5, 4, False),
    (5, 5, True),
])
def test_class_limit_follows_classes(classes, service_class, dropped):
    sched = configured({1: (15, service_class)}, classes=classes)
    sched.run(spaced([(0x01, 40, 1)]))

    assert sched.registers.status["DROP_CLASS"] == int(dropped)
    if not dropped:
        assert sched.picks[0].queue == 15 * classes + service_class


def test_rows_reserved_at_acceptance():
    sched = configured({1: (0, 0)}, framer_ready=ready_from(1300))
    holding = [(index, 374, 1) for index in range(1, HOLDING_FRAMES + 1)]
    sched.run(spaced(holding + [(0x11, 10, 1), (0x12, 10, 1), (0x13, 10, 1)]), until=1100)
    assert sched.registers.status["FREE_ROWS"] == 1021

    sched.run([(1200, Descriptor(0x06, 0, 1))], until=1201)
    assert sched.registers.status["FREE_ROWS"] == 1020
    sched.run(until=1210)
    assert sched.registers.status["FREE_ROWS"] == 1021

    sched.run()
    assert sched.registers.status["FREE_ROWS"] == 1024


def test_stimulus_must_follow_tm_ready():
    sched = configured({1: (0, 0)})
    with pytest.raises(StimulusError):
        sched.run([(1024, Descriptor(0x01, 10, 1))])

    sched = configured({1: (0, 0)})
    with pytest.raises(StimulusError):
        sched.run([(1100, Descriptor(0x01, 10, 1)), (1101, Descriptor(0x02, 10, 1))])
