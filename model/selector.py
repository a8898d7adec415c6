# ===========================================================================
# selector.py
# Tournament minimum of eligible head tags
# ===========================================================================

from tags import earlier


def select(head_tags):
    """Return the winning queue index, or None when no entry is eligible.

    head_tags holds one tag per queue, or None for a queue that is not
    eligible. Each node keeps its left (lower index) input unless the right
    one is strictly earlier, so ties go to the lower queue index.
    """
    level = [None if tag is None else (queue, tag) for queue, tag in enumerate(head_tags)]

    while len(level) > 1:
        if len(level) % 2:
            level.append(None)
        winners = []
        for left, right in zip(level[0::2], level[1::2]):
            if left is None:
                winners.append(right)
            elif right is None or not earlier(right[1], left[1]):
                winners.append(left)
            else:
                winners.append(right)
        level = winners

    return None if not level or level[0] is None else level[0][0]
