=============================================
Run clock-top: a designed top of the clk tree
=============================================

1. What was tried
=================

Release 1.0 left the whole ``clk`` tree to the tree builder. Its root sat at
the north pin and fed a 600 um first stage, followed by eight to ten levels
of ``clkbuf_16`` and ``clkbuf_8``. The register skew at ss_100C_1v60 was
0.277 ns around a mean insertion of 3.723 ns (run signoff-closing), and the
builder's skew bound had no effect on it.

This run designs the top of the tree instead (``flow/clock_trunk.tcl``,
selected with ``CLOCK_TOP=designed``). A ``clkbuf_16`` root at the north pin
drives a trunk to the middle of the band. Ten branch buffers there each
drive one wire to a spine buffer, eight along the band and one in each edge
channel. Trunk, branch and spine nets run on met4 and met5 under a rule of
twice the width and twice the spacing. Each spine feeds the tap points of an
8 x 2 grid over the band and of the edge channels, and each tap point has a
buffer for up to 100 registers and macro clock pins and one for up to ten
clock gates, each gate moved to the centre of its registers. The builder
then makes only the trees below the taps and behind the gates. Early taps
and gates get one or two delay cells in front of them, chosen on a global
route inside the tree stage, and tap buffers and gates are then sized in
smaller steps.

The run was made on the branch at commit da100ab, on the placement of
release 1.0 (before the port cells and spare cells of release 1.1) with
release 1.0's hold margins. Its clock picture below shows the trunk, branch
and spine wires with the tap and delay cells.

.. image:: img/clock-top-clock.png
   :alt: Trunk, branches, spines and taps of run clock-top

2. Results
==========

The register groups of the project's clock report are listed below (mean
insertion and skew, ns), for release 1.0 and for this run at each stage.

=============  ==============  ==============  ==============  ==============  ==============
Corner         1.0, tree       1.0, final      clock-top,      clock-top,      clock-top,
               stage                           tree stage      global route    final
=============  ==============  ==============  ==============  ==============  ==============
ss_100C_1v60   3.569 / 0.181   3.723 / 0.277   3.046 / 0.352   3.093 / 0.230   3.200 / 0.386
tt_025C_1v80   2.054 / 0.112   2.058 / 0.196   1.743 / 0.190   1.776 / 0.166   1.784 / 0.280
ff_n40C_1v95   1.423 / 0.091   1.370 / 0.146   1.196 / 0.133   1.221 / 0.144   1.189 / 0.191
=============  ==============  ==============  ==============  ==============  ==============

The tree itself is compared below on the final layouts, with the power of
the clock group from OpenROAD's ``report_power`` at tt_025C_1v80 with its
default activity (not the workload of the sign-off).

====================  ===================  ====================================
Figure                Release 1.0          clock-top
====================  ===================  ====================================
Tree cells            948 (19,830 um2)     1,880 (36,499 um2): 1,174 from the
                                           builder, 611 delay cells, 74 taps,
                                           21 trunk, branch and spine buffers
Clock power           12.8 mW of 113 mW    17.9 mW of 119 mW
Setup, ss_100C_1v60   +0.382 ns            +0.528 ns
Hold, ff_n40C_1v95    +0.170 ns            +0.153 ns
====================  ===================  ====================================

The designed top cut the mean insertion at ss_100C_1v60 by 14%, short of
the fifth that was aimed at, and raised the register skew from 0.277 to
0.386 ns against the 0.20 ns aim. It doubled the tree's cells and raised
its power by 40%. The layout routed without overflow or violation. The
successive versions of the branch gave the final figures below at
ss_100C_1v60.

=======  ===========================================  ==================
Commit   Change                                       Mean / skew (ns)
=======  ===========================================  ==================
3624072  delay cells beside the taps                  3.150 / 0.499
4b3b620  a branch for each half of the band           3.181 / 0.618
b469d27  spines of their own in the edge channels     3.428 / 0.409
09ff778  one branch wire for each spine               3.069 / 0.644
32223f0  delay cells chosen on a global route         3.108 / 0.420
d108df6  gated registers trimmed gate by gate         3.200 / 0.370
da100ab  one table of delay cells                     3.200 / 0.386
=======  ===========================================  ==================

3. What limits it
=================

The clock reports of the tree and final stages point to four causes.

- The wires to the edge-channel spines cross or pass round the terminal map
  and the frame list. The router left parts of them on met3 and met4 with
  detours, so those taps arrive about 0.15 ns late (3.363 and 3.326 ns
  against 3.143 to 3.221 ns for the band's taps).
- The builder's local trees spread 0.1 to 0.2 ns inside one tap, most in
  the 22 um rows of the edge channels.
- The delay a cell adds depends on where it stands, so the rounds that pick
  the delay cells kept changing about 100 of them each.
- Estimates from the placement and from the global routes missed the slow
  edges of the long trunk and branch wires, so every final run came out
  0.15 to 0.3 ns more skewed than the tree stage foretold.

The designed top was also tried twice on the placement of release 1.1,
with its port cells, spare cells and hold margins. At commit 3624072 it
routed, with a register skew of 0.678 ns at ss_100C_1v60 around 3.397 ns.
At da100ab the global route overflowed by one track in the band, where the
gate taps add clock wires, and the run stopped there. The designed top is
kept as a setting, and the tree builder alone builds the tree of release
1.1 (runs/signoff_1_1.rst).
