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
section 7, and doc/release_notes.rst, section 7.3.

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
section 7, and doc/release_notes.rst, section 5.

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
section 1.3.
