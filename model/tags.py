# ===========================================================================
# tags.py
# Finish tag arithmetic and packet cost
# ===========================================================================

TAG_BITS  = 24
TAG_MASK  = (1 << TAG_BITS) - 1
TAG_HALF  = 1 << (TAG_BITS - 1)
COST_MAX  = (1 << 20) - 1


def earlier(a, b):
    return ((a - b) & TAG_MASK) >= TAG_HALF


def later_of(a, b):
    return b if earlier(a, b) else a


def tag_add(tag, amount):
    return (tag + amount) & TAG_MASK


def air_time(length, symbols):
    return (length * symbols) >> 6


def cost(length, symbols, inverse_weight):
    return min(air_time(length, symbols) * inverse_weight, COST_MAX)
