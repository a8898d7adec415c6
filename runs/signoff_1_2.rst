===================================================
Run signoff-1.2: sign-off of the release 1.2 layout
===================================================

1. What changed
===============

Release 1.2 keeps the outline, pin edges, macro places, targets and margins
of release 1.1, and recovers power (runs/power_1_2.rst).

- RTL: clock gates stand before the selector's held tree levels, the frame
  builder's chain links, the catching registers of the descriptor store and
  the enable registers of the pick loop and the frame list, 1,773 registers
  whose data change in under 5% of cycles (doc/plan.rst, section 11.7). The
  RTL is frozen again at commit 8ad3ee1.
- The registers that catch an SRAM output are placed beside its pin and held
  there through global placement (doc/plan.rst, section 10.2).
- The spare flops take the gated clock of their nearest gated register
  (doc/plan.rst, section 10.6).
- The outline is derived from the placed area of the release 1.1 RTL, so
  the smaller netlist keeps the outline of release 1.1.
- The hand-off's GDS, netlists and SPEF are built and not committed, and a
  committed manifest stands for them (doc/integration.rst, section 1).

The layout was rebuilt from an empty build folder at commit 95425eb
with ``make layout`` (12 minutes 44 seconds at eight threads), its hand-off views
were written and committed (0b74e2c), and ``signoff run
signoff/valance_sched.toml --record`` ran in full on it (31 minutes 34 seconds).

.. image:: img/signoff-1.2.png
   :alt: Routed layout of run signoff-1.2

2. Sign-off
===========

The sign-off command passed, and its last lines were these.

.. code-block:: text

   PASS  rebuilt      13 of 13 items passed, 4 s
   PASS  electrical   19 of 19 items passed, 286 s
   PASS  slack        45 of 45 items passed, 295 s
   PASS  clocks       16 of 16 items passed, 586 s
   PASS  power        4 of 4 items passed, 610 s
   PASS  lvs          11 of 11 items passed, 1093 s
   PASS  drc          3 of 3 items passed, 1665 s
   PASS  faults       6 of 6 items passed, 219 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS valance_sched: 31 passed; not applicable: frozen, levels, record

Its main figures are compared below with those of release 1.1 (run
signoff-1.1).

=====================================  ================  ================
Figure                                 signoff-1.1       signoff-1.2
=====================================  ================  ================
Setup, worst of both modes (ss)        +0.365 ns         +0.370 ns
Hold, worst of both modes (ff)         +0.068 ns         +0.056 ns
Placed cells (taps left out)           41,492            40,882
Standard-cell power (tt)               29.19 mW          17.82 mW
Power on the workload (tt)             109.5 mW          98.0 mW
Clock power, sign-off figure (tt)      10.46 mW          7.23 mW
``clk`` tree buffers (tt)              9.75 mW           6.49 mW
Repair cells other than hold (tt)      7.23 mW           3.07 mW
Standard-cell area, taps and spares    481,722 um2       473,130 um2
aside
``clk`` insertion, mean (ss)           3.533 ns          3.555 ns
``clk`` register skew (ss)             0.339 ns          0.572 ns
Port registers from the mean (ss)      0.196 ns          0.215 ns
Hold buffers                           81                177
Static drop                            0.040%            0.040%
Mutants caught, all and control        29/30, 19/20      29/30, 19/20
=====================================  ================  ================

The worst setup path at ss_100C_1v60 is again the scan output of chain 8,
from ``u_frame_out.skid_write_select[2]`` to ``scan_out[8]``. The worst hold
path at ff_n40C_1v95 runs from a held level register of the selector, on its
gated clock, to a queue index register (+0.056 ns by the flow's final
timing, which equals the sign-off in all six sessions). Hold came 12 ps
below release 1.1's, after 177 hold buffers at the tree stage and none
later.

3. Power and area
=================

``make area-power`` classes every placed cell by what made it and takes its
power from the sign-off's table on the workload at tt_025C_1v80. Both
releases are listed below (cells, um2, mW). Logic counts the flops at the
area of their plain twins, and scan the rest of the scan flops and the scan
buffers.

====================  ==========================  ==========================
Kind                  signoff-1.1                 signoff-1.2
====================  ==========================  ==========================
Logic                 31,106  349,201  11.777     31,572  346,835  8.053
Scan                  794     62,156   0.039      839     62,188   0.029
Clock tree, clk       1,311   22,678   9.751      1,126   21,245   6.488
Clock tree, ring_clk  18      315      0.051      12      272      0.044
Hold repair           81      699      0.086      177     1,127    0.088
Other repair          7,551   45,953   7.233      6,519   40,728   3.068
Port cells            151     592      0.041      151     592      0.039
Spares                429     3,468    0.209      429     3,468    0.007
Taps                  11,738  14,687   0          11,738  14,687   0
Antenna diodes        51      128      0          57      143      0
Standard cells        53,230  499,877  29.188     52,620  491,285  17.816
Macros                10               30.328     10               30.231
====================  ==========================  ==========================

The standard cells take 17.82 mW, 39% below release 1.1 and within the
24.8 mW aimed at. Logic fell by 3.72 mW, since the registers behind the new
gates no longer take their clock at every edge, the ``clk`` tree by
3.26 mW to 6.49 mW, below release 1.0's 9.28 mW, and the other repair cells
by 4.17 mW, since the SRAM read data no longer pass through buffers. The
spare flops take 0.007 mW. The power estimate of the final layout gave
17.59 mW (``make power-estimate POWER_STAGE=12_final``).

With taps and spares aside the standard cells cover 473,130 um2 against
481,722 um2, 8,592 um2 less, where 20,000 um2 less was aimed at. The enable
registers that became plain scan flops behind gates took 2,366 um2 off the
logic, and the other repair cells fell by 5,225 um2. The attempts to take
more off the repair and clock cells are in runs/power_1_2.rst.

4. Clock tree
=============

The project's clock report gives the ``clk`` tree below (registers, ns),
with release 1.1's mean and skew beside each. The registers count the 66
spare flops.

==============  =====  ========  =============  ========  =============
Corner          Count  Min       Mean (1.1)     Max       Skew (1.1)
==============  =====  ========  =============  ========  =============
ss_100C_1v60    8,933  3.276     3.555 (3.534)  3.848     0.572 (0.339)
tt_025C_1v80    8,933  1.812     1.959 (1.956)  2.140     0.329 (0.220)
ff_n40C_1v95    8,933  1.190     1.299 (1.304)  1.419     0.228 (0.159)
==============  =====  ========  =============  ========  =============

By group at ss_100C_1v60, the 7,724 gated registers spread 0.525 ns and
the 1,209 ungated ones 0.492 ns, the west end has a mean of 3.611 ns and the
east end 3.683 ns, and the macro clock pins arrive 0.041 ns before the
registers' mean. The skew is above release 1.1's. The latest registers are
the catching registers beside the east word-1 macro, 30 on one gated clock
along its pins with two pairs of spare flops (3.84 to 3.85 ns), and the
earliest are registers of the ingress and the selector in the middle of the
band (3.28 ns). With 1,773 more registers behind gates, the builder
balances many gated branches against a sparse ungated tree (doc/plan.rst,
section 10.4). The port registers stay within 0.215 ns of the mean at
ss_100C_1v60, where sign-off allows 0.5 ns, and the worst register clock
slew is 114 ps at tt_025C_1v80 against 150 ps.

5. The timing views
===================

``make views-check`` compared 296 port slacks of the views with flat timing
in each of the twelve sessions (two modes, three corners, ideal and driven).
Every input and output came within 10 ps, except those listed below (ideal
drivers, both modes).

================================  ==============  ==============  ==============
Slack, view less flat             ss_100C_1v60    tt_025C_1v80    ff_n40C_1v95
================================  ==============  ==============  ==============
``fr_ready`` input hold, 1.2      -77.0 ps        -51.1 ps        -19.9 ps
``fr_ready`` input hold, 1.1      -78.7 ps        -56.4 ps        -33.3 ps
Worst output setup, 1.2           -8.7 ps         within 10 ps    within 10 ps
                                  (scan_out[2])
``fr_data[30]`` output setup,     -10.2 ps        within 10 ps    within 10 ps
1.1
================================  ==============  ==============  ==============

The ``fr_ready`` miss keeps its cause from release 1.1: the view's hold
constraint for a rising ``fr_ready`` is above the worst that flat timing
finds, its paths pass inverting gates, and the view writer has no option
for it. It is pessimistic, so a top loses margin there and never gains it.
The output setup of ``fr_data`` is now within 3.2 ps (``fr_data[6]``), so
the second miss of release 1.1 is gone, although its cause was not found.
``make signoff`` therefore still ends with the view check failing, on
``fr_ready`` alone, after the sign-off command has passed. The views were
written one corner to a session from constraints without the slow
library's driving cells, as before.

6. The project's own checks
===========================

The project's checks ran on the same layout, each with its failing cases.
Their last lines were these, except the first, which gives the result of the
equivalence check (``make equivalence-final``) in this record's words rather
than as the tool's own verdict line.

.. code-block:: text

   equivalence-final: equivalent, exit code 0, final netlist against the RTL
   0 of 6 sessions differ from sign-off by more than 25 ps
   exception-report: 4278 excepted of 42514 timed endpoints in both modes, as sign-off recorded
   port_wires: 177 ports (108 in, 69 out), 0 failed, 24 exempt, worst distance 21.9 um, worst routed 21.7 um
   utilization: outline  0.4582 from 411856.3 um2, target 0.460 within 0.005
   reset_fanout: PASS build/flow/12_final.v: rst_n only u_core_reset, ring_rst_n only u_ring_reset
   scan_shift: PASS, every chain delivers its sequence after as many cycles as it has flops, with both resets held high
   handoff-repeat: 20 files written twice, byte for byte equal
   handoff_manifest: PASS 7 views of build/flow/handoff equal handoff/valance_sched.manifest in name, size and SHA-256
   power-estimate-negative: the activity table fails a net without its toggle count and a file cut short

The flow's final timing equals the sign-off's in all six sessions, and the
power estimate of the final layout, 17.59 mW, is 1.3% below the sign-off's
17.82 mW.

7. What failed or went unchecked
================================

- The view check misses its bound at ``fr_ready`` input hold (section 5),
  so ``make signoff`` ends with an error after ``SIGNOFF PASS``.
- Standard-cell area fell by 8,592 um2, short of the 20,000 um2 aimed at
  (section 3).
- The ``clk`` tree's skew rose from 0.339 to 0.572 ns at ss_100C_1v60, and
  it misses its skew and insertion aims (section 4).
- Hold at ff_n40C_1v95 fell from +0.068 to +0.056 ns.
- Two runs came before this one. Run signoff-1.2-memories, on the first
  layout with the clock gates (commit fdc51f2), stopped in the sign-off RTL
  check, whose reader left the chain links and catching registers as
  memories while they were arrays written under several gated clocks. The
  RTL of commit 8ad3ee1 writes them as registers of their generate blocks.
  Run signoff-1.2-shrunk, on that RTL, gave ``SIGNOFF PASS`` with 31 checks
  passed, +0.333 ns of setup and +0.038 ns of hold, but the floorplan had
  derived a smaller core (2,235.1 x 1,490.6 um) from the smaller netlist.
  The outline is now derived from release 1.1's placed area, and this run
  is on the layout rebuilt with it. The utilization check judges the
  outline by that area (45.82%) and reports the netlist's own 45.35%.
- The sign-off RTL comparison rests on random cycles where its proof is
  incomplete, as before. The project's own final equivalence proves the
  netlist in full.
- The mutant draw changed with the RTL. Two mutants survive, the same two
  as in release 1.1. A third survivor drawn on an intermediate RTL (an
  access state bit of the register interface) is no longer drawn.
