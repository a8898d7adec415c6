# ===========================================================================
# scenario.py
# Scheduler set-up common to the model tests
# ===========================================================================

from registers import ADDR_TERMINAL, DONE, RELEASE_1_4, terminal_entry
from timing import CLEAR_CYCLES, FIRST_ACCEPT
from valance_sched_model import Descriptor, Scheduler

# With the framer stalled the output holds six beats, so it takes three
# frames of one packet each and a MODCOD then fills its two entries. Five
# such frames hold the MODCOD off.
FRAMES_TAKEN_IN_STALL = 3
HOLDING_FRAMES        = FRAMES_TAKEN_IN_STALL + 2


def configured(terminals=(), classes=4, framer_ready=None, writes=(), release=RELEASE_1_4):
    """Scheduler past the terminal map clear, with terminals and registers set."""
    sched = Scheduler(classes, framer_ready, release)
    sched.run(until=CLEAR_CYCLES)
    for terminal, (modcod, service_class) in dict(terminals).items():
        status, _ = sched.write(ADDR_TERMINAL + terminal, terminal_entry(modcod, service_class))
        assert status == DONE
    for address, data in writes:
        status, _ = sched.write(address, data)
        assert status == DONE
    return sched


def spaced(items, start=FIRST_ACCEPT, spacing=2):
    """(cycle, Descriptor) pairs for (handle, length, terminal) triples."""
    return [(start + spacing * index, Descriptor(*item)) for index, item in enumerate(items)]


def output_fillers(terminal, payload, start=FIRST_ACCEPT):
    """Full one-packet frames that leave a stalled output with no room."""
    return spaced([(0xF000 + index, payload, terminal) for index in range(FRAMES_TAKEN_IN_STALL)], start)


def ready_from(first_cycle):
    return lambda cycle: cycle >= first_cycle


def summary(frame):
    return (frame.modcod, frame.reason, frame.count, frame.length)
