# ===========================================================================
# frames.py
# Frame builder, frame list and framer beats
# ===========================================================================

from collections import deque
from dataclasses import dataclass, field

from registers import MODCODS
from timing import CYCLE_COUNT_MASK, OUTPUT_BEATS, READ_TO_PORT, TAKE_DELAY

REASON_FULL      = 0
REASON_PADDED    = 1
REASON_LATENCY   = 2
REASON_LIST_FULL = 3
REASON_NAMES     = ("full", "padded", "latency", "list full")
REASON_COUNTERS  = ("CLOSED_FULL", "CLOSED_PADDED", "CLOSED_LATENCY", "CLOSED_LIST")

BLOCKS             = 64
HANDLES_PER_BLOCK  = 8
WORDS_PER_BLOCK    = HANDLES_PER_BLOCK // 2
ENTRIES_PER_MODCOD = 2


class ModelError(RuntimeError):
    pass


# ---------------------------------------------------------------------------
# Beat layout
# ---------------------------------------------------------------------------
def header_beat(reason, modcod, count, length, pick_time):
    return ((1 << 47)
            | (reason << 45)
            | (modcod << 41)
            | (count << 31)
            | (length << 20)
            | (pick_time & CYCLE_COUNT_MASK))


def handle_beat(first, second=0):
    return ((second & 0xFFFF) << 16) | (first & 0xFFFF)


def decode_beat(beat):
    if beat >> 47:
        return {
            "header":    True,
            "reason":    (beat >> 45) & 0x3,
            "modcod":    (beat >> 41) & 0xF,
            "count":     (beat >> 31) & 0x3FF,
            "length":    (beat >> 20) & 0x7FF,
            "zero":      (beat >> 16) & 0xF,
            "pick_time": beat & 0xFFFF,
        }
    return {
        "header": False,
        "first":  beat & 0xFFFF,
        "second": (beat >> 16) & 0xFFFF,
        "zero":   beat >> 32,
    }


def parse_beats(beats):
    """Group a beat stream into frames, each a header field dict with handles."""
    frames = []
    for beat in beats:
        fields = decode_beat(beat)
        if fields["header"]:
            fields["handles"] = []
            frames.append(fields)
            continue
        if not frames:
            raise ModelError("handle beat before the first header")
        handles = frames[-1]["handles"]
        handles.append(fields["first"])
        if len(handles) < frames[-1]["count"]:
            handles.append(fields["second"])
    return frames


@dataclass
class Frame:
    modcod: int
    pick_time: int
    handles: list = field(default_factory=list)
    lengths: list = field(default_factory=list)
    reason: int = None
    close_cycle: int = None
    take_cycle: int = None

    @property
    def length(self):
        return sum(self.lengths)

    @property
    def count(self):
        return len(self.handles)

    @property
    def blocks(self):
        return -(-len(self.handles) // HANDLES_PER_BLOCK)

    def beats(self):
        result = [header_beat(self.reason, self.modcod, self.count, self.length, self.pick_time)]
        for index in range(0, self.count, 2):
            pair = self.handles[index:index + 2]
            result.append(handle_beat(pair[0], pair[1] if len(pair) == 2 else 0))
        return result


# ---------------------------------------------------------------------------
# Frame builder
# ---------------------------------------------------------------------------
class FrameBuilder:
    def __init__(self, registers):
        self.registers = registers
        self.open = [None] * MODCODS
        self.held = [deque() for _ in range(MODCODS)]
        self.entries = [0] * MODCODS
        self.free_blocks = BLOCKS
        self.list_condition = False
        self.claim = None
        self.output = deque()
        self.walk = None
        self.walk_beats = []
        self.walk_word = 0
        self.reading = deque()
        self.port = None
        self.block_returns = deque()
        self.closed = []
        self.offered = []
        self.sent = []

    # The block counts a pick as taking an entry and a block up to its append,
    # which comes a cycle after the model's, so the first mask after an
    # append also counts what the append did not take
    def modcod_ready(self, modcod, in_flight_modcod):
        in_flight = in_flight_modcod is not None
        entries = self.entries[modcod] + (in_flight_modcod == modcod)
        blocks = self.free_blocks - in_flight
        if self.claim is not None:
            claim_modcod, entry, block = self.claim
            entries += entry and claim_modcod == modcod
            blocks -= block
        return not self.held[modcod] and entries < ENTRIES_PER_MODCOD and blocks >= 1

    def busy(self):
        return (any(frame is not None for frame in self.open)
                or any(self.held)
                or bool(self.output)
                or self.walk is not None
                or bool(self.reading)
                or self.port is not None
                or bool(self.block_returns))

    # -----------------------------------------------------------------------
    # Closes
    # -----------------------------------------------------------------------
    def close(self, frame, reason, cycle):
        frame.reason = reason
        self.open[frame.modcod] = None
        self.held[frame.modcod].append(frame)
        self.release_held(cycle)

    def release_held(self, cycle):
        for modcod in range(MODCODS):
            held = self.held[modcod]
            while held and self.entries[modcod] < ENTRIES_PER_MODCOD:
                frame = held.popleft()
                frame.close_cycle = cycle
                self.entries[modcod] += 1
                self.output.append(frame)
                self.closed.append(frame)
                self.registers.count(REASON_COUNTERS[frame.reason])

    # A close that waits for an entry keeps its reason, so a frame whose
    # latency close is held past a 16-bit wrap still leaves as late.
    def check_latency(self, cycle):
        for modcod, frame in enumerate(self.open):
            if frame is not None and cycle - frame.pick_time >= self.registers.bound[modcod]:
                self.close(frame, REASON_LATENCY, cycle)

    # The condition must hold in two cycles running, because the block
    # registers it before it takes the frame
    def check_list_full(self, cycle, queue_waiting, pick_in_flight):
        condition = (not self.free_blocks and not pick_in_flight and queue_waiting
                     and not self.output and self.walk is None and not any(self.held))
        held, self.list_condition = self.list_condition, condition
        if not (condition and held):
            return
        candidates = [frame for frame in self.open if frame is not None]
        if not candidates:
            raise ModelError("frame list full with no open frame")
        largest = max(candidates, key=lambda frame: (frame.blocks, -frame.modcod))
        self.close(largest, REASON_LIST_FULL, cycle)

    # -----------------------------------------------------------------------
    # Append
    # -----------------------------------------------------------------------
    def append(self, cycle, modcod, handle, length, pick_time):
        entries = self.entries[modcod] + len(self.held[modcod])
        blocks = self.free_blocks
        self.add_packet(cycle, modcod, handle, length, pick_time)
        entry_taken = self.entries[modcod] + len(self.held[modcod]) > entries
        self.claim = (modcod, not entry_taken, self.free_blocks == blocks)

    def add_packet(self, cycle, modcod, handle, length, pick_time):
        payload = self.registers.payload[modcod]

        # A dropped packet leaves the open frame as it is
        if length > payload:
            self.registers.count("DROP_APPEND")
            return

        frame = self.open[modcod]
        if frame is not None and frame.length + length > payload:
            self.close(frame, REASON_PADDED, cycle)
            frame = None

        if frame is None:
            frame = Frame(modcod, pick_time)
            self.open[modcod] = frame

        if frame.count % HANDLES_PER_BLOCK == 0:
            if self.free_blocks == 0:
                raise ModelError(f"cycle {cycle}: MODCOD {modcod} needs a block and none is free")
            self.free_blocks -= 1

        frame.handles.append(handle)
        frame.lengths.append(length)

        if frame.length == payload:
            self.close(frame, REASON_FULL, cycle)

    # -----------------------------------------------------------------------
    # Output
    # -----------------------------------------------------------------------
    def output_step(self, cycle, ready):
        transferred = None
        if self.port is not None and ready:
            transferred = self.port
            self.sent.append((cycle, transferred))

        # Reads, from the state at the start of the cycle
        room = len(self.reading) < OUTPUT_BEATS
        if room and self.walk is None and self.output and cycle >= self.output[0].close_cycle + TAKE_DELAY:
            self.take(cycle)
        elif room and self.walk is not None:
            self.read_word(cycle)

        # Blocks whose last word was read in the cycle before
        while self.block_returns and self.block_returns[0] <= cycle:
            self.block_returns.popleft()
            self.free_blocks += 1

        # Skid to fr_data
        if self.reading and self.reading[0][0] <= cycle and (self.port is None or ready):
            self.port = self.reading.popleft()[1]
            self.offered.append((cycle + 1, self.port))
        elif ready:
            self.port = None
        return transferred

    # The take gives the entry back, whatever the framer does
    def take(self, cycle):
        frame = self.output.popleft()
        frame.take_cycle = cycle
        self.entries[frame.modcod] -= 1
        self.walk = frame
        self.walk_beats = frame.beats()
        self.walk_word = 0
        self.reading.append((cycle + READ_TO_PORT, self.walk_beats[0]))

    def read_word(self, cycle):
        self.walk_word += 1
        self.reading.append((cycle + READ_TO_PORT, self.walk_beats[self.walk_word]))

        last = self.walk_word == len(self.walk_beats) - 1
        if last or self.walk_word % WORDS_PER_BLOCK == 0:
            self.block_returns.append(cycle + 1)
        if last:
            self.walk = None
