# ===========================================================================
# test_free_timing.py
# Entries and blocks given back by the output
# ===========================================================================

from frames import BLOCKS, REASON_FULL, REASON_LIST_FULL, Frame, FrameBuilder
from registers import Registers
from scenario import HOLDING_FRAMES, configured, spaced, summary
from valance_sched_model import Descriptor

NEVER = lambda cycle: False
LATE_PACKET = 6000


def closed_frame(handles, cycle=0):
    builder = FrameBuilder(Registers())
    frame = Frame(0, 0, list(range(handles)), [1] * handles)
    builder.free_blocks -= frame.blocks
    builder.close(frame, REASON_FULL, cycle)
    return builder, frame


def run_output(builder, cycles, ready):
    entries = []
    free_blocks = []
    for cycle in range(cycles):
        builder.output_step(cycle, ready(cycle))
        entries.append(builder.entries[0])
        free_blocks.append(builder.free_blocks)
    return entries, free_blocks


# ---------------------------------------------------------------------------
# Output alone
# ---------------------------------------------------------------------------
def test_take_frees_the_entry_and_each_read_block_with_the_framer_ready():
    # 20 handles are ten words in three blocks, read in cycles 3 to 12
    builder, frame = closed_frame(20)
    entries, free_blocks = run_output(builder, 20, lambda cycle: True)

    assert frame.take_cycle == 2
    assert entries[1:3] == [1, 0]
    assert [free_blocks.index(BLOCKS - 3 + count) for count in (1, 2, 3)] == [7, 11, 13]
    assert [cycle for cycle, _ in builder.sent] == list(range(7, 18))
    assert [beat for _, beat in builder.sent] == frame.beats()


def test_stalled_framer_leaves_six_beats_in_the_output():
    # Header and five words are read, so block 0 is back and block 1 is not
    builder, frame = closed_frame(20)
    entries, free_blocks = run_output(builder, 200, NEVER)

    assert entries[-1] == 0
    assert free_blocks[-1] == BLOCKS - 3 + 1
    assert free_blocks.index(BLOCKS - 2) == 7
    assert builder.sent == []
    assert builder.port == frame.beats()[0]
    assert [beat for _, beat in builder.reading] == frame.beats()[1:6]

    # Each beat that leaves makes room for one more read
    for cycle in range(200, 206):
        builder.output_step(cycle, True)
    assert len(builder.sent) == 6
    assert builder.free_blocks == BLOCKS - 1


# ---------------------------------------------------------------------------
# Picks that wait on the output
# ---------------------------------------------------------------------------
def test_stalled_framer_holds_a_modcod_after_five_frames():
    # Three frames are taken, so their entries are free again, and two wait
    # in the entries. The sixth packet stays queued.
    sched = configured({1: (15, 0)}, framer_ready=NEVER)
    sched.run(spaced([(0x01 + index, 1769, 1) for index in range(8)]), until=3000)

    frames = sched.frames
    assert len(sched.picks) == HOLDING_FRAMES
    assert [frame.take_cycle is not None for frame in frames.closed] == [True] * 3 + [False] * 2
    assert frames.entries[15] == 2
    assert frames.sent == []
    assert sched.registers.status["FREE_ROWS"] == 1024 - 3


def test_list_full_frame_gives_a_block_back_to_a_stalled_framer():
    sched = configured({1: (0, 0), 2: (15, 0)}, framer_ready=NEVER)
    packets = [(0x1000 + index, 1, 2) for index in range(129)] + [(index, 1, 1) for index in range(369)]
    sched.run(spaced(packets), until=LATE_PACKET)
    sched.run([(LATE_PACKET, Descriptor(0x4040, 40, 1))], until=LATE_PACKET + 100)

    listed, = sched.frames.closed
    assert summary(listed) == (0, REASON_LIST_FULL, 369, 369)
    assert listed.take_cycle == listed.close_cycle + 2

    # Block 0 is back a cycle after its last word is read
    late = sched.picks[-1]
    assert late.handle == 0x4040
    assert late.time == listed.take_cycle + 9
    assert sched.frames.free_blocks == 0
    assert sched.frames.sent == []
