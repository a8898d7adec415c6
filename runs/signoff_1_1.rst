===================================================
Run signoff-1.1: sign-off of the release 1.1 layout
===================================================

1. What changed
===============

Release 1.1 keeps the frozen RTL of commit 478bba6, the outline, the pin
edges and the targets of release 1.0, and changes the layout as follows.

- Each input's buffer and each output's driving buffer is fixed within a
  few microns of its pin before global placement, the scan port buffers when
  the chains are stitched, and each clock's root buffer once its tree is
  built. The port registers are held beside them through global placement
  (doc/plan.rst, section 10.2).
- 33 groups of 13 spare cells are fixed over the rows before placement and
  kept from the repairs (doc/plan.rst, section 10.6).
- Each hold repair works to a margin built from its parts: 95 ps at the
  tree stage, 70 ps at global route and 30 ps after routing, in place of
  150 ps at each (doc/plan.rst, section 11.5).
- A designed top of the ``clk`` tree was built and measured, and is kept as
  a setting. The tree builder alone builds the tree of this release (run
  clock-top, runs/clock_top.rst).

The layout was rebuilt from an empty build folder at commit ebe0aef with
``make layout equivalence-final route-tests own-checks own-checks-negative``
(9 minutes 42 seconds at eight threads), its hand-off views were written and
committed (8967efe), and ``signoff run signoff/valance_sched.toml --record``
ran in full on it (25 minutes).

.. image:: img/signoff-1.1.png
   :alt: Routed layout of run signoff-1.1

2. Sign-off
===========

The sign-off command passed, and its last lines were these.

.. code-block:: text

   PASS  rebuilt      19 of 19 items passed, 8 s
   PASS  electrical   19 of 19 items passed, 270 s
   PASS  slack        45 of 45 items passed, 274 s
   PASS  clocks       16 of 16 items passed, 455 s
   PASS  lvs          11 of 11 items passed, 862 s
   PASS  drc          3 of 3 items passed, 1335 s
   PASS  faults       6 of 6 items passed, 155 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS valance_sched: 31 passed; not applicable: frozen, levels, record

Its main figures are compared below with those of release 1.0 (run
signoff-closing).

=====================================  ================  ================
Figure                                 signoff-closing   signoff-1.1
=====================================  ================  ================
Setup, worst of both modes (ss)        +0.382 ns         +0.365 ns
Hold, worst of both modes (ff)         +0.170 ns         +0.068 ns
Placed cells (taps left out)           43,113            41,492
Standard-cell area (taps left out)     486,958 um2       485,190 um2
Power on the workload (tt)             108.4 mW          109.5 mW
Clock tree power (tt)                  9.28 mW           10.46 mW
``clk`` insertion, mean (ss)           3.722 ns          3.533 ns
``clk`` register skew (ss)             0.277 ns          0.339 ns
Port registers from the mean (ss)      0.153 ns          0.196 ns
Static drop                            0.040%            0.040%
Mutants caught, all and control        29/30, 19/20      29/30, 19/20
=====================================  ================  ================

The worst setup path at ss_100C_1v60 runs in mode ``func`` from the last
flop of chain 8 (``u_frame_out.skid_write_select[0]``) to ``scan_out[8]``,
whose buffer now stands at the pin with the long wire ahead of it. Release
1.0 had the buffer beside the flop. The flow's final timing equals these
figures in all six sessions.

3. Port cells and the timing views
==================================

The project's port wire check passed on the final DEF. Release 1.0 failed it
on 92 ports, with ``tm_valid``'s cell 399 um from its pin.

.. code-block:: text

   port_wires: 177 ports (108 in, 69 out), 0 failed, 24 exempt, worst distance 21.9 um, worst routed 21.7 um
   port_wires: PASS

The 24 exempt inputs are those that the specification leaves unused. The
worst distances are the clock roots (21.9 um for ``ring_clk``, 18.5 um for
``clk``), and the worst port buffer stands 15.3 um from its pin.

``make views-check`` compared 296 port slacks of the views with flat timing
in each of the twelve sessions (two modes, three corners, ideal and driven).
Every input and output came within 10 ps, except the two listed below in
each mode (ideal drivers).

================================  ==============  ==============  ==============
Slack, view less flat             ss_100C_1v60    tt_025C_1v80    ff_n40C_1v95
================================  ==============  ==============  ==============
``fr_ready`` input hold           -78.7 ps        -56.4 ps        -33.3 ps
``fr_data[30]`` output setup      -10.2 ps        within 10 ps    within 10 ps
================================  ==============  ==============  ==============

With the constraints' ``buf_4`` driver the traffic manager inputs now come
within 1.6 ps of flat timing, where release 1.0 read up to 37 ps more hold
in the top at ``tm_desc[22]``. Both misses are pessimistic, so a top loses
margin there and never gains it. The ``fr_ready`` view's hold constraint for
a rising input is above the worst that flat timing finds for a rising
``fr_ready``, while its falling constraint equals flat timing. Its paths pass
inverting gates (``o21ai``, ``o32a`` and ``o22ai``) between the port buffer
and the skid register, and the view writer has no option that changes how it
pairs the transitions. The miss was 17 to 20 ps at tt and ff in run
route-ports and grew with the final layout. The cause of the 0.2 ps over the
bound at ``fr_data[30]`` was not found. ``make signoff`` therefore still ends
with the view check failing, after the sign-off command has passed.

4. Clock tree
=============

The project's clock report gives the ``clk`` tree below (registers, ns). The
registers count the 66 spare flops.

==============  =====  ========  =========  ========  =========
Corner          Count  Min       Mean       Max       Skew
==============  =====  ========  =========  ========  =========
ss_100C_1v60    8925   3.390     3.534      3.730     0.339
tt_025C_1v80    8925   1.872     1.956      2.092     0.220
ff_n40C_1v95    8925   1.245     1.304      1.404     0.159
==============  =====  ========  =========  ========  =========

The tree misses the 0.20 ns skew and the 3.0 ns insertion aimed at. Its
mean insertion is 5% below release 1.0's. The port registers now stand at
the edges, where the band's far ends arrive late, and the first layout with
port cells came out at 0.347 ns (run route-ports). The ungated registers
spread 0.339 ns, the gated ones 0.278 ns, and the east end arrives
0.065 ns after the mean. The designed top of run clock-top cut the insertion
to 3.200 ns but left 0.386 ns of skew and doubled the tree (doc/plan.rst,
section 10.4).

5. Hold margins and hold buffers
================================

With the margins of doc/plan.rst, section 11.5, the tree stage added 81 hold
buffers, and neither global route nor the repair after routing added one.
The routed layout had +0.068 ns of hold at ff_n40C_1v95 before that repair,
over its 30 ps margin. The hold buffers of both releases are listed below
by the stage that added them (``make area-power``, power on the workload at
tt_025C_1v80).

============  ============================  ============================
Stage         signoff-closing               signoff-1.1
============  ============================  ============================
Tree          305, 1,177 um2, 0.008 mW      81, 699 um2, 0.086 mW
Global route  64, 242 um2, 0.002 mW         0
After route   2,485, 9,848 um2, 0.093 mW    0
Total         2,854, 11,267 um2, 0.104 mW   81, 699 um2, 0.086 mW
============  ============================  ============================

6. Area and power by kind
=========================

``make area-power`` classes every placed cell by what made it and takes its
power from the sign-off's table on the workload at tt_025C_1v80. Both
releases are listed below (cells, um2, mW). Logic counts the flops at the
area of their plain twins, and scan the rest of the scan flops and the scan
buffers.

====================  ==========================  ==========================
Kind                  signoff-closing             signoff-1.1
====================  ==========================  ==========================
Logic                 30,667  346,072  11.764     31,106  349,201  11.777
Scan                  782     62,047   0.030      794     62,156   0.039
Clock tree, clk       934     19,480   8.562      1,311   22,678   9.751
Clock tree, ring_clk  14      350      0.048      18      315      0.051
Hold repair           2,854   11,267   0.104      81      699      0.086
Other repair          7,646   46,362   7.403      7,551   45,953   7.233
Port cells            153     1,222    0.152      151     592      0.041
Spares                0       0        0          429     3,468    0.209
Taps                  11,738  14,687   0          11,738  14,687   0
Antenna diodes        63      158      0          51      128      0
Standard cells        54,851  501,645  28.063     53,230  499,877  29.188
Macros                10               30.309     10               30.328
====================  ==========================  ==========================

The standard cells lost 1,768 um2 in all, after 3,468 um2 of spare cells, and
the hold buffers fell from 2,854 to 81. The clock tree's power rose by
1.19 mW instead of falling by the tenth (0.93 mW) that was aimed at. The
tree of run route-ports, whose spare flops had their clocks tied, took
9.69 mW by the same sign-off power check, so the 66 clocked spare flops,
spread as far as the die's corners, cost the tree about 0.78 mW. The rest,
0.41 mW over release 1.0, follows the port registers to the edges. The
clock gates take 0.661 mW, as before.

7. What failed or went unchecked
================================

- The view check misses its bound at ``fr_ready`` input hold and at
  ``fr_data[30]`` output setup (section 3), so ``make signoff`` ends with an
  error after ``SIGNOFF PASS``.
- The ``clk`` tree misses its skew and insertion aims (section 4), and its
  power rose (section 6).
- Setup at ss_100C_1v60 fell from +0.382 to +0.365 ns, on the scan output
  path of section 2.
- The sign-off RTL comparison rests on random cycles for 31 of 27,744
  compare points, as before. The project's own final equivalence proves the
  netlist in full.
- Run route-ports was checked by the flow's final timing, the view check and
  the sign-off power check alone, and its figures appear only here and in
  doc/plan.rst, section 10.4.
