# ===========================================================================
# test_ring.py
# Register ring frames, hop count and responses
# ===========================================================================

import pytest

from registers import ADDR_BOUND, ADDR_TERMINAL, DONE, NOT_DECODED, NOT_READY, STATUS_ADDRESS
from ring import (KIND_IDLE, KIND_READ, KIND_RESPONSE, KIND_WRITE, RingFormatError, RingFrame,
                  RingNode, split_frames)
from scenario import configured
from valance_sched_model import Scheduler


def test_frame_bytes():
    frame = RingFrame(KIND_READ, 5, 0x0420, 0xDEAD_BEEF)
    assert frame.encode() == bytes([0x45, 0x04, 0x20, 0xDE, 0xAD, 0xBE, 0xEF])
    assert RingFrame.decode(frame.encode()) == frame
    assert RingFrame.decode(bytes([0xC2, 0xFF, 0xFF, 0, 0, 0, 0])) == RingFrame(KIND_RESPONSE, 2, 0xFFFF, 0)


@pytest.mark.parametrize("kind", [KIND_IDLE, KIND_READ, KIND_WRITE, KIND_RESPONSE])
@pytest.mark.parametrize("hop", [0, 1, 63])
def test_round_trip(kind, hop):
    frame = RingFrame(kind, hop, 0x1234, 0x89AB_CDEF)
    assert RingFrame.decode(frame.encode()) == frame


def test_bad_frames_raise():
    with pytest.raises(RingFormatError):
        RingFrame.decode(bytes(6))
    with pytest.raises(RingFormatError):
        RingFrame(KIND_READ, 64, 0).encode()


def test_requests_with_hops_pass_on():
    sched = configured()
    for kind in (KIND_READ, KIND_WRITE):
        out = sched.ring(RingFrame(kind, 3, ADDR_BOUND, 0x55))
        assert out == RingFrame(kind, 2, ADDR_BOUND, 0x55)
    assert sched.read(ADDR_BOUND) == (DONE, 7813)


@pytest.mark.parametrize("kind", [KIND_IDLE, KIND_RESPONSE])
def test_responses_and_idle_frames_pass_unchanged(kind):
    sched = configured()
    frame = RingFrame(kind, 0, ADDR_BOUND, 0x1234)
    assert sched.ring(frame) == frame
    assert sched.read(ADDR_BOUND) == (DONE, 7813)


def test_read_and_write_answered():
    sched = configured()
    assert sched.ring(RingFrame(KIND_READ, 0, ADDR_BOUND + 2, 0xFFFF)) == RingFrame(KIND_RESPONSE, DONE, ADDR_BOUND + 2, 7813)
    assert sched.ring(RingFrame(KIND_WRITE, 0, ADDR_TERMINAL + 9, 0x0000_01A5)) == RingFrame(KIND_RESPONSE, DONE, ADDR_TERMINAL + 9, 0x0000_01A5)
    assert sched.read(ADDR_TERMINAL + 9) == (DONE, 0xA5)


def test_not_decoded_and_read_only_answered():
    sched = configured()
    assert sched.ring(RingFrame(KIND_READ, 0, 0x0430)) == RingFrame(KIND_RESPONSE, NOT_DECODED, 0x0430, 0)
    picks = STATUS_ADDRESS["PICKS"]
    assert sched.ring(RingFrame(KIND_WRITE, 0, picks, 7)) == RingFrame(KIND_RESPONSE, NOT_DECODED, picks, 0)
    assert sched.ring(RingFrame(KIND_READ, 0, picks)) == RingFrame(KIND_RESPONSE, DONE, picks, 0)


def test_error_responses_carry_no_data():
    node = RingNode(lambda kind, address, data: (NOT_DECODED, 0xFFFF_FFFF))
    assert node.forward(RingFrame(KIND_READ, 0, 0x0430)) == RingFrame(KIND_RESPONSE, NOT_DECODED, 0x0430, 0)


def test_not_ready_while_clearing():
    sched = Scheduler()
    sched.run(until=500)
    assert sched.ring(RingFrame(KIND_WRITE, 0, ADDR_TERMINAL + 9, 0x85)) == RingFrame(KIND_RESPONSE, NOT_READY, ADDR_TERMINAL + 9, 0)
    sched.run(until=1024)
    assert sched.read(ADDR_TERMINAL + 9) == (DONE, 0)


def test_split_frames_keeps_only_runs_of_seven():
    request = RingFrame(KIND_READ, 1, 0x0700).encode()
    samples = ([(True, byte) for byte in request] + [(False, 0)]
               + [(True, 0x11)] * 6 + [(False, 0)] * 3
               + [(True, 0x22)] * 8 + [(False, 0)]
               + [(True, byte) for byte in request])

    assert split_frames(samples) == [(6, RingFrame(KIND_READ, 1, 0x0700)), (len(samples) - 1, RingFrame(KIND_READ, 1, 0x0700))]
