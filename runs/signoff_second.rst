===============================================
Run signoff-second: sign-off with the new bench
===============================================

1. What changed
===============

Run signoff-first passed with 8 mutant survivors and no fault of the design
listed. Since then the bench gained checks, the sign-off configuration
lists two faults, and the interface states three timing rules that it had
left open. The RTL, the constraints and the flow did not change, so the
layout is the one of signoff-first and of route-final, shown below.

.. image:: img/route-final.png
   :alt: Routed layout of runs route-final, signoff-first and signoff-second

- The ring run sends frames of each kind behind a held access, at gaps on
  both sides of the discard boundary, reads a counter as the first access
  after a ``CONTROL`` clear, and reads registers first after a core reset.
- The drops run makes over 2,048 drops at the append.
- The review run's case S2 leaves exactly one free block and sends two
  packets that each need a new block, at every offset of the pick loop.
- The faults eligible_without_inflight_block and ring_ready_during_clear
  (doc/test_plan.rst, section 8).

The interface now says that a frame behind a held ring access is handled as
usual from the ring cycle of the response's last byte, that a closed-frame
entry is free once the output takes the header, and that each block returns
once the output has read its handles. A first version of the boundary check
expected the discard one ring cycle later and failed on the design at
margin -1 (a frame arriving in ring cycle 10825, the cycle of the response's
last byte, counted from its last byte in 10824). The wording of the
interface had left that cycle open, and it now states the rule the design
follows.

2. Verdict
==========

The whole sign-off command ran at commit 36fd92e on the layout rebuilt in
run signoff-first (27 minutes 44 seconds):

::

    signoff 1.6d: valance_sched (block, sky130hd)
    PASS  lock  design  size  structure  grid  bench  antenna  placement
    PASS  macros  crossings  equiv  parasitics  electrical  corners  slack
    PASS  coverage  gatesim  constrained  exceptions  clocks  sdc  power
    PASS  mutants  routing  ir  rtl  lvs  drc  goals  faults  record
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    N/A   levels       no macro is a hardened block with a gds and no netlist
    SIGNOFF PASS valance_sched: 31 passed; not applicable: frozen, rebuilt, levels

The lines are regrouped from the report, one check a line in the original.

3. Report excerpts
==================

::

    mutants  all      86.667 % (at least 85), 26 of 30 caught (1 others proved equivalent)
    mutants  control  90 % (at least 70), 18 of 20 caught (0 others proved equivalent)
    faults   eligible_without_inflight_block  caught by bench:run/test=review
    faults   ring_ready_during_clear          caught by bench:run/test=resets: BENCH ERROR [resets]
             cycle 532: read during the clear answered 0 with status -1, expected not ready
    coverage lines 99.506 % (805 of 809), branches 98.125 % (314 of 320)
    record   18 of 18 items passed; hold_slack_ns 0.078763, recorded as 0.078763

The figures of the layout (slack, power, drop, area, wire length) equal those
of signoff-first, as the record check shows.

4. Before and after
===================

============================  ======================  ======================
Figure                        signoff-first           signoff-second
============================  ======================  ======================
Mutants, all                  26 of 30                26 of 30
Mutants, control logic        16 of 20                18 of 20
Faults of the design          none listed             2 of 2 caught
Record                        written                 18 of 18 within 2%
Bench, nine runs              about 12 s              about 16 s
============================  ======================  ======================

5. Open
=======

Six mutants survive. doc/test_plan.rst, section 7, gives the reason for
each, which was worked out from the RTL and the specified clocks and not
proved. The fault eligible_without_inflight_block is first reported by an
assertion inside the design. Without assertions, the review and store_full
runs were seen to fail on it at the ports, in simulations outside the
sign-off command. The notes of signoff-first on what the command estimates
or leaves out all still apply.
