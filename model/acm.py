# ===========================================================================
# acm.py
# Terminal map port 0: ACM updates and ring writes
# ===========================================================================

from collections import deque

from registers import ADDR_TERMINAL
from timing import ACM_BUFFER, ACM_START_DELAY, ACM_START_INTERVAL, ACM_WRITE_OFFSET, FIRST_ACM


def acm_word(terminal, modcod):
    return ((modcod & 0xF) << 10) | (terminal & 0x3FF)


class TerminalMapPort:
    def __init__(self, registers, responses):
        self.registers = registers
        self.responses = responses
        self.buffer = deque()
        self.update = None
        self.last_start = None
        self.ring_writes = deque()

    def busy(self):
        return bool(self.buffer or self.update or self.ring_writes)

    def ring_write(self, cycle, terminal, data):
        self.ring_writes.append((cycle, terminal, data))

    def step(self, cycle, update_word):
        terminal_map = self.registers.terminal
        port_busy = False

        # Read-modify-write in progress
        if self.update is not None:
            read_cycle, terminal, modcod, entry = self.update
            port_busy = True
            if cycle == read_cycle + ACM_WRITE_OFFSET:
                terminal_map[terminal] = (entry & 0xF0) | modcod
                self.update = None

        # Ring write
        # The ring takes port 0 only between read-modify-writes, and ahead of
        # the next update to start, so a ring write can never be overwritten
        # by a stale ACM write-back.
        if not port_busy and self.ring_writes and self.ring_writes[0][0] <= cycle:
            _, terminal, data = self.ring_writes.popleft()
            status, echo = self.registers.write(ADDR_TERMINAL + terminal, data)
            self.responses.append((cycle, ADDR_TERMINAL + terminal, status, echo))
            port_busy = True

        # Start the next update
        may_start = self.last_start is None or cycle >= self.last_start + ACM_START_INTERVAL
        if not port_busy and may_start and self.buffer:
            taken, word = self.buffer[0]
            if cycle >= taken + ACM_START_DELAY:
                self.buffer.popleft()
                terminal = word & 0x3FF
                modcod = (word >> 10) & 0xF
                self.update = (cycle, terminal, modcod, terminal_map[terminal])
                self.last_start = cycle

        # Update taken at this edge
        if update_word is not None and cycle >= FIRST_ACM:
            if len(self.buffer) < ACM_BUFFER:
                self.buffer.append((cycle, update_word))
            else:
                self.registers.count("ACM_OVERFLOW")
