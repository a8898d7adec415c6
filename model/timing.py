# ===========================================================================
# timing.py
# Cycle offsets and ordering choices of the model
# ===========================================================================

# ---------------------------------------------------------------------------
# Reset
# ---------------------------------------------------------------------------
CLEAR_CYCLES       = 1024    # terminal map rows cleared in cycles 0 to 1023
FIRST_ACM          = 1024
FIRST_ACCEPT       = 1025
CYCLE_COUNT_MASK   = 0xFFFF

# ---------------------------------------------------------------------------
# Traffic manager port and ingress, cycles after acceptance
# ---------------------------------------------------------------------------
ACCEPT_SPACING     = 2
LOOKUP_OFFSET      = 1       # terminal map read, sees a write of the same cycle
CHECK_OFFSET       = 3       # drop checks, PAYLOAD, SYMBOLS and WEIGHT read
COMMIT_OFFSET      = 7       # head tag registered, eligible in the next cycle
STORE_ROWS         = 1024

# ---------------------------------------------------------------------------
# Pick loop, cycles after selection start (P0)
# ---------------------------------------------------------------------------
PICK_TIME_OFFSET   = 2       # P2, V updated
REFILL_OFFSET      = 4       # P4, head refill, row freed, append
PICK_INTERVAL      = 5

# The MODCOD mask applied at P0 is registered, so it is built from the state
# at the start of the cycle before. The pick whose append falls in that cycle
# is still counted as in flight.
MASK_DELAY         = 1

# ---------------------------------------------------------------------------
# Tag scrubber
# ---------------------------------------------------------------------------
SCRUB_PER_CYCLE    = 4       # queues 4g to 4g+3 in cycles with count mod groups = g

# ---------------------------------------------------------------------------
# ACM update port
# ---------------------------------------------------------------------------
ACM_BUFFER         = 4
ACM_START_INTERVAL = 3
ACM_WRITE_OFFSET   = 2       # write two cycles after the read
ACM_START_DELAY    = 1       # an update taken at an edge starts in the next cycle

# ---------------------------------------------------------------------------
# Framer port
# ---------------------------------------------------------------------------
# The output takes a closed frame two cycles after its close at the earliest,
# and the take frees the frame's entry. It then reads one frame-list word a
# cycle, and a block is free in the cycle after its last word is read. A beat
# read in cycle t can transfer in cycle t + 5. Reads stop while five beats
# are between the read and fr_data, so with the framer stalled the output
# holds six beats, one of them on fr_data.
#
# The block appends a cycle later in the pick than the model and registers
# each close, so its take follows a close at the append by two cycles too.
TAKE_DELAY         = 2
READ_TO_PORT       = 4
OUTPUT_BEATS       = 5
