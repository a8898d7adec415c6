========================================================================
Runs make-signoff-1.5: ``make signoff`` of release 1.5 from fresh clones
========================================================================

1. What was run
===============

Each run below is a fresh clone of the project with an empty build folder,
on the machine of this release, the two blocks side by side at eight threads
each.

=========================  ============================================================  ========
Run                        Command, in a fresh clone with empty build folders            Time
=========================  ============================================================  ========
make-signoff-1.5a-48       ``make signoff`` at commit 02181b7                            44 min
make-signoff-1.5a-q64      ``make BLOCK=valance_sched_q64 signoff`` at commit 02181b7    54 min
make-signoff-1.5-48        ``make signoff`` at commit 16d2350                            49 min
make-signoff-1.5-q64       ``make BLOCK=valance_sched_q64 signoff`` at commit 16d2350    59 min
signoff-released-1.5-48    ``make signoff-released`` after make-signoff-1.5-48, in the   21 min
                           same clone
signoff-released-1.5-q64   ``make BLOCK=valance_sched_q64 signoff-released`` after       26 min
                           make-signoff-1.5-q64, in the same clone
=========================  ============================================================  ========

``make signoff`` rebuilds the released layout and its views, then builds
the ingress hold with ``ECO=hold``, proves the final netlist equal to the
patched RTL, runs the project's own checks with their failing cases on the
change's layout, writes its views, runs the sign-off command on the change
configuration, and ends with the manifest check and the check of the timing
views. Commit 02181b7 makes the failing case of the four-state reset check
take ``frame_out`` from the design file, which with ``ECO=hold`` is the
patched copy. Commit 16d2350 adds the closes run's list-full steps and the
fault list_full_pair_count (doc/test_plan.rst, sections 2 and 8). Neither
changes the RTL, the constraints or the flow.

2. Results
==========

All four ``make signoff`` runs passed the layout, the final equivalence
(the prover's verdict: equivalent), the own checks and every failing case of
them, among them ``reset-x-negative`` on the patched copy::

    reset-x-negative: reset_x fails an fr_valid flop without a reset
    reset-release-negative: the release check fails a synchronizer that releases at the falling edge

and reached the sign-off command. Each released layout's views equalled the
manifest of its release in eco/hold/start, and each change's views equalled
the committed manifest in ``handoff/`` or ``handoff_q64/``, 7 of 7 in name,
size and SHA-256. The sign-off command gave ``SIGNOFF OPEN`` on each change
configuration, with 31 checks passed and ``electrical`` open on its pending
row. At commit 16d2350 the last lines at 48 queues were these.

::

    OPEN  electrical   8 of 19 items passed, 162 s
            fail slew/func/ss_100C_1v60: 60 pins over; worst spare_17_mux2_0/A0 4.046 ns (at most 1), ...
            fail capacitance/func/ss_100C_1v60: 6 pins over; worst u_queue_mgr.free_rows[10]$_DFF_PP1_/Q 226.8 fF (at most 106.2), ...
    PASS  bench        15 of 15 items passed, 184 s
    PASS  gatesim      22 of 22 items passed, 420 s
    PASS  mutants      2 of 2 items passed, 530 s
    PASS  drc          3 of 3 items passed, 1010 s
    PASS  faults       13 of 13 items passed, 262 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF OPEN valance_sched-hold (not signed off): 31 passed; open: electrical; not applicable: lock, levels

and at 64 queues these.

::

    OPEN  electrical   11 of 19 items passed, 217 s
            fail slew/func/ss_100C_1v60: 44 pins over; worst spare_24_inv_1/A 2.715 ns (at most 1), ...
            fail capacitance/func/ss_100C_1v60: 7 pins over; worst spare_19_buf_1/X 299.9 fF (at most 198.7), ...
    PASS  bench        15 of 15 items passed, 222 s
    PASS  gatesim      22 of 22 items passed, 454 s
    PASS  mutants      2 of 2 items passed, 591 s
    PASS  drc          3 of 3 items passed, 1142 s
    PASS  faults       13 of 13 items passed, 417 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF OPEN valance_sched_q64-hold (not signed off): 31 passed; open: electrical; not applicable: lock, levels

The ``record`` check found the figures equal to the rows of
``runs/signoff.csv`` for each configuration, 18 of 18 in every run, among
them a worst setup slack of 0.243 ns and hold slack of 0.058 ns for the
change at 48 queues and 0.111 and 0.060 ns at 64. At commit 02181b7 the fault
checks caught 12 of 12, and at commit 16d2350 13 of 13, the new fault
among them. Since ``SIGNOFF OPEN`` exits 0, ``make BLOCK=valance_sched_q64
signoff`` ended with exit status 0 after its views check passed. ``make
signoff`` at 48 queues ended with exit status 2, from the check of the
timing views on its listed miss at ``fr_ready`` input hold (flat 0.976 ns,
views 0.900 ns at ss_100C_1v60, 0.448 and 0.397 ns at tt_025C_1v80, 0.206
and 0.186 ns at ff_n40C_1v95, in both modes), signoff/pending row
``views-check-valance_sched``.

``make signoff-released`` then signed off each released layout against the
manifest of its release, and the views rebuilt there equalled that
manifest again. Both gave ``SIGNOFF PASS`` with 31 checks passed
and the fault check at 10 of 10, the released configurations' nine faults
and list_full_pair_count. The last lines were these.

::

    PASS  electrical   19 of 19 items passed, 141 s
    PASS  slack        45 of 45 items passed, 144 s
    PASS  mutants      2 of 2 items passed, 370 s
    PASS  drc          3 of 3 items passed, 757 s
    PASS  faults       10 of 10 items passed, 279 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS valance_sched: 31 passed; not applicable: lock, frozen, levels

At 64 queues they were these.

::

    PASS  electrical   19 of 19 items passed, 179 s
    PASS  slack        45 of 45 items passed, 182 s
    PASS  mutants      2 of 2 items passed, 499 s
    PASS  drc          3 of 3 items passed, 1049 s
    PASS  faults       10 of 10 items passed, 305 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS valance_sched_q64: 31 passed; not applicable: lock, frozen, levels

Each clone stood where no lock is beside it, so ``lock`` had nothing to
compare. The mutant checks caught 30 of 30 mutants and 19 of 20 in control
logic at 48 queues and 29 of 30 and 19 of 20 at 64, on both configurations
of each block.

3. Layouts
==========

The layout pictures that these runs wrote are byte for byte those of runs
eco-hold-48 and eco-hold-q64 (runs/eco_hold.rst), the change's nets drawn
over the routed block:

.. image:: img/eco-hold-48-small.png

.. image:: img/eco-hold-q64-small.png

4. Not run
==========

``signoff run ... --release`` of the change configurations was not run,
because ``electrical`` fails on both. The own checks of these runs judged
the layouts named above and no other.
