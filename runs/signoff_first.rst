=====================================
Run signoff-first: full sign-off run
=====================================

1. What was run
===============

The whole layout was rebuilt from the files of commit b2efa55 into an empty
build folder with ``make layout`` (synthesis to GDS in 2 minutes 13 seconds
of wall time at 8 threads), followed by the final equivalence run, the route
tests, the project's own checks with their failing cases, and the sign-off
command in full:

::

    signoff run signoff/valance_sched.toml --record

The command ran every check of a block in both modes, ``func`` and
``shift``, at ss_100C_1v60 (max RC), tt_025C_1v80 (nom RC) and ff_n40C_1v95
(min RC), on the routed DEF, the merged GDS and the synthesized and final
netlists. It took 18 minutes 11 seconds of wall time. The final DEF and the
layout picture are byte for byte those of run route-final (same timing
report, same picture), so the picture of that run stands for this one:

.. image:: img/route-final.png
   :alt: Routed layout of runs route-final and signoff-first

``runs/signoff.csv`` holds the figures that the command wrote with
``--record``; the command generated it, and later runs compare with it.

2. Verdict
==========

::

    signoff 1.6d: valance_sched (block, sky130hd)
    PASS  lock  design  size  structure  grid  bench  placement  macros
    PASS  antenna  crossings  electrical  equiv  parasitics  corners  slack
    PASS  coverage  constrained  exceptions  clocks  sdc  gatesim  routing
    PASS  power  mutants  ir  rtl  lvs  drc  goals
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    N/A   levels       no macro is a hardened block with a gds and no netlist
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS valance_sched: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The lines above are regrouped from the report, one check a line in the
original. Nothing failed, so ``signoff/pending`` and ``tb/pending`` hold no
row.

3. Report excerpts
==================

Timing, worst of each kind (slack check):

::

    setup/func/ss_100C_1v60     0.51764 ns, scan_in[8] to u_frame_builder.next_block[47][1]$_DFFE_PP_/SCD
    hold/func/ss_100C_1v60      0.26222 ns, scan_in[0] to u_ingress.s0_handle[10]$_DFF_P_/SCD
    hold/func/ff_n40C_1v95      0.078763 ns, scan_in[0] to u_ingress.s0_handle[10]$_DFF_P_/SCD
    removal/func/ff_n40C_1v95   0.15346 ns, u_ring_reset.released$_DFF_PN0_/Q to u_ring_node.out_left[0]$_DFF_PP0_/RESET_B
    setup/shift/ss_100C_1v60    21.509 ns, u_queue_mgr.u_bank0_w0.u_ram/dout1[15] to u_queue_mgr.w0_caught[0][15]$_DFF_P_/D
    min_period/func/ss_100C_1v60 10.919 ns, u_term_map.u_map.u_ram/clk0

Clocks, electrical, power and drop:

::

    port_skew/func/ss_100C_1v60/clk  0.3565 ns (at most 0.5); 0 of 133 port registers over
    slew/func/tt_025C_1v80           126.33 ps (at most 150), u_term_map.port0_caught[4]$_DFF_P_/CLK
    slew/func/ss_100C_1v60           0 pins over; worst u_queue_mgr.u_bank2_w1.u_ram/addr0[0] 0.7496 ns (at most 1)
    total                            107.4 mW on the run test=workload, mode func, corner tt_025C_1v80
    drop/VDD                         0.039667 % (at most 3), 0.714 mV at u_frame_builder.u_frame_list.u_ram
    drop/VSS                         0.034778 % (at most 3), 0.626 mV at u_queue_mgr.u_bank2_w1.u_ram

Layout and decks:

::

    routing  0 of 41829 signal nets open; 0 violations; 0 shorts; 0 nets above met5
    antenna  0 nets break an antenna rule
    drc      ran 236 KLayout rules; 0 shapes of the database are missing from the GDS
    lvs      compared 116229 instances, 41978 nets and 179 ports; 0 opens, 0 shorts
    taps     13.8 um (at most 15); 0 cells are too far

Function and logic:

::

    bench     9 runs, BENCH PASS each; gatesim passes from seed1, seed2, seed3, ones on both netlists
    coverage  lines 99.506 % (805 of 809), branches 98.125 % (314 of 320)
    mutants   all 26 of 30 caught (86.7 %, at least 85); control 16 of 20 (80 %, at least 70)
    equiv     9046 of 9046 registers proved equal to the synthesized netlist
    rtl       9015 of 9046 registers proved equal to the RTL; 0 differences in 64 random runs of 20000 cycles
    goals     throughput 15.625 M/s (at least 15.6); pick interval 5 (at most 5); enqueue latency 7 (at most 9)

4. What the run leaves out or estimates
=======================================

The command printed these notes. Each is a limit of this sign-off, not a
failure, and each stays open in the sense that no other run covers it, except
where named.

- The SRAMs have typical Liberty views only. Every path through a macro, and
  the power and IR drop of the macros, are estimates (slack, power and ir
  notes).
- The drop is static, fed over the block's 54 VDD and 55 VSS pin shapes on
  met5 with ideal supplies. The chip's own drop to those pins comes on top.
- Activity for power comes from a run without cell delays, so glitch power is
  left out.
- The DRC deck ran without density rules: there is no metal fill, and density
  was not checked.
- The router's checker skips some LEF58_ENCLOSURE rules; nets with a
  non-default rule were checked against the LEF's spacing only. The KLayout
  deck ran on the whole GDS and found nothing.
- The comparison with the RTL rests on random cycles for 31 of 27,744
  compare points (``u_ingress.s4_air_time``). The project's own final
  equivalence run proved the final netlist equal to the RTL in full, with
  scan_en held at 0, in the same build.
- Equivalence and the comparison with the RTL hold only with scan_en at 0,
  and leave the scan outputs out. The project's scan shift simulation covers
  the chains (``make own-checks``: every chain delivers its sequence).
- Mode ``shift`` only shifts scan chains and was not searched for crossings.
- The mutant check left 4 survivors over all modules and 4 in control logic;
  doc/test_plan.rst, section 7, lists them with the reason why no run
  catches each yet.

5. Other findings
=================

- Hold margin is thin at the fast corner: +0.079 ns at ff_n40C_1v95 on the
  scan input ``scan_in[0]``, against +0.130 ns in the flow's own final
  report. The flow's report also reads hold at ss_100C_1v60 as +0.429 ns where
  the sign-off command reads +0.262 ns. The cause of the difference was not
  traced; the sign-off figures are the ones that count.
- The worst setup path in ``func`` starts at a scan input, whose 10 ns
  budget holds in both modes; every functional register-to-register path
  has at least the 0.518 ns shown.
- The clock tree of ``clk`` has a port-register skew of 0.357 ns at the slow
  corner, within the sign-off bar of 0.5 ns. Over all registers the
  project's clock report gives 0.37 to 0.40 ns (run route-final), above the
  0.2 ns bound that the flow gives the tree builder.
