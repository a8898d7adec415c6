======================================
Run release-1.0: the release run
======================================

1. What was run
===============

``signoff run signoff/valance_sched.toml --release`` ran at commit 0cad6d9
on the layout of run signoff-closing, built from an empty build folder at
commit e7e0b2b. Only documents and the reason text of a macro-pin entry
changed between the two commits. The run took 27 minutes 15 seconds, and its
``record`` check compared the figures with those that run signoff-closing
had written to ``runs/signoff.csv``.

2. Verdict
==========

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

3. Not covered
==============

The run judges what the command checks. What it leaves out or estimates is
the same as for run signoff-closing (runs/signoff_closing.rst, section 6),
and the project's own misses are listed in doc/release_notes.rst.
