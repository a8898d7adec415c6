=====================================================
Run bench-1: picks held back by closes without a pick
=====================================================

1. What failed
==============

The first run of the testbench on the whole RTL passed four of its nine runs.
The other five failed on the same kind of error, of which a few lines are
below.

::

    BENCH ERROR [workload / phase 3] cycle 38082: pick took queue 12 with tag
        135209..135246 over queue 51 with tag 135123..135188, whose MODCOD was
        last picked at 38072
    BENCH ERROR [hazards / hazards 1 and 2] hazard 1, enqueue 8 cycles behind:
        picks at 11143 and 11154, expected 11143 and 11151

2. Cause and fix
================

A close that no pick causes (a late frame, a full frame waiting for an entry,
a full frame list) first took its MODCOD out of the eligible mask, waited for
a cycle in which no pick could touch the MODCOD, and then closed the frame.
With every latency bound at zero each picked MODCOD went through this after
every pick and left the mask for 5 to 15 cycles. The selector then took a
later tag from another queue, and a descriptor enqueued behind a pick of its
queue's only packet was picked up to 3 cycles late. A probe of hazard 1 at an
offset of 8 showed MODCOD 0 out of the mask in cycles 10328 to 10330 while the
new head was eligible from 10328.

The frame builder now makes such a close in one cycle. It takes the lowest
MODCOD that has a free entry and no pick in P3 or P4, closes a candidate only
while both its entries are free, and counts the entry that the close takes in
the mask registered in that cycle (commit 416acf5). A MODCOD now leaves the
mask only when the close leaves it no free entry. The same commit raises a
refilled head tag that lies behind V to V, as the tag-range argument of the
plan needs.

=============  ===========  ===========
Bench run      Before       After
=============  ===========  ===========
workload       63 errors    pass
resets         391 errors   pass
hazards        45 errors    pass
review         3 errors     pass
closes         562 errors   pass
other four     pass         pass
=============  ===========  ===========

3. Mutants
==========

With all runs passing, the sign-off command's mutant check caught 24 of 30
mutants over all modules (80%, the bar is 85%) and passed the control-logic
draw. Two stall tests were added for survivors: a late frame must wait
behind another MODCOD's close while both its entries are taken, and a full
close waiting for an entry must not touch another MODCOD's open frame. Each
was seen to fail on its mutant applied by hand. Of the other survivors, a
lost reset of the frame output's memory-stage valid cannot show, because the
clock runs during reset and the stage follows a register that is reset.

4. Not checked
==============

The raise of a refilled tag to V cannot be seen at the ports in the bench's
runs. Only an RTL assertion covers it.
