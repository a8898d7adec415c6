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
