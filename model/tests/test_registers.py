# ===========================================================================
# test_registers.py
# Register map: reset values, decode and access classes
# ===========================================================================

import pytest

from registers import (ADDR_BOUND, ADDR_CONTROL, ADDR_PAYLOAD, ADDR_SYMBOLS, ADDR_TERMINAL,
                       ADDR_WEIGHT, DONE, NOT_DECODED, NOT_READY, STATUS_ADDRESS, STATUS_NAMES)
from scenario import configured, spaced
from timing import CLEAR_CYCLES
from valance_sched_model import Scheduler

PAYLOADS = [374, 644, 779, 869, 1184, 1319, 1454, 1634, 1184, 1319, 1454, 1634, 1319, 1454, 1634, 1769]
SYMBOLS  = [1386, 805, 665, 597, 438, 393, 357, 317, 292, 262, 238, 211, 197, 178, 159, 147]


def test_reset_values():
    sched = configured()
    assert [sched.read(ADDR_PAYLOAD + m) for m in range(16)] == [(DONE, value) for value in PAYLOADS]
    assert [sched.read(ADDR_SYMBOLS + m) for m in range(16)] == [(DONE, value) for value in SYMBOLS]
    assert all(sched.read(ADDR_BOUND + m) == (DONE, 7813) for m in range(16))
    assert all(sched.read(ADDR_WEIGHT + 8 * m + c) == (DONE, 1 << c) for m in range(16) for c in range(4))
    assert all(sched.read(ADDR_TERMINAL + terminal) == (DONE, 0) for terminal in range(1024))
    assert sched.read(ADDR_CONTROL) == (DONE, 0)
    assert sched.read(STATUS_ADDRESS["FREE_ROWS"]) == (DONE, 1024)


@pytest.mark.parametrize("address, width", [
    (ADDR_TERMINAL,          0xFF),
    (ADDR_TERMINAL + 1023,   0xFF),
    (ADDR_PAYLOAD + 15,      0x7FF),
    (ADDR_SYMBOLS,           0xFFF),
    (ADDR_BOUND + 15,        0xFFFF),
    (ADDR_WEIGHT + 8 * 15 + 3, 0xFF),
    (ADDR_CONTROL,           0x1),
])
def test_read_write_registers(address, width):
    sched = configured()
    assert sched.write(address, 0xFFFF_FFFF) == (DONE, 0xFFFF_FFFF)
    assert sched.read(address) == (DONE, width)
    assert sched.write(address, 0x5A5A_0000) == (DONE, 0x5A5A_0000)
    assert sched.read(address) == (DONE, 0)


@pytest.mark.parametrize("address", [0x0430, 0x04FF, 0x0504, 0x057F, 0x0580, 0x05FF, 0x0601,
                                     0x06FF, 0x070F, 0x0800, 0xFFFF])
def test_not_decoded(address):
    sched = configured()
    assert sched.read(address) == (NOT_DECODED, 0)
    assert sched.write(address, 0x1234) == (NOT_DECODED, 0)


@pytest.mark.parametrize("classes, last_decoded", [(3, 2), (4, 3), (5, 4)])
def test_weight_decode_follows_classes(classes, last_decoded):
    sched = configured(classes=classes)
    assert sched.read(ADDR_WEIGHT + 8 * 7 + last_decoded) == (DONE, 1 << last_decoded)
    assert sched.read(ADDR_WEIGHT + 8 * 7 + last_decoded + 1) == (NOT_DECODED, 0)


@pytest.mark.parametrize("name", STATUS_NAMES)
def test_status_registers_are_read_only(name):
    sched = configured({1: (0, 0)})
    sched.run(spaced([(0x01, 10, 1)]))
    before = sched.read(STATUS_ADDRESS[name])
    assert before[0] == DONE
    assert sched.write(STATUS_ADDRESS[name], 0) == (NOT_DECODED, 0)
    assert sched.read(STATUS_ADDRESS[name]) == before


def test_not_ready_during_the_clear():
    sched = Scheduler()
    sched.run(until=CLEAR_CYCLES - 1)
    assert sched.write(ADDR_BOUND, 5) == (NOT_READY, 0)
    assert sched.read(ADDR_BOUND) == (NOT_READY, 0)

    sched.run(until=CLEAR_CYCLES)
    assert sched.read(ADDR_BOUND) == (DONE, 7813)


def test_control_clears_counters_and_maxima():
    sched = configured({1: (0, 0)})
    sched.run(spaced([(0x01, 10, 1), (0x02, 10, 1), (0x03, 0, 1)]))
    status = sched.registers.status
    assert (status["PICKS"], status["ACCEPTED"], status["DROP_ZERO"]) == (2, 3, 1)
    assert (status["MAX_PICK"], status["MAX_ENQUEUE"]) == (5, 7)

    assert sched.write(ADDR_CONTROL, 1) == (DONE, 1)
    assert all(sched.read(STATUS_ADDRESS[name]) == (DONE, 0) for name in STATUS_NAMES[:-1])
    assert sched.read(STATUS_ADDRESS["FREE_ROWS"]) == (DONE, 1024)


def test_counters_wrap_at_32_bits():
    sched = configured()
    sched.registers.status["PICKS"] = 0xFFFF_FFFF
    sched.registers.count("PICKS")
    assert sched.read(STATUS_ADDRESS["PICKS"]) == (DONE, 0)
