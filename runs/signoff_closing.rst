=====================================================
Run signoff-closing: sign-off of the closing layout
=====================================================

1. What changed
===============

Runs signoff-first and signoff-second passed on inputs that were kinder
than the specification asks. This run closes them on a layout rebuilt from
an empty build folder, from commit e7e0b2b, with the changes listed below.

- Sign-off reads the kit's SRAM Liberty views as shipped. The 201 address
  and mask pins, whose 0.04 ns limit no cell meets, are listed as macro pins
  and held to the constraints' 1.0 ns. The flow's copy of the views sets
  0.3 ns on them (doc/plan.rst, section 7.3).
- The SRAM delay and check arcs carry corner derates taken from the kit's
  standard cells: late 2.20 at ss_100C_1v60 and early 0.553 at
  ff_n40C_1v95 (doc/plan.rst, section 7.4).
- The flow extracts its final SPEF and times the final layout in OpenROAD,
  as sign-off does, and repairs hold on the routed layout to 0.15 ns
  (runs/flow_signoff.rst).
- The clock tree is built without skew spent on purpose. The clock report
  gives the gated and ungated registers and the far ends of the band.
- The reference model frees entries and blocks at the times the
  specification gives, and the bench compares a model run with it.
- The bench catches four of the six earlier mutant survivors. Its ring run
  at other clock ratios steps ``ring_clk`` through 14.3, 4.7 and 500 ns,
  and four more faults of the design are listed.
- The hand-off views of this layout are committed under ``handoff/`` and
  compared by the sign-off command.

The RTL did not change. The layout is shown below.

.. image:: img/signoff-closing.png
   :alt: Routed layout of run signoff-closing

2. Verdict
==========

``make layout equivalence-final route-tests own-checks
own-checks-negative`` ran into an empty build folder in 13 minutes, and
``make handoff handoff-tests handoff-repeat`` and the hand-off commit
followed. ``signoff run signoff/valance_sched.toml --record`` then ran in
full in 23 minutes 38 seconds.

::

    PASS  rebuilt      19 of 19 items passed, 5 s
    PASS  bench        15 of 15 items passed, 169 s
    PASS  electrical   19 of 19 items passed, 264 s
    PASS  slack        45 of 45 items passed, 269 s
    PASS  sdc          21 of 21 items passed, 454 s
    PASS  mutants      2 of 2 items passed, 572 s
    PASS  drc          3 of 3 items passed, 1250 s
    PASS  faults       6 of 6 items passed, 160 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    figures: ... die_area_um2=3.4219e+06 ... power_mw=108.37 period_ns=12.8
             setup_slack_ns=0.38156 hold_slack_ns=0.16954 ...
    SIGNOFF PASS valance_sched: 31 passed; not applicable: frozen, levels, record

``frozen`` has no freeze table to judge, ``levels`` no hardened block, and
``record`` wrote ``runs/signoff.csv`` rather than comparing with it. The
project's own final equivalence run proved the final netlist equal to the
RTL with ``scan_en`` held at 0.

3. Timing
=========

Setup and hold by mode and corner, as sign-off found them, are listed below
(ns). The flow's final report gives the same figures to the picosecond.

======  ============  =======  =======
Mode    Corner        Setup    Hold
======  ============  =======  =======
func    ss_100C_1v60  +0.382   +0.681
func    tt_025C_1v80  +1.360   +0.313
func    ff_n40C_1v95  +1.734   +0.170
shift   ss_100C_1v60  +21.297  +0.689
shift   tt_025C_1v80  +22.874  +0.313
shift   ff_n40C_1v95  +23.349  +0.170
======  ============  =======  =======

The worst setup path of ``func`` runs from ``scan_in[6]`` to a scan data
pin under the shift budget of 10 ns. The functional paths named by the
specification and the plan are listed below, from the path report of this
layout at ss_100C_1v60 (``make path-report``).

==================================  =======  =============================================================
Path                                Slack    Worst path and main stages
==================================  =======  =============================================================
P0, head tags to level 2            +0.963   ``g_queue[38].tag[6]`` to ``g_tree[25]``, 22 stages of 0.2 to
                                             0.74 ns after the launch
P1, level 2 to level 4              +1.230   ``g_tree[23]`` to ``g_tree[5]``, 24 stages of 0.2 to 0.74 ns
P2, level 4 to winner and store     +1.096   ``g_tree[4]`` to ``u_bank3_w1`` ``addr1[6]``, 22 stages of
                                             0.2 to 0.71 ns
P3, store read to catching          +2.836   ``u_bank0_w0`` ``dout1[1]`` to ``w0_caught[0][1]``, read at
                                             10.75 ns and four buffers of 0.3 to 0.5 ns
P4, catching to selection           +4.941   ``w1_caught[0][12]`` to ``g_queue[10].tag[20]``
Register to register                +0.847   ``cycle_count[1]`` to ``open_expired[11]``, 15 stages of 0.2
                                             to 0.96 ns, most of them a carry chain
``fr_ready`` to output registers    +2.940   to the enable of ``fr_data[18]``, arriving at 8.67 ns, a
                                             hold buffer, the input buffer and seven stages of up
                                             to 0.54 ns
Traffic manager inputs              +3.099   ``tm_valid`` to ``tm_ready``
ACM inputs                          +4.521   ``acm_update[12]`` to ``acm_in_modcod[2]``
==================================  =======  =============================================================

Every SRAM read reaches its catching register with 2.70 ns or more: the
bank reads 2.84 to 4.68 ns, the terminal map 2.70 ns (port 0) and 4.21 ns
(port 1), and the frame list 4.29 ns. The 201 address and mask pins reach
0.254 ns of slew at the slow corner (``u_term_map.u_map.u_ram/addr0[0]``),
under the flow's 0.3 ns. Hold into the macro inputs at ff_n40C_1v95 is 0.256
ns or more with the constraints' early check factor and 0.237 ns or more
with the corner's 0.553 (``u_frame_builder.u_frame_list.u_ram/csb0``).

4. Clock tree
=============

The clock report of this layout is summarized below for the registers of
``clk`` (ns, midway between early and late arrival).

==============  =========  ===========  ======  ===========  ==============
Corner          Mean       Range        Skew    Macro pins   Port registers
                insertion                       from mean    from the mean
==============  =========  ===========  ======  ===========  ==============
ss_100C_1v60    3.723      3.601-3.878  0.277   +0.018       0.152
tt_025C_1v80    2.058      1.978-2.175  0.196   +0.020       0.116
ff_n40C_1v95    1.370      1.311-1.458  0.146   +0.013       0.088
==============  =========  ===========  ======  ===========  ==============

``ring_clk`` arrives at 1.292, 0.716 and 0.474 ns with 0.017, 0.011 and
0.008 ns of skew. The register skew of ``clk`` at the slow corner misses the
0.2 ns aim by 0.077 ns. Registers at the far ends of the band arrive 0.1 ns
after the mean and the middle of the band up to 0.12 ns before it. The
cause, and the three changes tried, are given in doc/plan.rst, section 10.4.
Sign-off's own figures agree: a mean arrival of 3.722 ns, 0.277 ns of skew,
0.153 ns of port skew and 120.5 ps of clock slew at tt_025C_1v80.

5. Other figures
================

The other figures of the run are listed below.

==========================================  ==============================================
Figure                                      Result
==========================================  ==============================================
Die area                                    3,421,869 um2 (goal 3,355,000 to 3,430,000)
Standard-cell area, cells placed            486,958 um2, 43,113
Power on the workload, tt_025C_1v80         108.4 mW, 80.3 mW of it in the macros
Static IR drop                              VDD 0.040% at the frame list, VSS 0.035% at
                                            bank 2 W0
Mutants                                     29 of 30, 19 of 20 in control logic
Coverage                                    809 of 809 lines, 317 of 320 branches
Faults of the design                        6 of 6 fail the run named for each
Wire                                        2,433,503 um, 540 um of it on met5
==========================================  ==============================================

6. What was left out or estimated
=================================

- The SRAM timing, power and drop rest on typical-only views with the
  derates of doc/plan.rst, section 7.4, so they remain estimates.
- The early check factor of the SRAMs stays at 1.10, which sign-off takes.
  The corner's 0.553 would ask 19 ps more hold, and the path report shows
  0.237 ns or more there.
- The clock tree misses its 0.2 ns skew aim at the slow corner (0.277 ns).
- The sign-off RTL comparison rests on 20,000 random cycles for 33 of 27,744
  compare points. The project's own final equivalence run proved the final
  netlist in full.
- The drop is static and fed at the block's met5 pins with ideal supplies.
  There is no metal fill, and density was not checked.
- Two mutants survive, with reasons in doc/test_plan.rst, section 7.
- The check of the timing views misses by 1 to 3 ps on ``fr_ready`` input
  hold, where the view is 11 to 13 ps pessimistic (runs/views_check.rst,
  section 5).
- Signals route on met1 to met4, and met5 carries the grid and 540 um of
  clock wire.
