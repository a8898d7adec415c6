# ===========================================================================
# test_acm.py
# ACM update buffer, burst and terminal map ordering
# ===========================================================================

from acm import acm_word
from registers import ADDR_TERMINAL, DONE, split_terminal_entry, terminal_entry
from scenario import configured
from timing import ACM_START_DELAY, ACM_WRITE_OFFSET, FIRST_ACM, LOOKUP_OFFSET
from valance_sched_model import Descriptor, Scheduler

START = 1100


def modcods(sched, terminals):
    return [split_terminal_entry(sched.registers.terminal[terminal])[0] for terminal in terminals]


def test_burst_of_six_then_overflow():
    sched = configured()
    sched.run(acm=[(START + index, acm_word(index, 9)) for index in range(7)])

    assert sched.registers.status["ACM_OVERFLOW"] == 1
    assert modcods(sched, range(7)) == [9, 9, 9, 9, 9, 9, 0]


def test_burst_of_six_fits():
    sched = configured()
    sched.run(acm=[(START + index, acm_word(index, 9)) for index in range(6)])

    assert sched.registers.status["ACM_OVERFLOW"] == 0
    assert modcods(sched, range(6)) == [9] * 6


def test_sustained_rate():
    sched = configured()
    sched.run(acm=[(START + 3 * index, acm_word(index, 4)) for index in range(100)])

    assert sched.registers.status["ACM_OVERFLOW"] == 0
    assert modcods(sched, range(100)) == [4] * 100


def test_ignored_before_the_clear_ends():
    sched = Scheduler()
    sched.run(acm=[(FIRST_ACM - 1, acm_word(5, 7)), (FIRST_ACM, acm_word(6, 7))])

    assert sched.registers.status["ACM_OVERFLOW"] == 0
    assert modcods(sched, [5, 6]) == [0, 7]


def test_update_keeps_class_and_enable():
    sched = configured(writes=[(ADDR_TERMINAL + 3, terminal_entry(3, 2))])
    sched.run(acm=[(START, acm_word(3, 9) | 0xC000)])

    assert sched.read(ADDR_TERMINAL + 3) == (DONE, terminal_entry(9, 2))


def test_two_updates_of_one_terminal_in_order():
    sched = configured(writes=[(ADDR_TERMINAL + 3, terminal_entry(3, 2))])
    sched.run(acm=[(START, acm_word(3, 5)), (START + 1, acm_word(3, 7))])

    assert sched.read(ADDR_TERMINAL + 3) == (DONE, terminal_entry(7, 2))


def test_lookup_in_the_write_cycle_sees_the_update():
    write_cycle = START + ACM_START_DELAY + ACM_WRITE_OFFSET
    for accept, modcod in ((write_cycle - LOOKUP_OFFSET, 15), (write_cycle - LOOKUP_OFFSET - 1, 0)):
        sched = configured({1: (0, 0)})
        sched.run([(accept, Descriptor(0x01, 10, 1))], acm=[(START, acm_word(1, 15))])
        assert sched.picks[0].modcod == modcod


def test_ring_write_inside_an_update_is_kept():
    sched = configured(writes=[(ADDR_TERMINAL + 3, terminal_entry(3, 2))])
    ring_cycle = START + ACM_START_DELAY + 1
    disabled = terminal_entry(3, 2, enable=False)
    sched.run(acm=[(START, acm_word(3, 9))], writes=[(ring_cycle, ADDR_TERMINAL + 3, disabled)])

    assert sched.read(ADDR_TERMINAL + 3) == (DONE, disabled)
    cycle, address, status, data = sched.responses[0]
    assert (address, status, data) == (ADDR_TERMINAL + 3, DONE, disabled)
    assert cycle > START + ACM_START_DELAY + ACM_WRITE_OFFSET
