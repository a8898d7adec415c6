# ===========================================================================
# test_blocks.py
# Frame list blocks, eligibility and the list-full close
# ===========================================================================

from frames import (BLOCKS, ENTRIES_PER_MODCOD, REASON_LATENCY, REASON_LIST_FULL, Frame,
                    FrameBuilder)
from registers import Registers
from scenario import configured, spaced, summary
from valance_sched_model import Descriptor

LATE_PACKET = 6000


def test_eligibility_counts_the_pick_in_flight():
    builder = FrameBuilder(Registers())
    assert builder.modcod_ready(0, None)

    builder.free_blocks = 1
    assert builder.modcod_ready(0, None)
    assert not builder.modcod_ready(0, 5)

    builder.free_blocks = BLOCKS
    builder.entries[0] = ENTRIES_PER_MODCOD - 1
    assert builder.modcod_ready(0, None)
    assert builder.modcod_ready(0, 3)
    assert not builder.modcod_ready(0, 0)

    builder.entries[0] = ENTRIES_PER_MODCOD
    assert not builder.modcod_ready(0, None)

    builder.entries[0] = 0
    builder.held[0].append(Frame(0, 0))
    assert not builder.modcod_ready(0, None)


def test_eligibility_counts_an_append_until_the_next_mask():
    builder = FrameBuilder(Registers())
    builder.entries[0] = ENTRIES_PER_MODCOD - 1
    builder.free_blocks = 1

    # An append that neither closed a frame nor took a block still holds one of each
    builder.claim = (0, True, True)
    assert not builder.modcod_ready(0, None)
    assert not builder.modcod_ready(1, None)

    # One that closed a frame and took the block holds them through its own counts
    builder.claim = (0, False, False)
    assert builder.modcod_ready(0, None)
    builder.claim = (1, True, False)
    assert builder.modcod_ready(0, None)


def test_one_byte_packets_fill_every_block():
    sched = configured({1: (0, 0), 2: (15, 0)})
    packets = [(0x1000 + index, 1, 2) for index in range(129)] + [(index, 1, 1) for index in range(369)]
    sched.run(spaced(packets), until=LATE_PACKET)

    frames = sched.frames
    assert len(sched.picks) == 498
    assert frames.closed == []
    assert frames.free_blocks == 0
    assert (frames.open[0].count, frames.open[0].blocks) == (369, 47)
    assert (frames.open[15].count, frames.open[15].blocks) == (129, 17)

    # A 40-byte packet for MODCOD 0 would close its frame padded, but no block
    # is free. It commits 7 cycles after acceptance, and the list-full
    # condition has then held for two cycles one cycle later.
    sched.run([(LATE_PACKET, Descriptor(0x4040, 40, 1))])

    listed, expired, late = frames.closed
    assert summary(listed) == (0, REASON_LIST_FULL, 369, 369)
    assert listed.close_cycle == LATE_PACKET + 8
    assert listed.handles == list(range(369))
    assert summary(expired) == (15, REASON_LATENCY, 129, 129)
    assert summary(late) == (0, REASON_LATENCY, 1, 40)

    # Block 0 is free once its four words are read, a cycle after the take
    # and the next four cycles, and the packet is picked from it long before
    # the frame's 186 beats have left
    last_beat = max(cycle for cycle, beat in sched.frames.sent if beat == listed.beats()[-1])
    assert listed.take_cycle == listed.close_cycle + 2
    assert late.pick_time == listed.take_cycle + 5 + 4
    assert late.pick_time < last_beat - 150
    assert sched.registers.status["CLOSED_LIST"] == 1
    assert frames.free_blocks == BLOCKS


def test_list_full_tie_goes_to_the_lower_modcod():
    sched = configured({1: (1, 0), 2: (3, 0)})
    packets = []
    for index in range(249):
        packets += [(0x1000 + index, 1, 1), (0x3000 + index, 1, 2)]
    sched.run(spaced(packets), until=LATE_PACKET)
    assert sched.frames.open[1].blocks == sched.frames.open[3].blocks == 32
    assert sched.frames.free_blocks == 0

    sched.run([(LATE_PACKET, Descriptor(0x3FFF, 1, 2))])

    listed, expired = sched.frames.closed
    assert summary(listed) == (1, REASON_LIST_FULL, 249, 249)
    assert summary(expired) == (3, REASON_LATENCY, 250, 250)
    assert expired.handles[-1] == 0x3FFF
