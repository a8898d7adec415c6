# ===========================================================================
# valance_sched_model.py
# Pick-level reference model of the packet scheduler
# ===========================================================================

from collections import deque
from dataclasses import dataclass

from acm import TerminalMapPort
from frames import FrameBuilder, ModelError
from registers import (ADDR_INGRESS, ADDR_TERMINAL, MODCODS, NOT_READY, RELEASE_1_4, TERMINALS,
                       Registers, split_terminal_entry)
from ring import KIND_READ, KIND_WRITE, RingNode
from selector import select
from tags import cost, earlier, later_of, tag_add
from timing import (ACCEPT_SPACING, CHECK_OFFSET, CLEAR_CYCLES, COMMIT_OFFSET, FIRST_ACCEPT,
                    LOOKUP_OFFSET, PICK_TIME_OFFSET, REFILL_OFFSET, SCRUB_PER_CYCLE, STORE_ROWS)


class StimulusError(ValueError):
    pass


# ---------------------------------------------------------------------------
# Records
# ---------------------------------------------------------------------------
@dataclass(frozen=True)
class Descriptor:
    handle: int
    length: int
    terminal: int

    @classmethod
    def from_word(cls, word):
        return cls(word & 0xFFFF, (word >> 16) & 0xFFFF, (word >> 32) & 0x3FF)

    def word(self):
        return (self.terminal << 32) | (self.length << 16) | self.handle


@dataclass
class Packet:
    handle: int
    length: int
    cost: int


@dataclass
class Pick:
    start: int
    queue: int
    modcod: int
    tag: int
    handle: int
    length: int

    @property
    def time(self):
        return self.start + PICK_TIME_OFFSET


@dataclass
class IngressSlot:
    descriptor: Descriptor
    accepted: int
    entry: int = None
    queue: int = None
    cost: int = None


# ---------------------------------------------------------------------------
# Scheduler
# ---------------------------------------------------------------------------
class Scheduler:
    def __init__(self, classes=4, framer_ready=None, release=RELEASE_1_4):
        self.classes = classes
        self.queue_count = MODCODS * classes
        self.release = release
        self.framer_ready = framer_ready or (lambda cycle: True)
        self.responses = []
        self.ring_reset()
        self.core_reset()

    # -----------------------------------------------------------------------
    # Resets
    # -----------------------------------------------------------------------
    # Stimulus scheduled before a core reset is dropped with the rest of the
    # core's state, since the cycle count starts again at 0
    def core_reset(self):
        self.registers = Registers(self.classes, self.release)
        self.registers.empty = self.empty
        self.frames = FrameBuilder(self.registers)
        self.port0 = TerminalMapPort(self.registers, self.responses)

        self.cycle = 0
        self.virtual_time = 0
        self.queues = [deque() for _ in range(self.queue_count)]
        self.head_tag = [0] * self.queue_count
        self.in_flight = None
        self.picks = []
        self.ingress = []
        self.rows_reserved = 0
        self.rows_queued = 0
        self.mask = [False] * MODCODS
        self.last_pick_time = None
        self.pick_gap_idle = False

        self.last_accept = None
        self.pending_descriptors = {}
        self.pending_acm = {}
        self.pending_writes = {}

        # HOLD before the last write of INGRESS and the cycle from which the
        # written value holds
        self.hold_before = self.registers.hold
        self.hold_from = 0

    def ring_reset(self):
        self.ring_node = RingNode(self.access)

    def queue_index(self, modcod, service_class):
        return modcod * self.classes + service_class

    def beats(self):
        return [beat for _, beat in self.frames.sent]

    # -----------------------------------------------------------------------
    # Register access
    # -----------------------------------------------------------------------
    def access(self, kind, address, data=0):
        if self.cycle < CLEAR_CYCLES:
            return NOT_READY, 0
        if kind == KIND_READ:
            return self.registers.read(address)
        return self.write_register(self.cycle, address, data)

    # A write at cycle c takes effect at the edge that begins cycle c, the
    # edge W of the interface
    def write_register(self, cycle, address, data):
        hold = self.registers.hold
        result = self.registers.write(address, data)
        if address == ADDR_INGRESS and self.registers.hold != hold:
            self.hold_before, self.hold_from = hold, cycle
        return result

    # tm_ready in cycle c is registered from HOLD in cycle c - 1, so a set
    # still lets a descriptor in at W + 1 and a clear lets the first in at
    # W + 2
    def held(self, cycle):
        return self.registers.hold if cycle - 1 >= self.hold_from else self.hold_before

    def empty(self):
        return not (self.ingress or self.rows_queued or self.in_flight or self.frames.busy())

    def read(self, address):
        return self.access(KIND_READ, address)

    def write(self, address, data):
        return self.access(KIND_WRITE, address, data)

    def ring(self, frame):
        return self.ring_node.forward(frame)

    # -----------------------------------------------------------------------
    # Stimulus
    # -----------------------------------------------------------------------
    def run(self, descriptors=(), acm=(), writes=(), until=None, limit=2_000_000):
        self.schedule(descriptors, acm, writes)
        stop = self.cycle + limit
        while (self.cycle < until) if until is not None else not self.idle():
            if self.cycle >= stop:
                raise ModelError(f"still busy at cycle {self.cycle}")
            self.step()
        return self

    def schedule(self, descriptors, acm, writes):
        known = [cycle for cycle in (self.last_accept, *self.pending_descriptors) if cycle is not None]
        last = max(known, default=None)
        for cycle, descriptor in sorted(descriptors, key=lambda item: item[0]):
            if isinstance(descriptor, int):
                descriptor = Descriptor.from_word(descriptor)
            if cycle < max(self.cycle, FIRST_ACCEPT):
                raise StimulusError(f"descriptor at cycle {cycle} before tm_ready can be high")
            if last is not None and cycle - last < ACCEPT_SPACING:
                raise StimulusError(f"descriptor at cycle {cycle} while tm_ready is low")
            self.pending_descriptors[cycle] = descriptor
            last = cycle

        for cycle, word in acm:
            if cycle < self.cycle or cycle in self.pending_acm:
                raise StimulusError(f"ACM update at cycle {cycle} is in the past or a second one")
            self.pending_acm[cycle] = word

        for cycle, address, data in writes:
            if cycle < self.cycle:
                raise StimulusError(f"register write at cycle {cycle} is in the past")
            self.pending_writes.setdefault(cycle, []).append((address, data))

    def idle(self):
        return not (self.pending_descriptors or self.pending_acm or self.pending_writes
                    or self.ingress or self.rows_queued or self.in_flight
                    or self.frames.busy() or self.port0.busy())

    # -----------------------------------------------------------------------
    # One core cycle
    # -----------------------------------------------------------------------
    def step(self):
        cycle = self.cycle

        # Selection start (P0)
        mask = self.mask
        self.mask = self.modcod_mask()
        self.frames.claim = None
        if self.in_flight is None and self.rows_queued:
            self.start_pick(cycle, mask)
        if self.in_flight is None:
            self.pick_gap_idle = True

        # Ring writes and ACM updates
        for address, data in self.pending_writes.pop(cycle, ()):
            self.ring_write(cycle, address, data)
        self.port0.step(cycle, self.pending_acm.pop(cycle, None))

        # Queue state, scrubber first so that a refill or enqueue wins
        self.scrub(cycle)
        self.ingress_step(cycle)
        appended = self.pick_stages(cycle)

        # Frame builder
        frames = self.frames
        frames.release_held(cycle)
        frames.check_latency(cycle)
        if appended is not None:
            frames.append(cycle, appended.modcod, appended.handle, appended.length, appended.time)
        frames.check_list_full(cycle, self.rows_queued > 0, self.in_flight is not None)
        frames.output_step(cycle, self.framer_ready(cycle))

        self.cycle += 1

    # -----------------------------------------------------------------------
    # Selector
    # -----------------------------------------------------------------------
    def modcod_mask(self):
        in_flight_modcod = None if self.in_flight is None else self.in_flight.modcod
        return [self.frames.modcod_ready(modcod, in_flight_modcod) for modcod in range(MODCODS)]

    def start_pick(self, cycle, mask):
        candidates = [self.head_tag[queue] if self.queues[queue] and mask[queue // self.classes] else None
                      for queue in range(self.queue_count)]
        winner = select(candidates)
        if winner is None:
            return
        head = self.queues[winner][0]
        self.in_flight = Pick(cycle, winner, winner // self.classes, self.head_tag[winner],
                              head.handle, head.length)

    def scrub(self, cycle):
        groups = -(-self.queue_count // SCRUB_PER_CYCLE)
        first = (cycle % groups) * SCRUB_PER_CYCLE
        for queue in range(first, min(first + SCRUB_PER_CYCLE, self.queue_count)):
            if self.queues[queue] and earlier(self.head_tag[queue], self.virtual_time):
                self.head_tag[queue] = self.virtual_time

    def pick_stages(self, cycle):
        pick = self.in_flight
        if pick is None:
            return None

        # P2
        if cycle == pick.start + PICK_TIME_OFFSET:
            self.virtual_time = later_of(self.virtual_time, pick.tag)
            self.registers.count("PICKS")
            self.picks.append(pick)
            if self.last_pick_time is not None and not self.pick_gap_idle:
                self.registers.record_max("MAX_PICK", pick.time - self.last_pick_time)
            self.last_pick_time = pick.time
            self.pick_gap_idle = False
            return None

        # P4
        if cycle == pick.start + REFILL_OFFSET:
            queue = self.queues[pick.queue]
            queue.popleft()
            if queue:
                self.head_tag[pick.queue] = tag_add(pick.tag, queue[0].cost)
            self.rows_queued -= 1
            self.update_free_rows()
            self.in_flight = None
            return pick
        return None

    # -----------------------------------------------------------------------
    # Ingress
    # -----------------------------------------------------------------------
    def ingress_step(self, cycle):
        for slot in list(self.ingress):
            age = cycle - slot.accepted
            if age == LOOKUP_OFFSET:
                slot.entry = self.registers.terminal[slot.descriptor.terminal]
            elif age == CHECK_OFFSET:
                self.check(slot)
            elif age == COMMIT_OFFSET:
                self.commit(slot)

        descriptor = self.pending_descriptors.pop(cycle, None)
        if descriptor is not None:
            self.accept(cycle, descriptor)

    def accept(self, cycle, descriptor):
        if self.held(cycle):
            raise StimulusError(f"descriptor at cycle {cycle} while HOLD keeps tm_ready low")
        if self.rows_reserved + self.rows_queued >= STORE_ROWS:
            raise StimulusError(f"descriptor at cycle {cycle} with no free row")
        if not 0 <= descriptor.terminal < TERMINALS:
            raise StimulusError(f"terminal {descriptor.terminal} out of range")
        self.last_accept = cycle
        self.rows_reserved += 1
        self.registers.count("ACCEPTED")
        self.ingress.append(IngressSlot(descriptor, cycle))
        self.update_free_rows()

    def check(self, slot):
        registers = self.registers
        modcod, service_class, enable = split_terminal_entry(slot.entry)
        length = slot.descriptor.length

        if length == 0:
            reason = "DROP_ZERO"
        elif length > registers.payload[modcod]:
            reason = "DROP_LENGTH"
        elif not enable:
            reason = "DROP_DISABLED"
        elif service_class >= self.classes:
            reason = "DROP_CLASS"
        else:
            slot.queue = self.queue_index(modcod, service_class)
            slot.cost = cost(length, registers.symbols[modcod], registers.weight[modcod][service_class])
            return

        registers.count(reason)
        self.ingress.remove(slot)
        self.rows_reserved -= 1
        self.update_free_rows()

    def commit(self, slot):
        queue = self.queues[slot.queue]
        if not queue:
            self.head_tag[slot.queue] = tag_add(self.virtual_time, slot.cost)
            self.registers.record_max("MAX_ENQUEUE", COMMIT_OFFSET)
        queue.append(Packet(slot.descriptor.handle, slot.descriptor.length, slot.cost))
        self.ingress.remove(slot)
        self.rows_reserved -= 1
        self.rows_queued += 1

    def update_free_rows(self):
        self.registers.set_status("FREE_ROWS", STORE_ROWS - self.rows_reserved - self.rows_queued)

    # -----------------------------------------------------------------------
    # Ring writes during a run
    # -----------------------------------------------------------------------
    def ring_write(self, cycle, address, data):
        if cycle < CLEAR_CYCLES:
            self.responses.append((cycle, address, NOT_READY, 0))
        elif ADDR_TERMINAL <= address < ADDR_TERMINAL + TERMINALS:
            self.port0.ring_write(cycle, address - ADDR_TERMINAL, data)
        else:
            status, echo = self.write_register(cycle, address, data)
            self.responses.append((cycle, address, status, echo))
