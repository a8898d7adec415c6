# ===========================================================================
# ring.py
# Register ring frames and the ring node
# ===========================================================================

from dataclasses import dataclass, replace

from registers import DONE

FRAME_BYTES   = 7
KIND_IDLE     = 0
KIND_READ     = 1
KIND_WRITE    = 2
KIND_RESPONSE = 3


class RingFormatError(ValueError):
    pass


@dataclass(frozen=True)
class RingFrame:
    kind: int
    hop: int          # hop count of a request, status of a response
    address: int
    data: int = 0

    @property
    def status(self):
        return self.hop

    def encode(self):
        if not (0 <= self.kind < 4 and 0 <= self.hop < 64):
            raise RingFormatError(f"kind {self.kind} or hop {self.hop} out of range")
        return bytes([(self.kind << 6) | self.hop, *self.address.to_bytes(2, "big"), *self.data.to_bytes(4, "big")])

    @classmethod
    def decode(cls, raw):
        raw = bytes(raw)
        if len(raw) != FRAME_BYTES:
            raise RingFormatError(f"ring frame of {len(raw)} bytes")
        return cls(raw[0] >> 6, raw[0] & 0x3F, int.from_bytes(raw[1:3], "big"), int.from_bytes(raw[3:7], "big"))


def split_frames(samples):
    """Cut a ring input trace into frames.

    samples holds one (valid, byte) pair for each ring cycle. The result is a
    list of (cycle of the last byte, RingFrame). A run of valid bytes of any
    length other than seven is discarded.
    """
    frames = []
    run = []
    for cycle, (valid, value) in enumerate(list(samples) + [(False, 0)]):
        if valid:
            run.append(value & 0xFF)
            continue
        if len(run) == FRAME_BYTES:
            frames.append((cycle - 1, RingFrame.decode(run)))
        run = []
    return frames


class RingNode:
    def __init__(self, access):
        self.access = access

    def forward(self, frame):
        if frame.kind not in (KIND_READ, KIND_WRITE):
            return frame
        if frame.hop:
            return replace(frame, hop=frame.hop - 1)
        status, data = self.access(frame.kind, frame.address, frame.data)
        return RingFrame(KIND_RESPONSE, status, frame.address, data if status == DONE else 0)
