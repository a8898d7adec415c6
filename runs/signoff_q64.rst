=====================================================================
Runs signoff-q64-a and signoff-q64: first full pass of the derivative
=====================================================================

1. What was built
=================

The derivative ``valance_sched_q64`` (64 queues, plan section 13) was taken
through its first full pass with the flow, constraints and margins of
release 1.2 and nothing tuned for it. Its outline came from its first
placement by the plan's rule (run place-q64, 459,568 um2 of standard cells
at 46% and 3:2), and two outlines of that area were judged at global route
(runs groute-q64 and groute-q64-narrow, plan section 13.3). The rule's
outline routed globally without overflow and was kept.

=======================  =========================================
Item                     Value
=======================  =========================================
Core                     2,272.86 x 1,515.04 um
Die                      2,293.10 x 1,536.80 um, 3,524,036 um2
Starting utilization     45.97% (floorplan check)
Scan chains              9 on ``clk`` of 1,100 or 1,101 flops, 1 on
                         ``ring_clk`` of 187 flops, one on each of
                         the ten scan ports
Layout                   ``make BLOCK=valance_sched_q64 layout`` at
                         commit c683b57, then ``handoff``
=======================  =========================================

.. image:: img/layout-q64.png
   :alt: Routed layout of run layout-q64

The picture is the routed layout of run layout-q64: the arrangement of
release 1.2 in the derivative's own outline, with the band full of logic and
the channels between the macro rows and the die edge holding only taps and
spare cells.

2. Sign-off
===========

The sign-off command ran in full twice on the same layout. Run signoff-q64-a
(commit 40d0fad) came before the testbench could build at 64 queues, so every
check that runs the bench failed (bench, coverage, mutants, gatesim, power,
ir, goals, faults), and 23 checks passed. Run signoff-q64 (commit 510e065) ran
with the testbench of this release. Its last lines were these.

.. code-block:: text

   PASS  bench        15 of 15 items passed, 275 s
   PASS  coverage     3 of 3 items passed, 303 s
   PASS  slack        45 of 45 items passed, 422 s
   PASS  gatesim      22 of 22 items passed, 697 s
   PASS  clocks       16 of 16 items passed, 751 s
   PASS  power        4 of 4 items passed, 792 s
   PASS  ir           2 of 2 items passed, 849 s
   PASS  rtl          7 of 7 items passed, 1218 s
   FAIL  mutants      0 of 2 items passed, 1331 s
           fail all: 0 % (at least 85), 0 of 30 caught (1 others proved equivalent)
   PASS  lvs          11 of 11 items passed, 1437 s
   PASS  drc          3 of 3 items passed, 2162 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       7 of 7 items passed, 223 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for valance_sched_q64
   SIGNOFF FAIL valance_sched_q64 (not signed off): 30 passed; failed: mutants, record

The mutant check caught nothing because the top's module name then came
from a define. The check builds each mutant beside a copy of the top that it
renames by the module name in the text, and with ``module
`VALANCE_SCHED_TOP`` it found no name to rename, so the unmutated top stayed
in the build and every run passed. The 48-queue block failed the same way.
Each top file now names its module (commit f1b0038), and the function checks
on that commit (run function-q64, ``--only
lock,design,bench,coverage,mutants``) gave the following.

.. code-block:: text

   PASS  bench        15 of 15 items passed, 150 s
   PASS  coverage     3 of 3 items passed, 165 s
   PASS  mutants      2 of 2 items passed, 386 s
           note: survivor 18 (all): rtl/selector.sv:61: bit 22 of 'a - b' inverted in
                 '24'(a - b) >= 24'h800000', in the logic of u_selector.g_tree[56].node
           note: survivor 108 (control): rtl/cfg_regs.sv:181: 'access_state == ACCESS_MAP'
                 inverted, in the logic of u_cfg_regs.answer_ready
   figures: bench_throughput_mpps=15.625 bench_pick_interval_cycles=5 bench_enqueue_latency_cycles=7

Coverage reached 100% of lines and branches, and the mutants 29 of 30 and
19 of 20. The synthesized netlist of commit f1b0038 is byte-identical to the
one that the layout was built from, so the layout and the other checks of
run signoff-q64 stand for it.

The derivative's main figures are listed below beside those of the 48-queue
block (run signoff-1.2).

=====================================  ================  ================
Figure                                 signoff-1.2       signoff-q64
=====================================  ================  ================
Setup, worst of both modes (ss)        +0.370 ns         +0.141 ns
Hold, worst of both modes (ff)         +0.056 ns         +0.079 ns
Synthesized cells                      32,126            36,778
Placed cells (taps left out)           40,882            48,581
Cell area                              476,598 um2       544,586 um2
Wire length                            2.391 m           2.744 m
Power on the workload (tt)             98.0 mW           100.6 mW
Standard-cell power (tt)               17.82 mW          20.32 mW
Clock power, sign-off figure (tt)      7.23 mW           8.84 mW
``clk`` insertion, mean (ss)           3.555 ns          4.509 ns
``clk`` register skew (ss)             0.572 ns          0.365 ns
Port registers from the mean (ss)      0.215 ns          0.237 ns
Hold buffers                           177               1,194
Static drop                            0.040%            0.040%
Throughput, pick interval, latency     15.625 M/s, 5, 7  15.625 M/s, 5, 7
=====================================  ================  ================

Of the 1,194 hold buffers, most sit on the scan inputs (SCD) of head tags,
open-frame registers, held tree levels and counters, where chains stitched
by location pass between registers on gated and ungated clocks. The 48-queue
block needed 177. The derivative's tree is 0.95 ns deeper than the 48-queue
block's at ss_100C_1v60, with less skew.

3. Own checks
=============

The project's own checks ran on the derivative's layout with
``make BLOCK=valance_sched_q64``. All passed but the check of the timing
views.

- ``equivalence-final``: the final netlist is equivalent to the RTL.
- ``own-checks``: every chain shifts its sequence with both resets held high,
  no control output is unknown after reset, each raw reset reaches only its
  synchronizer on the placed and final netlists, no 512x32, utilization
  45.97%, every port's cell within 21.9 um of its pin, 33 spare groups.
- ``handoff-tests``: each hand-off check fails on its bad input.
- ``views-check``: 4 misses of the 10 ps bound, all at ss_100C_1v60 in both
  modes, where the views give ``scan_out[2]`` and ``scan_out[5]`` output
  setup 10 and 11 ps less than flat timing. ``fr_ready`` input hold, which
  misses by 77 ps in the 48-queue block, is within 2.3 ps here.

4. Open
=======

These stay open after the first pass, with their figures. The sign-off
command's pending list (signoff/pending) holds the rows for what it fails.

- The run record: the derivative has no row in runs/signoff.csv. It is
  written at its closure run, once its die-area goal is in its limits, so
  the first pass sets no baseline.
- The die-area goal: not yet in the derivative's limits. The outline of
  section 1 holds from here on.
- Mutants: run signoff-q64 itself failed them (0 of 30), and the function
  checks on the corrected top passed (29 of 30, 19 of 20). The full run was
  not repeated on the corrected top.
- The views check misses its bound at two scan outputs by up to 1 ps over
  10 ps, so ``make BLOCK=valance_sched_q64 signoff`` would end with it failing.
- The bench runs take 43 s together at 64 queues, over the 40 s that the
  sign-off command advises for its repeated runs.
- Hold buffers on the scan paths (1,194) and a 4.5 ns tree at ss_100C_1v60
  are the leads for the derivative's closure.
