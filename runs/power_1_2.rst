Power and area attempts for release 1.2
=======================================

Release 1.1 (run signoff-1.1) took 29.19 mW in its standard cells on the
workload at tt_025C_1v80, and 481,722 um2 of standard cells with taps and
spares aside. Each attempt below was judged after the clock tree (stage
``9_cts``) with ``make power-estimate``, which runs the workload on the
stage's own netlist and reports power by kind of cell with placement
wires. On release 1.1's final layout with its SPEF the estimate gave
29.29 mW where sign-off gave 29.19 mW. After the tree it reads about
0.85 mW above the final layout (30.04 mW on release 1.1's tree stage).

1. Causes found in the reports
------------------------------

The power table of signoff-1.1 was read by kind of cell and by the nets that
the repair cells drive.

* Registers took 9.9 mW, of which 9.65 mW went to the 2,591 registers whose
  clock ran at every edge. 1,173 of them (the selector's held levels, the
  frame builder's 384 chain link bits and the 228 catching registers of
  the descriptor store) changed their data in under 3% of cycles, and
  another 600 were enable registers of the pick loop and the frame list.
* Repair cells took 7.2 mW. 3.6 mW of it was in 418 buffers on the read
  data of the SRAMs. The SRAM models drive their read data undefined from
  each rising edge, and the workload's two-state run counts that as a
  toggle of every output at every edge (152 million a second). Every
  such net led only to the D pin of a register 500 to 1,000 um away.
* The spare flops took 0.21 mW themselves and loaded the core clock's
  leaves, about 0.78 mW together (runs/signoff_1_1.rst).
* Most repair buffers stand on paths with over 2 ns of setup slack and
  have output slews under 0.5 ns (5,593 of 7,210 at ss_100C_1v60). They
  come from the timing-driven placement, and the attempts below show
  that the design needs them once they are gone.

2. Attempts
-----------

The table gives each attempt after the tree: standard-cell power, the power
of the ``clk`` tree and of the repair cells, standard-cell area with the
spare cells, and the setup slack of the tree stage at ss_100C_1v60.

=================  ======================================  =======  =====  ======  =========  =======  =========
Run                Change                                  Power    Tree   Repair  Area       Setup    Verdict
                                                           (mW)     (mW)   (mW)    (um2)      (ns)
=================  ======================================  =======  =====  ======  =========  =======  =========
power-base         Release 1.1 as built                    30.04    10.28  7.58    484,735    0.166    reference
power-keep0        Placement keeps none of its repairs     18.81 *  --     6.41 *  455,511 *  0.490 *  set aside
power-gating       Clock gates on 1,173 registers, spare   --       --     --      --         0.346    kept
                   flops on gated clocks
power-macro-regs   And the SRAM catching registers at      20.81    8.41   3.35    487,838    0.154    kept
                   the SRAM pins
power-spend        And setup repair gives spare slack      20.56    8.20   3.27    486,500    0.180    set aside
                   away
power-replan       And every net's buffers planned anew    21.32    8.97   3.23    488,612    0.134    set aside
power-unbuffer     And buffers with over 2 ns of slack     20.68    8.34   3.29    488,507    0.136    set aside
                   taken out before setup repair
power-area-price   And a third of the area price of        21.17    8.82   3.29    490,110    0.361    set aside
                   speed
power-enables      Clock gates in place of the enables     19.06    7.74   3.01    480,018    0.268    kept
                   of 600 register bits
power-small-clock  And no 16x clock buffers in the tree    19.26    7.85   3.11    480,684    0.168    set aside
power-no-delay     And gated branches not balanced         --       --     --      --         --       set aside
=================  ======================================  =======  =====  ======  =========  =======  =========

The figures marked * are from the placed stage, before the tree, against
18.69 mW and 452,886 um2 for release 1.1 at that stage, with the activity
of signoff-1.1's table (the workload run of the stage's own netlist came
later). Run power-gating was timed only, because the estimate did not yet
run a stage's own netlist.

* power-keep0: with no repair kept during global placement, the repair
  after it and setup repair put in as many buffers again (3,315 and then
  4,847), and power and area stayed where they were.
* power-gating and power-macro-regs: the registers' power fell from 9.9 to
  7.0 mW, the tree's from 10.3 to 8.4 mW and the repair cells' from 7.6 to
  3.4 mW. The catching registers now stand 2 to 7 um from their pins.
  Setup after the tree fell to +0.154 ns, and routing met it.
* power-spend, power-replan, power-unbuffer and power-area-price moved
  area by -1,300 to +2,300 um2, within the spread that the tree builder
  alone gives between runs (8.2 to 9.0 mW in these runs). Taking out
  2,740 buffers with slack to spare brought 1,338 back for slew and load
  and larger logic cells.
* power-enables: 600 enable bits became plain scan flops behind gates,
  10 um2 smaller each, and the repair cells fell too (36,864 um2).
* power-small-clock: without the 16x buffer the tree took 1,786 cells, its
  latency rose from 3.48-3.78 to 4.41-4.85 ns and its skew from 0.30 to
  0.44 ns, for no area.
* power-no-delay: with the time behind the clock gates left out of the
  balance, the tree's skew at ss_100C_1v60 was 2.2 ns and the run was
  stopped after the tree.

3. Result
---------

Release 1.2 keeps power-gating, power-macro-regs and power-enables. Its
final figures are in runs/signoff_1_2.rst. The area aim of 20,000 um2 less
is not reached by any attempt above. About 60,000 um2 of repair and clock
cells follow from the wire lengths of the fixed outline, pins and macros,
and the clock buffers behind the gates (about 17,700 um2 in run
power-enables) are what the tree builder spends to balance the gated
branches against the rest of the tree.
