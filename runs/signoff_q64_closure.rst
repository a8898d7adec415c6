========================================================================
Run signoff-q64-closure: closure of the derivative ``valance_sched_q64``
========================================================================

1. What changed
===============

The derivative keeps the outline of run place-q64 (core 2,272.86 x
1,515.04 um, die 2,293.10 x 1,536.80 um, 3,524,036 um2), its pin edges,
macro places, targets and margins. Two flow settings differ from the
48-queue block, each chosen by block in the flow settings, so that
``valance_sched`` keeps the flow of its release 1.2.

- The scan chains keep the flops behind each clock gate together
  (commit 67a9a50, section 2).
- Each clock gate that stands over 50 um from the centre of its registers is
  moved there before the tree is built (commit 00275ca, section 3).

The testbench agents now act on the falling clock edge itself (commit
ae58b2a, doc/test_plan.rst section 10), with every run's log unchanged.

The layout was rebuilt into an empty build folder at commit b72a3af with
``make BLOCK=valance_sched_q64 layout handoff``, its hand-off views were
committed (9789e2f), and ``signoff run signoff/valance_sched_q64.toml
--record`` ran in full on it. The views built from this empty folder are
byte-equal to those of the first build of the same flow (run
layout-q64-v2, the same manifest).

.. image:: img/signoff-q64-closure.png
   :alt: Routed layout of run signoff-q64-closure

The arrangement is that of run signoff-q64. The band holds the logic between
the macro rows, and the channels at the die edges hold only taps and spares.

2. Scan hold at its cause
=========================

2.1 The hold paths by class
---------------------------

The layout of run signoff-q64 was rebuilt at commit aa7d6d2 (run
layout-q64-base, manifest equal to the committed one) and read with
``make hold-paths``. Each hold buffer is followed to the pin that it
delays, and the worst hold path to that pin gives its launching and
capturing registers and the clock gates behind them. The counts are those of
the final layout in shift mode at ff_n40C_1v95.

=====================================  ==========  ============  ===============
Class of the delayed pin               Endpoints   Hold buffers  Of which shift
=====================================  ==========  ============  ===============
Shift, from one gate to another        506         712           all
Shift, gated to ungated                105         184           all
Shift, ungated to gated                53          68            all
Shift, ungated to ungated              13          22            all
Functional, between registers          69          68            none
Input ports (``tm_desc``, ``acm_*``)   69          121           2
Other (buffer inputs)                  16          18            none
=====================================  ==========  ============  ===============

Of the 10,079 shift hops, 5,622 ran from a flop behind one clock gate to a
flop behind another, 3,477 stayed under one leaf buffer and 144 behind one
gate. No hop under one leaf or behind one gate needed a buffer. The chains
were stitched by location in serpentine bands, and head tags, open-frame
registers, held tree levels and counters of neighbouring queues lie
interleaved there, each behind its own gate, so a chain changed gate at
most turns.

The worst paths of the three shift classes are listed below, with the
clock network delays of the worst hold path at ff_n40C_1v95 in the final
layout of run layout-q64-base (ns). The timer gives back between 0.034 and
0.051 ns of pessimism on their common part.

==========================================  =============================================  ======  =======  ==========
Capture, launch                             Branches (launch, capture)                     Launch  Capture  Later by
==========================================  =============================================  ======  =======  ==========
``g_open[14].tail[1]``, ``g_open[12]``      record gates of open frames 12 and 14          1.536   1.736    0.166
``g_queue[16].index[4]``, ``g_queue[20]``   head gates of queues 20 and 16                 1.535   1.753    0.184
``g_queue[56].tag[8]``, ``g_tree[31]``      selector level gate, tag gate of queue 56      1.545   1.752    0.155
``walk_word[1]``, ``g_link[1].link[0]``     word gate of link 1, ungated leaf              1.513   1.780    0.233
``request_address[6]``, ``g_link[33]``      word gate of link 33, ungated leaf             1.536   1.780    0.211
``g_open[2].count[9]``, ``list_target[1]``  ungated leaf, record gate of open frame 2       1.538   1.727    0.156
==========================================  =============================================  ======  =======  ==========

"Later by" is the capture latency less the launch latency and the pessimism
given back, which the derates set (section 3.3). A shift hop has only the
flop's clock-to-output and a wire, about 0.2 ns at this corner, against a
hold check of 0.05 ns uncertainty and the margins of the flow, so a hop
between two branches that part at the root needs padding.

Most of the buffers came after routing. The tree stage's hold repair, with
its margin of 0.095 ns on the placement estimate, added 185. After routing
the worst hold slack was +0.023 ns, under the repair's margin of 0.030 ns
(the SRAMs' early check factor and the views check's tolerance), and the
repair after routing added 1,009 buffers to the endpoints between 0.023 and
0.030 ns. The 48-queue block ended routing at +0.056 ns and needed none
there.

2.2 The fix
-----------

The cause is the chain order, so the order was changed and no margin was.
In each chain's band the flops behind one clock gate now form one unit at
their centre, the chain passes the units in the same serpentine, and it
visits every flop of a unit before it leaves (commit 67a9a50). The chains
keep their stripes of equal count: nine of 1,100 or 1,101 flops on ``clk``
and one of 187 on ``ring_clk``. Lock-up latches and a rebalanced tree were
not needed once the crossings were few.

==========================================  ===================  =====================
Shift hops in the final layout              signoff-q64          signoff-q64-closure
==========================================  ===================  =====================
Under one leaf buffer                       3,477                8,277
Behind one gate                             144                  872
Between two gates                           5,622                395
Gated and ungated, either way               528                  117
Ungated to ungated                          308                  418
Hops with hold buffers                      677                  4
==========================================  ===================  =====================

After routing the worst hold slack was +0.060 ns, and the repair after
routing added nothing. The order alone, with the tree of run signoff-q64,
gave 71 hold buffers (run layout-q64-gates).

==================  =============  =============  =====================
Hold buffers        signoff-1.2    signoff-q64    signoff-q64-closure
==================  =============  =============  =====================
Count               177            1,194          78
Area                1,127 um2      4,996 um2      693 um2
Power, workload     0.088 mW       0.128 mW       0.077 mW
==================  =============  =============  =====================

Of the 78, 67 delay input ports whose minimum delay is zero against a clock
of 1.45 ns at ff_n40C_1v95, as the 66 of the 48-queue block do. The aim of
at most 250 is met. The power of the 1,194 buffers of run signoff-q64 was
not measured in that run. It comes from run power-q64-base, the sign-off's
power check alone on the layout of run layout-q64-base (100.59 mW in all,
against 100.6 mW in run signoff-q64).

3. Clock tree
=============

3.1 Level by level
------------------

``make clock-levels`` walks the ``clk`` tree from the port. The tables give
each level's cells, the mean delay of its cells and the mean arrival at
their outputs at ss_100C_1v60 (late, ns), from the extracted parasitics of
each final layout. Level 1 is the root buffer at the port, 3 um from the
pin at the middle of the north edge.

=====  ====================================  ====================================  ====================================
Level  signoff-1.2 (48 queues)               layout-q64-base (signoff-q64)         signoff-q64-closure
=====  ====================================  ====================================  ====================================
1      root, 0.431, at 0.477                 root, 0.396, at 0.442                 root, 0.440, at 0.486
2      2 buffers, 0.447, at 0.963            1 buffer, 0.483, at 0.950             2 buffers, 0.435, at 0.960
3      4 buffers, 0.343, at 1.315            2 buffers, 0.482, at 1.437            4 buffers, 0.292, at 1.259
4      7 buffers, 0.387, at 1.722            4 buffers, 0.519, at 1.975            6 buffers, 0.274, at 1.549
5      12 buffers, 2 gates, 0.398, at 2.155  15 buffers, 0.352, at 2.345           10 buffers, 0.265, at 1.817
6      29 buffers, 1 gate, 0.358, at 2.543   17 buffers, 0.234, at 2.595           14 buffers, 0.249, at 2.082
7      60 buffers, 46 gates, 0.367, at 2.92  17 buffers, 0.263, at 2.859           20 buffers, 0.253, at 2.356
8      157 buffers, 189 gates, at 3.357      22 buffers, 2 gates, at 3.223         32 buffers, 1 gate, at 2.691
9      443 buffers, 151 gates, at 3.631      38 buffers, 10 gates, at 3.705        57 buffers, 11 gates, at 3.079
10     410 buffers, at 3.774                 64 buffers, 135 gates, at 4.156       89 buffers, 84 gates, at 3.482
11                                           289 buffers, 157 gates, at 4.470      238 buffers, 176 gates, at 3.854
12                                           608 buffers, 149 gates, at 4.657      522 buffers, 157 gates, at 4.028
13                                           311 buffers, at 4.738                 377 buffers, 22 gates, at 4.147
14                                           7 buffers, at 4.960                   18 buffers, 2 gates, at 4.180
=====  ====================================  ====================================  ====================================

In the 48-queue block the gates hang at levels 5 to 9 and the registers at
levels 8 to 10. In the derivative the gates hang at levels 8 to 12 (8 to 14
in the closure) and the registers at 11 to 14. The root and the first level take the same 0.95 ns in
all three trees, so the port and the root's wire into the band are not the
cause.

3.2 Where the extra depth comes from
------------------------------------

The builder balances every register against the latest branch, and the
cells that only delay a branch show how far the others were held back. A
cell that drives one other clock cell is counted as such a delay cell
below.

==================================  ============  ================  =====================
Clock pins by delay cells in path   signoff-1.2   layout-q64-base   signoff-q64-closure
==================================  ============  ================  =====================
0 or 1                              4,658         125               1,125
2                                   3,078         1,027             839
3                                   1,179         2,074             1,344
4 and more                          39            6,764             6,684
==================================  ============  ================  =====================

In the derivative two thirds of the clock pins carry four or more delay cells.
The latest branches were gated groups whose gate stood far from its
registers. Placement leaves a gate where its enable logic pulls it, a median
59 um and at most 606 um from the centre of its registers, and the builder
then spends levels behind the gate to reach them. The groups are larger
than at 48 queues, such as the selector's low level gate (608 registers
against 460), and 8,743 of the 9,968 registers are gated. Each gate that
stands over 50 um from the centre of its registers is now moved there
before the tree is built (254 of 453 gates), and the legalizer places it.
Moving every gate raised one global-route edge over capacity in the head
tag array (run layout-q64-move), so the closer gates stay where placement
put them.

Other ways were tried on the tree stage alone, from the same placement, and
judged by the builder's own latency figures (ns). They are not in the flow.

====================================================  =================  =====  ==============
Tree stage run                                        Latency            Skew   Result
====================================================  =================  =====  ==============
cts-q64-gates, builder as in signoff-q64              4.105 to 4.499     0.394  reference
cts-q64-e1, buffers at most 800 um apart              3.849 to 4.129     0.280  not kept
cts-q64-e5, buffers at most 600 um apart              3.992 to 4.285     0.293  not kept
cts-q64-e8, every gate at its registers               3.727 to 4.009     0.282  overflow
cts-q64-e10, gates cloned by the builder              3.560 to 3.824     0.264  not kept
cts-q64-e12, no 4x buffers, every gate moved          3.881 to 4.141     0.260  not kept
cts-q64-e13, gates over 50 um moved                   3.809 to 4.187     0.377  kept
layout-q64-designed, trunk, spines and taps (1)       3.401 to 5.219     1.818  overflow
====================================================  =================  =====  ==============

(1) From the project's clock report on the tree stage's placement estimate,
since the designed top has no single latency figure of the builder.

A longer distance between buffers gave no change at 1,000 and 1,200 um and
a deeper tree at 250 um. The builder's copies of clock gates (866 copies)
gave the shortest tree, but change the netlist at 866 places, which the
equivalence and scan checks of the release would then have to accept, and
were left out. The designed top of the flow, tuned on the 48-queue block,
left some gated registers 1.5 ns late and overflowed at global route by two
tracks.

3.3 What the derates take
-------------------------

The constraints derate every clock cell and wire by 5% early and late. On
a path whose two clock paths part just below the root, the derates take
about a tenth of the insertion from its setup slack at ss_100C_1v60, and a
tenth of the fast corner's insertion from its hold slack, less what the
timer gives back on the common part. The worst hold path of shift mode at
ff_n40C_1v95 is listed as a measured case.

==========================================  =============  ================  =====================
Derates on the uncommon part                signoff-1.2    layout-q64-base   signoff-q64-closure
==========================================  =============  ================  =====================
Setup at ss, bound from the mean insertion  0.356 ns       0.451 ns          0.396 ns
Hold at ff, bound from the mean insertion   0.130 ns       0.164 ns          0.145 ns
Worst shift hold path at ff                 0.071 ns       0.057 ns          0.094 ns
==========================================  =============  ================  =====================

The last row is worked out from the path's derated clock arrivals and the
pessimism given back (launch 1.554 and capture 1.752 ns with 0.108 ns given
back in layout-q64-base, 1.326 and 1.553 ns with 0.050 ns in the closure).

3.4 Result
----------

The project's clock report gives the following for ``clk`` (ns).

==================================  ===========  ============  =====================
Figure                              signoff-1.2  signoff-q64   signoff-q64-closure
==================================  ===========  ============  =====================
Mean insertion, ss_100C_1v60        3.555        4.509         3.963
Register skew, ss_100C_1v60         0.572        0.365         0.356
Port registers from the mean, ss    0.214        0.237         0.171
Mean insertion, ff_n40C_1v95        1.299        1.640         1.451
Register skew, ff_n40C_1v95         0.228        0.137         0.152
Largest register slew, tt           114 ps       114 ps        117 ps
==================================  ===========  ============  =====================

The skew aim of 0.365 ns is met. The insertion aim of 3.555 ns is missed by
0.408 ns. What remains is the depth above the gates: the derivative's gates
hang three levels lower than the 48-queue block's, behind light stages of
0.25 to 0.29 ns each (levels 3 to 7). The skew lies among the gated
registers (0.356 ns, against 0.310 ns among the ungated ones), whose gates
hang at levels 8 to 14. The latest register, ``g_queue[60].tag[1]`` at
4.367 ns, sits behind a tag gate at level 10 with two buffers behind it.
The builder estimated 0.377 ns of skew before routing.

4. Timing views check
=====================

In run signoff-q64 the views gave ``scan_out[2]`` and ``scan_out[5]`` output
setup 10 and 11 ps less than flat timing at ss_100C_1v60. Rebuilt at commit
aa7d6d2 (run layout-q64-base) the check found the same two misses, and read
with a flat report the two paths were the ones with the longest wire behind
the port cell. A ``buf_4`` from repair drove 0.130 and 0.134 pF to the port
cell (``buf_2``), whose input then slewed in 0.57 ns. On ``scan_out[3]``,
within the bound, the same kind of buffer drove 0.072 pF. The view holds the whole path
from the clock pin in one table over clock slew and load, and it gave 10 to
11 ps less on these two.

In the closure ``scan_out[2]`` and ``scan_out[5]`` have 0.112 and 0.122 pF
there, with slews of 0.49 and 0.39 ns. The views check passed in both modes
at all three corners, 296 slacks each. The closest are at ss_100C_1v60:
``scan_out[2]`` output setup 9.2 ps in ``func`` and 9.7 ps with the driving
cell (reported only), and ``fr_data[36]`` 8.6 ps. At tt and ff every port is
within 3.7 ps. The views give output setup at the slow corner up to about
9 ps less than flat timing on the longer output paths in general, and the
two misses were the tail of that. The cause was not removed in the view
generation or at the port cell, so the check passes with 0.8 ps to spare,
and a longer wire behind a port cell can bring the miss back. That is listed
open.

5. Sign-off
===========

5.1 The command's verdict
-------------------------

The sign-off command passed, and its last lines were these.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 398 s
   PASS  rtl          7 of 7 items passed, 416 s
   PASS  lvs          11 of 11 items passed, 562 s
   PASS  drc          3 of 3 items passed, 876 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   PASS  faults       7 of 7 items passed, 188 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS valance_sched_q64: 31 passed; not applicable: frozen, levels, record

The mutants check caught 29 of 30 and 19 of 20. The survivors are
``selector.sv:61`` (all) and ``cfg_regs.sv:181`` (control), as in run
function-q64. Coverage was 100% of lines and branches. The goals check
found the die at 3,524,036 um2 within the goal of 3,454,000 to 3,533,000
um2.

5.2 Timing
----------

Setup and hold are met at every corner in both modes (ns).

==============================  ===========  ============  ====================  ======================================================
Figure                          signoff-1.2  signoff-q64   signoff-q64-closure   Worst path of the closure
==============================  ===========  ============  ====================  ======================================================
Setup, both modes, ss           +0.370       +0.141        +0.440                ``u_ingress.s2_handle[3]`` to ``scan_out[0]``, func
Hold, both modes, ff            +0.056       +0.079        +0.060                ``g_link[3].link[0]`` to ``walk_word[1]`` SCD, both
==============================  ===========  ============  ====================  ======================================================

The worst setup path is a port path. ``scan_out[0]`` carries the 10 ns
output budget of the scan ports in both modes, and the path meets it with
0.440 ns to spare. The worst path into a register starts at ``scan_in[1]``,
with the same 10 ns input budget, and has +0.452 ns. In ``shift`` the worst
setup slack is +22.952 ns, from the terminal map's read data to its catching
register. The worst hold path is a shift hop from a link word of the frame
builder to the output walk registers, the same in both modes.

5.3 Cells, area and power by kind
---------------------------------

``make area-power`` classes every placed cell by what made it and takes its
power from the sign-off's table on the workload at tt_025C_1v80 (cells,
um2, mW). Logic counts the flops at the area of their plain twins, and scan
the rest of the scan flops and the scan buffers. The
column of run signoff-q64 comes from run power-q64-base, the sign-off's power
check alone on the layout of run layout-q64-base.

====================  ==========================  ==========================  ==========================
Kind                  signoff-1.2                 signoff-q64                 signoff-q64-closure
====================  ==========================  ==========================  ==========================
Logic                 31,572  346,835  8.053      35,533  387,701  8.588      35,600  388,115  8.615
Scan                  839     62,188   0.029      916     69,314   0.026      992     69,622   0.010
Clock tree, clk       1,126   21,245   6.488      1,397   25,227   7.959      1,390   27,652   9.084
Clock tree, ring_clk  12      272      0.044      11      264      0.045      17      363      0.056
Hold repair           177     1,127    0.088      1,194   4,996    0.128      78      693      0.077
Other repair          6,519   40,728   3.068      8,901   52,902   3.521      9,022   56,547   3.625
Port cells            151     592      0.039      151     592      0.040      151     592      0.039
Spares                429     3,468    0.007      429     3,468    0.011      429     3,468    0.011
Taps                  11,738  14,687   0          13,228  16,551   0          13,228  16,551   0
Antenna diodes        57      143      0          49      123      0          68      170      0
Standard cells        52,620  491,285  17.816     61,809  561,137  20.319     60,975  563,772  21.517
Macros                10               30.231     10               30.274     10               30.279
====================  ==========================  ==========================  ==========================

The 453 clock gates of the closure take 0.840 mW. Against run signoff-q64
the hold buffers take 0.051 mW less and the ``clk`` tree buffers 1.125 mW
more, with 2,425 um2 more of tree buffers. The standard cells take
21.52 mW, within the 24.8 mW aimed at for release 1.2, and the ``clk`` tree
buffers 9.08 mW, within release 1.2's aim of 9.28 mW. The sign-off's clock
figure, the tree with the gates, is 9.98 mW, and the whole block takes
101.8 mW on the workload, of which the SRAMs' read and write energy gives
most.

5.4 Layout figures
------------------

=====================================  ============  ============  =====================
Figure                                 signoff-1.2   signoff-q64   signoff-q64-closure
=====================================  ============  ============  =====================
Die area                               3,421,869     3,524,036     3,524,036 um2
Cell area (sign-off)                   476,598       544,586       547,221 um2
Wire length                            2.391 m       2.744 m       2.830 m
Static drop, VDD and VSS               0.040%        0.040%        0.039% and 0.040%
Router violations                      0             0             0
=====================================  ============  ============  =====================

The static drop is 0.701 mV on ``VDD`` and 0.713 mV on ``VSS``, within 3%.
The wire is 3% longer than in run signoff-q64. The share of the scan wires
in it was not measured.

6. Not run and open
===================

- The project's own checks on this layout (equivalence of the final netlist,
  scan shift, resets, port cells, spares, 512x32) run in the release runs
  and are reported with them (runs/release.rst, section 4).
- The insertion aim of 3.555 ns is missed by 0.408 ns (section 3.4).
- The views check passes with 0.8 ps to spare at ``scan_out[2]``, and its
  two misses of run signoff-q64 were not removed at their cause (section 4).
- Gate-level simulation with the testbench agents on the clock edge ran in
  the sign-off's gatesim check of run gatesim-q64-agents (22 of 22) and in
  the release runs.
