# ===========================================================================
# test_tags.py
# Tag wrap comparison, virtual time and the selector
# ===========================================================================

import pytest

from selector import select
from tags import earlier, later_of, tag_add


@pytest.mark.parametrize("a, b, expected", [
    (0x000005, 0x000010, True),
    (0x000010, 0x000005, False),
    (0x123456, 0x123456, False),
    (0xFFFFF0, 0x000010, True),
    (0x000010, 0xFFFFF0, False),
    (0x000000, 0x7FFFFF, True),
    (0x7FFFFF, 0x000000, False),
])
def test_earlier_wraps(a, b, expected):
    assert earlier(a, b) is expected


def test_half_range_is_earlier_both_ways():
    assert earlier(0x800000, 0x000000)
    assert earlier(0x000000, 0x800000)


def test_tag_add_wraps():
    assert tag_add(0xFFFFF0, 0x20) == 0x000010
    assert tag_add(0x000000, 0xFFFFF) == 0x0FFFFF


def test_virtual_time_only_moves_forward():
    assert later_of(100, 50) == 100
    assert later_of(100, 150) == 150
    assert later_of(0xFFFFF0, 0x000010) == 0x000010
    assert later_of(0x000010, 0xFFFFF0) == 0x000010


def test_select_smallest_and_ties_to_lower_index():
    assert select([None, 7, 7, 3, 3]) == 3
    assert select([9, 9, 9, 9]) == 0
    assert select([None, None]) is None
    assert select([]) is None


def test_select_across_wrap():
    assert select([0x000010, 0xFFFFF0]) == 1


@pytest.mark.parametrize("queues", [48, 64, 80])
def test_select_every_queue_count(queues):
    tags = [1000] * queues
    tags[queues - 1] = 999
    assert select(tags) == queues - 1
    tags[queues - 1] = 1000
    tags[queues - 16] = None
    assert select(tags) == 0
