# ===========================================================================
# registers.py
# Configuration and status register map
# ===========================================================================

MODCODS   = 16
TERMINALS = 1024

# ---------------------------------------------------------------------------
# Reset values
# ---------------------------------------------------------------------------
# MODCOD 0 to 7 on the first line, 8 to 15 on the second
PAYLOAD_RESET = ( 374,  644,  779,  869, 1184, 1319, 1454, 1634,
                 1184, 1319, 1454, 1634, 1319, 1454, 1634, 1769)
SYMBOLS_RESET = (1386,  805,  665,  597,  438,  393,  357,  317,
                  292,  262,  238,  211,  197,  178,  159,  147)
BOUND_RESET   = 7813

# ---------------------------------------------------------------------------
# Addresses and field widths
# ---------------------------------------------------------------------------
ADDR_TERMINAL = 0x0000
ADDR_PAYLOAD  = 0x0400
ADDR_SYMBOLS  = 0x0410
ADDR_BOUND    = 0x0420
ADDR_WEIGHT   = 0x0500
ADDR_CONTROL  = 0x0600
ADDR_INGRESS  = 0x0601
ADDR_STATUS   = 0x0700

TERMINAL_BITS = 8
PAYLOAD_BITS  = 11
SYMBOLS_BITS  = 12
BOUND_BITS    = 16
WEIGHT_BITS   = 8
CONTROL_BITS  = 1

# INGRESS fields, from release 1.5
INGRESS_HOLD  = 1 << 0
INGRESS_EMPTY = 1 << 1

# Status registers in address order, with their widths
STATUS = (
    ("PICKS",          32),
    ("ACCEPTED",       32),
    ("DROP_ZERO",      32),
    ("DROP_LENGTH",    32),
    ("DROP_DISABLED",  32),
    ("DROP_CLASS",     32),
    ("DROP_APPEND",    32),
    ("ACM_OVERFLOW",   32),
    ("CLOSED_FULL",    32),
    ("CLOSED_PADDED",  32),
    ("CLOSED_LATENCY", 32),
    ("CLOSED_LIST",    32),
    ("MAX_PICK",       16),
    ("MAX_ENQUEUE",     8),
    ("FREE_ROWS",      11),
)
STATUS_NAMES = tuple(name for name, _ in STATUS)
STATUS_ADDRESS = {name: ADDR_STATUS + index for index, name in enumerate(STATUS_NAMES)}
CLEARED_BY_CONTROL = STATUS_NAMES[:-1]

# ---------------------------------------------------------------------------
# Access status codes
# ---------------------------------------------------------------------------
DONE        = 0
NOT_READY   = 1
NOT_DECODED = 2

# ---------------------------------------------------------------------------
# Releases
# ---------------------------------------------------------------------------
RELEASE_1_4 = "1.4"
RELEASE_1_5 = "1.5"
RELEASES    = (RELEASE_1_4, RELEASE_1_5)


def mask(bits):
    return (1 << bits) - 1


def terminal_entry(modcod, service_class, enable=True):
    return (int(enable) << 7) | ((service_class & 7) << 4) | (modcod & 0xF)


def split_terminal_entry(entry):
    return entry & 0xF, (entry >> 4) & 7, bool(entry >> 7)


class Registers:
    def __init__(self, classes=4, release=RELEASE_1_4):
        if release not in RELEASES:
            raise ValueError(f"release {release} is not one of {', '.join(RELEASES)}")
        self.classes = classes
        self.ingress = release != RELEASE_1_4
        self.terminal = [0] * TERMINALS
        self.payload = list(PAYLOAD_RESET)
        self.symbols = list(SYMBOLS_RESET)
        self.bound = [BOUND_RESET] * MODCODS
        self.weight = [[1 << c for c in range(classes)] for _ in range(MODCODS)]
        self.control = 0
        self.status = dict.fromkeys(STATUS_NAMES, 0)
        self.status["FREE_ROWS"] = 1024

        # HOLD is set by a core reset, and EMPTY comes from the scheduler
        self.hold = int(self.ingress)
        self.empty = lambda: True

    # -----------------------------------------------------------------------
    # Decode
    # -----------------------------------------------------------------------
    def decode(self, address):
        """Return (name, index) for a decoded address, else None."""
        if ADDR_TERMINAL <= address < ADDR_TERMINAL + TERMINALS:
            return "TERMINAL", address - ADDR_TERMINAL
        for name, base in (("PAYLOAD", ADDR_PAYLOAD), ("SYMBOLS", ADDR_SYMBOLS), ("BOUND", ADDR_BOUND)):
            if base <= address < base + MODCODS:
                return name, address - base
        if ADDR_WEIGHT <= address < ADDR_WEIGHT + 8 * MODCODS:
            modcod, service_class = divmod(address - ADDR_WEIGHT, 8)
            if service_class < self.classes:
                return "WEIGHT", (modcod, service_class)
            return None
        if address == ADDR_CONTROL:
            return "CONTROL", 0
        if address == ADDR_INGRESS and self.ingress:
            return "INGRESS", 0
        if ADDR_STATUS <= address < ADDR_STATUS + len(STATUS_NAMES):
            return STATUS_NAMES[address - ADDR_STATUS], None
        return None

    # -----------------------------------------------------------------------
    # Register access
    # -----------------------------------------------------------------------
    def read(self, address):
        target = self.decode(address)
        if target is None:
            return NOT_DECODED, 0
        name, index = target
        if name == "TERMINAL":
            return DONE, self.terminal[index]
        if name == "PAYLOAD":
            return DONE, self.payload[index]
        if name == "SYMBOLS":
            return DONE, self.symbols[index]
        if name == "BOUND":
            return DONE, self.bound[index]
        if name == "WEIGHT":
            return DONE, self.weight[index[0]][index[1]]
        if name == "CONTROL":
            return DONE, self.control
        if name == "INGRESS":
            return DONE, (INGRESS_EMPTY if self.empty() else 0) | self.hold
        return DONE, self.status[name]

    def write(self, address, data):
        target = self.decode(address)
        if target is None or target[0] in STATUS_NAMES:
            return NOT_DECODED, 0
        name, index = target
        if name == "TERMINAL":
            self.terminal[index] = data & mask(TERMINAL_BITS)
        elif name == "PAYLOAD":
            self.payload[index] = data & mask(PAYLOAD_BITS)
        elif name == "SYMBOLS":
            self.symbols[index] = data & mask(SYMBOLS_BITS)
        elif name == "BOUND":
            self.bound[index] = data & mask(BOUND_BITS)
        elif name == "WEIGHT":
            self.weight[index[0]][index[1]] = data & mask(WEIGHT_BITS)
        elif name == "INGRESS":
            # EMPTY is read only
            self.hold = data & INGRESS_HOLD
        else:
            # CONTROL keeps the bit as written and clears on every write of 1
            self.control = data & mask(CONTROL_BITS)
            if self.control:
                self.clear_status()
        return DONE, data & 0xFFFFFFFF

    # -----------------------------------------------------------------------
    # Status counters
    # -----------------------------------------------------------------------
    def count(self, name, amount=1):
        self.status[name] = (self.status[name] + amount) & 0xFFFFFFFF

    def record_max(self, name, value):
        width = dict(STATUS)[name]
        self.status[name] = max(self.status[name], min(value, mask(width)))

    def set_status(self, name, value):
        self.status[name] = value

    def clear_status(self):
        for name in CLEARED_BY_CONTROL:
            self.status[name] = 0
