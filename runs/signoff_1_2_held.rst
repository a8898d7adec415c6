====================================================================
Run signoff-1.2-held: valance_sched held at release 1.2
====================================================================

1. Rebuild
==========

The 48-queue block was rebuilt into an empty build folder at commit
3b19095 with ``make layout`` (12 minutes) and ``make handoff``. Its RTL is
release 1.2's text, and the later commits of release 1.3 change the flow by
block, the bench, the documents and the derivative's files. ``make
handoff-manifest-check`` passed:

.. code-block:: text

   handoff_manifest: PASS 7 views of build/flow/handoff equal handoff/valance_sched.manifest in name, size and SHA-256

Every committed file of ``handoff/`` is byte-equal to the one built, and the
layout pictures that ``make layout`` drew are byte-equal to those of run
signoff-1.2, so the picture of that run shows this layout.

.. image:: img/signoff-1.2-small.png
   :alt: Routed layout of valance_sched, as in run signoff-1.2

2. Sign-off
===========

``signoff run signoff/valance_sched.toml`` ran in full on that build, at
commit 3b19095, without ``--record``, so the record check compared the
figures with release 1.2's row of runs/signoff.csv. It took 1,391 s.
Excerpt:

.. code-block:: text

   PASS  bench        15 of 15 items passed, 232 s
   PASS  slack        45 of 45 items passed, 253 s
   PASS  coverage     3 of 3 items passed, 282 s
   PASS  mutants      2 of 2 items passed, 514 s
           note: survivor 109 (control): rtl/cfg_regs.sv:181: 'access_state == ACCESS_MAP' inverted, in the logic of u_cfg_regs.answer_ready
   PASS  lvs          11 of 11 items passed, 761 s
   PASS  drc          3 of 3 items passed, 1196 s
           note: density was not checked
   PASS  faults       7 of 7 items passed, 186 s
   PASS  record       18 of 18 items passed, 0 s
   figures: ... synth_cells=32126 die_area_um2=3.4219e+06 cell_area_um2=4.766e+05 power_mw=98.047 setup_slack_ns=0.37049 hold_slack_ns=0.055957 ...
   SIGNOFF PASS valance_sched: 32 passed; not applicable: frozen, levels

Coverage was 812 of 812 lines and 306 of 306 branches. The mutant check
caught 30 of 30 over all modules, with one more mutant
(``cfg_regs.sv:193``, bit 1 of ``access_state`` stuck at 0) proved
equivalent, and 19 of 20 in control logic, the survivor being
``cfg_regs.sv:181`` (doc/test_plan.rst, section 7). The bench gave 15.625 M
packets/s, a pick interval of 5 cycles and a descriptor to head tag latency
of 7 cycles, and its runs took 28.3 s of simulation in the sign-off
command's count. Setup (+0.370 ns), hold (+0.056 ns), cell area and power
equal those of run signoff-1.2.

3. What stays open
==================

Nothing of the sign-off command. The open items of release 1.2 stand as the
README lists them: the area and tree aims, the ``fr_ready`` miss of the
timing views check, and the survivor ``cfg_regs.sv:181``.
