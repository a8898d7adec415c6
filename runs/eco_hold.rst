================================================================
Runs eco-hold-48 and eco-hold-q64: the ingress hold in metal
================================================================

1. What was run
===============

Release 1.5 adds ``INGRESS`` (interface, section 7.3) to both released
layouts in metal alone. ``make ECO=hold eco-hold`` and ``make
BLOCK=valance_sched_q64 ECO=hold eco-hold`` ran the change's stage with the
mapping of commit 7162097 on the routed databases that ``make layout`` rebuilds from the frozen
RTL and flow (release 1.2 of ``valance_sched``, release 1.3 of
``valance_sched_q64``). The stage runs the steps below, each a script of
flow/ (plan, section 14.4).

1. The views of the start database are checked against the manifest of its
   release, kept in eco/hold/start. Both gave ``PASS 7 views ... equal`` (GDS,
   netlists and SPEF, byte for byte).
2. flow/eco_hold_map.py finds the registers by name and the decode nets by
   function in the released netlist, maps the patched logic onto spare
   cells, drives each net that is over its driver's budget of estimated wire
   through a chain of spare buffers, and compares every register's next state in the patched netlist
   with the synthesis of the patched RTL, by random simulation of 2 x 4,096
   patterns.
3. The router's session moves the pins and takes the wires off the changed
   nets. OpenROAD writes a held copy in which every other net is special
   wiring, the router routes the changed nets on met1 to met3 in that copy,
   with its antenna repair by bridges and no cells, and
   flow/eco_hold_splice.py puts their wiring into the layout.
4. The router's session checks the cell count and the antennas, and writes
   the database and the netlist.

Spare groups whose pins the router could not reach at 64 queues are left out
of the mapping by eco/hold/unreachable_valance_sched_q64.txt, each with the
router's message. Groups 26 and 17 of that layout each left shorts with their
tie net once three or four of their cells were in use.

2. Result
=========

The change's figures from the reports of both runs are listed below. Slack
is from the flow's final timing, one session for each mode and corner, on
the DEF and SPEF of the change (runs/flow_signoff.rst gives its agreement
with sign-off).

===========================================  ======================  ======================
Figure                                       eco-hold-48             eco-hold-q64
===========================================  ======================  ======================
Start database against its release manifest  7 of 7 views equal      7 of 7 views equal
Registers compared with the patched RTL      9,055, 0 differ         10,090, 0 differ
Spare cells used                             47 in 11 groups         51 in 13 groups
Nets changed (new and rerouted)              85                      90
Wire of the changed nets                     18,559 um               17,716 um
Longest changed net                          985 um                  1,449 um
Router violations on changed nets            0                       0
Antenna violations                           0                       0
Cells added, moved or removed                0                       0
Setup, func, ss_100C_1v60                    +0.243 ns               +0.111 ns
Setup, func, tt_025C_1v80                    +1.277 ns               +1.336 ns
Setup, func, ff_n40C_1v95                    +1.679 ns               +1.701 ns
Hold, func, ss_100C_1v60                     +0.277 ns               +0.358 ns
Hold, func, tt_025C_1v80                     +0.123 ns               +0.146 ns
Hold, func, ff_n40C_1v95                     +0.058 ns               +0.060 ns
Limit faults in the flow's timing, ss        66                      51
===========================================  ======================  ======================

The shift mode's slack is given by the sign-off runs below (slack, 45 of 45
items at each size, both modes and every corner); the flow's reports of the
shift mode were not redone for this mapping. The flow's own limit count at
the slow corner was 78 and 90 with the mapping of commit d6dd49d.

The worst path of each block's function at the slow corner before the
change ended at +0.370 ns (release 1.2) and +0.440 ns (release 1.3). At 64
queues the worst path is now the released path from ``u_ingress.s0_valid`` to
the free-row count, whose start takes the EMPTY term's load (+0.111 ns). An
earlier try of this session that placed the cells by annealing, without
regard to timing, put that load 450 um off and missed it by 0.127 ns; it was
not kept.

The ``HOLD`` flop is ``spare_24_dfrtp_0`` at 48 queues and
``spare_06_dfrtp_0`` at 64. Its clock pin takes the ungated leaf nearest it,
``clknet_leaf_141_clk`` (a register 13 um off, 9 buffers from ``clk``) and
``clknet_leaf_149_clk`` (25 um, 12 buffers), and its reset pin the net of the
core reset's tree nearest it, ``net6340`` and ``net11577``. The first
mapping took the leaf and reset of ``control_bit``, 770 um off at 64 queues,
which broke the clock slew limit there (302 ps against 150 ps, run
signoff-1.5-q64).

3. Cause and fix of the first mappings
======================================

The first mapping decoded ``INGRESS`` in the released decode, so that every
read data bit answered it, as the first RTL patch had it. Its gates came from
spares 80 to 400 um from the registers and stood in the read path of every
register, whose setup slack at ss_100C_1v60 was 2.2 to 3.4 ns before the
change. The flow's final timing of those mappings missed by 4.4 to 10.2 ns at
that corner. The RTL patch then left the released decode alone and gave
``INGRESS`` its own response terms, at the price of a write response that
holds bits [1:0] of the data only (interface, section 7.3). The further
mappings then moved the gates of each path into as few groups as the spares
allow, put spare buffers on the long nets, and took the hold into
``tm_ready`` at an input that ``tm_valid`` does not reach. The last mapping
meets setup and hold at every corner in both modes on both blocks.

4. Frozen layers
================

met4, via4 and met5 stay as released, except for the nets listed below. The
router routes a changed net anew in whole, below met4, so a changed net that
had wiring on met4 loses it. Nothing is added on met4 or met5.

==================  ===================================  ====================================================
Block               Net                                  Reason
==================  ===================================  ====================================================
``valance_sched``   ``u_queue_mgr.free_rows[10]``        EMPTY takes a pin from it, and it has no copy
                                                         below met4
``valance_sched``   ``net4644``                          Data net of read data bit 1, whose flop pin moves
                                                         to the gate that gives ``INGRESS`` its value
``valance_sched``   ``net9837``                          Input of the logic of ``tm_ready`` whose load moves
                                                         to the gate that adds the hold
==================  ===================================  ====================================================

At 64 queues no changed net had wiring on met4 or met5. The two clock nets
whose sinks change had none at either size, so neither is an exception of
the frozen check.

5. Layout pictures
==================

.. image:: img/eco-hold-48-changed.png
   :alt: Changed nets and spare cells of run eco-hold-48

.. image:: img/eco-hold-q64-changed.png
   :alt: Changed nets and spare cells of run eco-hold-q64

The pictures are from runs eco-hold-48 and eco-hold-q64. They show the changed nets alone, with the spare cells that the
change uses highlighted (``make ECO=hold eco-picture``). The long nets run
from the output stages at the east end of the band and from the free-block
count to the registers at the centre.

6. Sign-off
===========

``signoff run signoff/BLOCK_hold.toml --record`` ran on each change's
layout, with its hand-off views rewritten by ``make ECO=hold
handoff-update`` first (runs signoff-1.5b-48 and signoff-1.5b-q64, at the
mapping of commit 7162097). Neither signed off: each passed 31 checks and
failed ``electrical`` alone. Excerpts of the report:

.. code-block:: text

   signoff-1.5b-48
   PASS  frozen       9 of 9 items passed
           note: layer/met4: frozen.except allows 3 changes
   PASS  equiv        6 of 6 items passed
   PASS  slack        45 of 45 items passed
   PASS  lvs          11 of 11 items passed
   PASS  drc          3 of 3 items passed
   PASS  routing      6 of 6 items passed
   PASS  gatesim      22 of 22 items passed
   PASS  faults       12 of 12 items passed
   FAIL  electrical   8 of 19 items passed
           fail slew/func/ss_100C_1v60: 60 pins over; worst spare_17_mux2_0/A0 4.046 ns (at most 1)
           fail capacitance/func/ss_100C_1v60: 6 pins over; worst u_queue_mgr.free_rows[10]$_DFF_PP1_/Q 226.8 fF (at most 106.2)
   SIGNOFF FAIL valance_sched-hold (not signed off): 31 passed; failed: electrical

   signoff-1.5b-q64
   PASS  frozen       8 of 8 items passed
   PASS  equiv        6 of 6 items passed
   PASS  slack        45 of 45 items passed
   PASS  clocks       16 of 16 items passed
   PASS  lvs          11 of 11 items passed
   PASS  drc          3 of 3 items passed
   PASS  routing      6 of 6 items passed
   PASS  gatesim      22 of 22 items passed
   PASS  faults       12 of 12 items passed
   FAIL  electrical   11 of 19 items passed
           fail slew/func/ss_100C_1v60: 44 pins over; worst spare_24_inv_1/A 2.715 ns (at most 1)
           fail capacitance/func/ss_100C_1v60: 7 pins over; worst spare_19_buf_1/X 299.9 fF (at most 198.7)
   SIGNOFF FAIL valance_sched_q64-hold (not signed off): 31 passed; failed: electrical

The first runs of the sign-off, signoff-1.5-48 and signoff-1.5-q64 at the
mapping of commit d6dd49d, also failed ``routing`` and ``drc`` (4 and 7 met3
spacing faults between changed nets and the patches of held nets, which the
held copy had left out) and, at 64 queues, ``clocks`` (the flop's leaf,
above). Commits f62758e and 7162097 mend those; the slew faults fell from 69
and 80 pins to 60 and 44 at the slow corner.

What is open:

- The slew and load limits at the slow and typical corners, on both blocks.
  The faults are on long changed nets with a driver of drive 1: the ``HOLD``
  flop's output (985 um) and the nor2 that takes ``test_mode`` out of it
  (747 um) at 48 queues, the EMPTY term's pin on ``free_rows[10]`` (891 um),
  and at 64 queues the data net of ``ring_status[1]``, driven by a released
  gate of drive 1 (``_52047_``), whose new inverter stands at the nearest
  group 150 um off. The spares lie
  in 33 groups some 250 to 400 um apart, and the one group within 100 um of
  the registers holds 12 cells, so these nets cannot be made shorter with
  the spares alone; a chain of buffers mends a net only where the group
  beside its driver still has a free buffer. Meeting them would need buffers
  of drive 2 or more placed beside the ``HOLD`` flop, the ``tm_ready`` term
  and the free-row count, which is a base-layer change, and none was made.
- The project's own checks, run on each change's layout of this mapping
  (``make ECO=hold`` with the check's target, both blocks): ``no-512x32``,
  ``utilization-check``, ``scan-shift`` (every chain on the change's routed
  netlist) and ``reset-x`` (the patched RTL in four states) passed at both
  sizes, and ``views-check`` passed at 64 queues. At 48 queues
  ``views-check`` fails on ``fr_ready`` input hold, the miss that the
  released block's views check lists too, and it stays listed. The view is
  77.0 ps under flat timing at ss_100C_1v60, 51.1 ps at tt_025C_1v80 and
  19.9 ps at ff_n40C_1v95 (flat 0.216 ns, top 0.196 ns with driven inputs),
  six slacks over the 10 ps tolerance, figures that the check gave again on
  the change rebuilt at commit 7e136c2.
- ``make signoff`` from a fresh clone and ``--release`` of both
  configurations were not run.
