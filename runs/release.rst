==============================================
Runs release-1.0 and release-1.1: release runs
==============================================

1. Release 1.0
==============

1.1 What was run
----------------

``signoff run signoff/valance_sched.toml --release`` ran at commit 0cad6d9
on the layout of run signoff-closing, built from an empty build folder at
commit e7e0b2b. Only documents and the reason text of a macro-pin entry
changed between the two commits. The run took 27 minutes 15 seconds, and its
``record`` check compared the figures with those that run signoff-closing
had written to ``runs/signoff.csv``.

1.2 Verdict
-----------

The verdict and the figures are these.

::

    PASS  rebuilt      19 of 19 items passed, 6 s
    PASS  bench        15 of 15 items passed
    PASS  slack        45 of 45 items passed
    PASS  mutants      2 of 2 items passed, 643 s
    PASS  drc          3 of 3 items passed, 1451 s
    PASS  faults       6 of 6 items passed, 174 s
    PASS  record       18 of 18 items passed, 0 s
    figures: ... die_area_um2=3.4219e+06 ... power_mw=108.37 period_ns=12.8
             setup_slack_ns=0.38156 hold_slack_ns=0.16954 ...
    SIGNOFF PASS valance_sched: 32 passed; not applicable: frozen, levels

The report marks the run as a release run with no check left out. Under the
release bars nothing was open, and every figure equals that of run
signoff-closing. ``frozen`` has no freeze table and ``levels`` no hardened
block to judge. The layout is shown in runs/signoff_closing.rst.

1.3 Not covered
---------------

The run judges what the command checks. What it leaves out or estimates is
the same as for run signoff-closing (runs/signoff_closing.rst, section 6),
and the project's own misses are listed in doc/release_notes.rst.

2. Release 1.1
==============

``signoff run signoff/valance_sched.toml --release --out
build/signoff_release`` ran at commit 2519c8c on the layout of run
signoff-1.1, built from an empty build folder at commit ebe0aef. Between the
two commits only documents, records, the hand-off views of that layout and
the area and power script changed. The run took 26 minutes 7 seconds, and its
``record`` check compared the figures with those that run signoff-1.1 had
written to ``runs/signoff.csv``. Its verdict and figures are these.

::

    PASS  rebuilt      19 of 19 items passed, 6 s
    PASS  bench        15 of 15 items passed, 266 s
    PASS  slack        45 of 45 items passed, 320 s
    PASS  mutants      2 of 2 items passed, 642 s
    PASS  drc          3 of 3 items passed, 1376 s
    PASS  faults       6 of 6 items passed, 181 s
    PASS  record       18 of 18 items passed, 0 s
    figures: ... die_area_um2=3.4219e+06 ... power_mw=109.52 period_ns=12.8
             setup_slack_ns=0.36506 hold_slack_ns=0.068 ...
    SIGNOFF PASS valance_sched: 32 passed; not applicable: frozen, levels

Under the release bars nothing was open, and every figure equals that of run
signoff-1.1. ``frozen`` has no freeze table and ``levels`` no hardened block
to judge. The layout is shown in runs/signoff_1_1.rst, and what the run
leaves out, with the project's own misses, is in runs/signoff_1_1.rst,
section 7, and doc/release_notes.rst, section 9.3.

3. Release 1.2
==============

``signoff run signoff/valance_sched.toml --release --out
build/signoff_release`` ran at commit 7cbaf46 on the layout of run
signoff-1.2, built from an empty build folder at commit 95425eb. Between the
two commits only documents, records, the hand-off views of that layout and
the utilization check changed. The run took 33 minutes 41 seconds, and its
``record`` check compared the figures with those that run signoff-1.2 had
written to ``runs/signoff.csv``. Its verdict and figures are these.

::

    PASS  rebuilt      13 of 13 items passed, 5 s
    PASS  bench        15 of 15 items passed, 190 s
    PASS  slack        45 of 45 items passed, 335 s
    PASS  mutants      2 of 2 items passed, 831 s
    PASS  drc          3 of 3 items passed, 1834 s
    PASS  faults       6 of 6 items passed, 178 s
    PASS  record       18 of 18 items passed, 0 s
    figures: ... die_area_um2=3.4219e+06 ... power_mw=98.047 period_ns=12.8
             setup_slack_ns=0.37049 hold_slack_ns=0.055957 ...
    SIGNOFF PASS valance_sched: 32 passed; not applicable: frozen, levels

Under the release bars nothing was open, and every figure equals that of run
signoff-1.2. ``frozen`` has no freeze table and ``levels`` no hardened block
to judge. The layout is shown in runs/signoff_1_2.rst, and what the run
leaves out, with the project's own misses, is in runs/signoff_1_2.rst,
section 7, and doc/release_notes.rst, section 7.

4. Release 1.3
==============

Release 1.3 is commit bf58403. It was cloned into a fresh checkout with
empty build folders for both blocks, and ``make layout handoff`` and ``make
BLOCK=valance_sched_q64 layout handoff`` built the two layouts side by side
in 8 minutes at eight threads each. The runs below followed one after
another on that checkout.

=====================  ==========================================================  ========
Run                    Command                                                     Time
=====================  ==========================================================  ========
release-1.3-48         ``signoff run signoff/valance_sched.toml --release``         14 min
make-signoff-1.3-48    ``make signoff``                                            23 min
release-1.3-q64        ``signoff run signoff/valance_sched_q64.toml --release``     17 min
make-signoff-1.3-q64   ``make BLOCK=valance_sched_q64 signoff``                    24 min
=====================  ==========================================================  ========

Both release runs passed with nothing open, and each ``record`` check
compared the figures with the block's rows of ``runs/signoff.csv``, those of
run signoff-1.2 for ``valance_sched`` and those of run signoff-q64-closure
for the derivative. Their last lines were these.

::

    PASS  rebuilt      13 of 13 items passed, 2 s
    PASS  mutants      2 of 2 items passed, 323 s
    PASS  drc          3 of 3 items passed, 696 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS valance_sched: 32 passed; not applicable: frozen, levels

    PASS  rebuilt      13 of 13 items passed, 2 s
    PASS  bench        15 of 15 items passed, 100 s
    PASS  coverage     3 of 3 items passed, 114 s
    PASS  mutants      2 of 2 items passed, 380 s
    PASS  drc          3 of 3 items passed, 852 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS valance_sched_q64: 32 passed; not applicable: frozen, levels

``make signoff`` of the 48-queue block gave ``SIGNOFF PASS`` again with 32
checks passed. The final netlist was proved equal to the RTL, and the own
checks passed with their failing cases. ``make handoff-manifest-check``
found the GDS, netlists and SPEF equal to release 1.2's manifest, and ``git
status`` showed ``handoff/`` unchanged. The target then ended with an error
from the check of the timing views, on its listed miss at ``fr_ready`` input
hold (77 ps at ss_100C_1v60 in both modes), as in release 1.2.

``make BLOCK=valance_sched_q64 signoff`` passed in full. The final netlist
was proved equal to the RTL, the scan shift simulation passed through every
chain with both resets held, the four-state reset, reset release and raw
reset fanout checks passed, no 512x32 was found, the utilization was 45.97%,
every port's cell stood within 21.9 um of its pin (21.7 um of routed wire),
and the 33 spare groups of 429 cells were in place. The sign-off command gave
``SIGNOFF PASS`` with 32 checks passed, the manifest check passed, ``git
status`` showed ``handoff_q64/`` unchanged, and the check of the timing views
passed, with ``scan_out[2]`` output setup at ss_100C_1v60 the closest at
9.2 ps. What these runs leave open is listed in doc/release_notes.rst,
section 2.3.

5. Release 1.4
==============

Release 1.4 is commit 7535567. It changes the bench, its faults, the
diagnosis probe and the documents, and neither block's design, constraints
or flow, so each block was rebuilt and signed off again as released. The
machine of this release is about half as fast as that of release 1.3, and
the runs below shared it, so their times are longer.

======================  ==========================================================  ========
Run                     Command, in a fresh clone with empty build folders          Time
======================  ==========================================================  ========
make-signoff-1.4-48     ``make signoff`` at commit 2d1a58f                          50 min
make-signoff-1.4-q64    ``make BLOCK=valance_sched_q64 signoff`` after it, in the   77 min 
                        same clone
release-1.4-48          ``make layout handoff`` (13 min), then ``signoff run        43 min
                        signoff/valance_sched.toml --release`` at commit 7535567
release-1.4-q64         ``make BLOCK=valance_sched_q64 layout handoff`` (16 min),   47 min
                        then ``signoff run signoff/valance_sched_q64.toml
                        --release`` at commit 7535567, beside release-1.4-48
======================  ==========================================================  ========

Commit 2d1a58f differs from the release commit by the diagnosis probe and
script, two make targets that run them and the seed sweep, and documents,
none of which the sign-off command or ``make signoff`` reads. Both release
runs passed with nothing open, the ``record`` check comparing their figures
with those of runs signoff-1.2 and signoff-q64-closure. The clone stood where
no lock is beside it, so ``lock`` had nothing to compare. In the project's
checkout at the release commit, ``signoff run ... --only lock`` passed 2 of
2 for each block. Their last lines were these.

::

    PASS  bench        15 of 15 items passed, 267 s
    PASS  mutants      2 of 2 items passed, 1048 s
    PASS  drc          3 of 3 items passed, 2075 s
    PASS  faults       9 of 9 items passed, 473 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS valance_sched: 31 passed; not applicable: lock, frozen, levels

    PASS  mutants      2 of 2 items passed, 1398 s
    PASS  drc          3 of 3 items passed, 2248 s
    PASS  faults       9 of 9 items passed, 582 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS valance_sched_q64: 31 passed; not applicable: lock, frozen, levels

The bench check's simulation time was 25.9 s at 48 queues and 31.2 s at 64
queues in the release runs, and 30.1 s at 48 queues in run
make-signoff-1.4-48, against the 40 s that the design files allow. Coverage
was 812 of 812 lines and 306 of 306 branches at 48 queues, 813 of 813 and
306 of 306 at 64. The mutants caught were 30 of 30 and 19 of 20 at 48
queues, 29 of 30 and 19 of 20 at 64, with the survivors of release 1.3
(cfg_regs.sv:181 at both sizes and selector.sv:61 at 64 queues) and no new
one. The fault check caught all nine faults at each size, the two new ones
by the runs that each configuration names:

::

    mask_held_after_late_close caught by bench:run/test=hazards: BENCH FAIL, after:
        BENCH ERROR [hazards / hazards 5 and 7] cycle 12280: pick interval 7 (picks at
        11966 and 11973), but queue 0 was eligible at P0 in cycle 11969
    idle_append_p0_repeats caught by bench:run/test=resets: BENCH FAIL, after:
        BENCH ERROR [resets / ring reset in traffic] cycle 23835: pick interval 7
        (picks at 23265 and 23272), but queue 12 was eligible at P0 in cycle 23269

(64 queues, run release-1.4-q64.) After each release run, ``make
handoff-manifest-check`` (with ``BLOCK=valance_sched_q64`` for the
derivative) found the GDS, netlists and SPEF equal to the committed
manifests, and ``git status`` showed ``handoff/`` and ``handoff_q64/``
unchanged. The layouts are those of runs signoff-1.2 and signoff-q64-closure,
whose pictures stand in runs/img/ and in those runs' records.

``make signoff`` of the 48-queue block gave ``SIGNOFF PASS`` with 31 checks
passed and record 18 of 18. The own checks passed with their failing cases,
the manifest check passed, and the target ended with the check of the timing
views failing on its listed miss at ``fr_ready`` input hold (77 ps at
ss_100C_1v60, in both modes at every corner), as in releases 1.2 and 1.3.
The workload power of the power check was 98.2 mW against the 98.0 mW
recorded, since the workload run, whose activity it reads, gained its
stalled phase.

``make BLOCK=valance_sched_q64 signoff`` passed in full: ``SIGNOFF PASS``
with 31 checks passed and record 18 of 18, the final netlist equivalent to
the RTL, the scan shift simulation through every chain with both resets
held, the reset checks, no 512x32, every port's cell within 21.9 um of its
pin, the 33 spare groups in place, the manifest equal to release 1.3's and
the check of the timing views passed, with ``scan_out[2]`` output setup at
ss_100C_1v60 the closest at 9.2 ps, as in release 1.3. ``git status`` of the
clone was clean after both targets.
