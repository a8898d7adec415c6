=================================
Valance-SCHED release notes
=================================

1. Release 1.5
==============

Release 1.5 adds the ingress hold and drain status, register ``INGRESS`` at
0x0601 (interface, section 7.3), to both released blocks as a metal-only
change of their routed layouts: ``valance_sched`` at release 1.2 and
``valance_sched_q64`` at release 1.3. The frozen RTL, bench, constraints and
flow are unchanged, so ``make layout`` still rebuilds both released
databases, and the change's RTL and bench are patches in eco/hold that make
applies to a copy in the build folder. ``make ECO=hold`` builds the change,
and ``make signoff`` builds the released layout and signs off the change.

1.1 Changes
-----------

- Specification. ``INGRESS`` has ``HOLD`` (read and write, set by a core
  reset, left by a ring reset) and ``EMPTY`` (read only). A set of ``HOLD``
  stops acceptance from the second edge after the write's decode edge, a
  clear lets ``tm_ready`` rise at the first, and ``test_mode`` takes the
  hold out of ``tm_ready`` and the read data. After a core reset
  ``tm_ready`` stays low until ``HOLD`` is cleared, in place of rising at
  cycle count 1025 (interface, sections 3.2, 6.3, 7.3 and 8). A write of
  ``INGRESS`` is answered with bits [1:0] of its data and 0 above, unlike
  every other write, so that the change adds no gate to the read path of
  the other registers (plan, section 14.2).
- Integration notes section 15: the drain (set ``HOLD``, optionally every
  ``BOUND`` to 0, poll ``EMPTY``, then reset or rewrite), its time while the
  framer takes beats and its missing bound behind a stalled framer, the
  bring-up after a reset, what the scan patterns leave out, and the spares
  used and left per group.
- RTL patch eco/hold/rtl.patch: the ``HOLD`` flop and the response terms in
  ``cfg_regs``, the hold at ``tm_ready`` and the idle term in ``ingress``,
  the empty terms of the frame builder and the output, and the top's new
  internal ports. The reference model gains the register behind a release
  option, and its bench tables are unchanged.
- Bench patch eco/hold/bench.patch: every run clears ``HOLD`` after each
  core reset, the release 1.4 checks that ``HOLD`` changes take their new
  forms, and the resets run ends with a directed case of the hold, the
  drain and ``EMPTY`` (doc/test_plan.rst, section 11).
- Change stage (plan, section 14.4; runs/eco_hold.rst): the released
  database is first shown to give its release's manifest, the patched logic
  is mapped onto spare cells by flow/eco_hold_map.py and compared register
  by register with the patched synthesis, and only the changed nets are
  routed, below met4, with every other net held.
- Sign-off configurations signoff/valance_sched_hold.toml and
  signoff/valance_sched_q64_hold.toml, each with its block's locked limits,
  the patched copy's design file, the resynthesised patched RTL, a frozen
  table on the released routed database and the change's hand-off views.
- Hand-off: ``handoff/`` and ``handoff_q64/`` hold the views of the change
  with new manifests. The manifests of releases 1.2 and 1.3 stay in
  eco/hold/start, and the released blocks' own configurations compare their
  rebuilt views with them.
- CI builds the patched copies and runs the lock, design and bench checks of
  both change configurations, and the four-state reset and reset release
  checks with their failing cases on the patched RTL.
- The failing cases of the four-state reset and reset release checks take
  ``frame_out`` and ``reset_sync`` from the design file, which with
  ``ECO=hold`` is the patched copy, so that ``make signoff`` reaches the
  sign-off command.
- Bench. The closes run checks which frame a full list closes: of eight
  frames of eight blocks the MODCOD 8 frame (the lowest), and of frames of
  8, 40 and 16 blocks on MODCODs 0, 1 and 2 the MODCOD 1 frame. The fault
  list_full_pair_count, in all four configurations, must fail it
  (doc/test_plan.rst, section 8).
- Documents of the release. The interface gives the cycle of each lookup,
  check, append, terminal access and count, the ACM buffer's rules, the
  comparison that makes a frame late, the header time after a close, the
  largest packet count (505), the rule behind the ``SYMBOLS`` reset values,
  the reset value of ``INGRESS`` (3), the response bound at other ring
  periods, the ring clock's shortest period and its stopping, the answer to
  an access cut by a core reset, and the ``HOLD`` flop as unknown in scan
  capture (sections 1 and 3 to 8). The plan's scrubber sweep and tag range
  (sections 3.2 and 3.3), the integration notes, review row E3 and the
  README's throughput workload follow them.
- The SRAMs' early check factor of 1.10 is documented as it acts: the
  sign-off asks -0.062 ns of the macros' -0.056 ns hold times, 10% under
  the view, and the router's timer -0.050 ns (plan, sections 7.4 and 11.5;
  runs/sram_hold_factor.rst). The constraints and flow are unchanged but
  for comments.

1.2 Runs
--------

The change was built on the released layouts rebuilt in the build folders of
this checkout (runs eco-hold-48 and eco-hold-q64, runs/eco_hold.rst), and the
sign-off command ran in full on each change configuration with
``--record``, first at the mapping of commit d6dd49d (runs signoff-1.5-48
and signoff-1.5-q64) and then at that of commit 7162097 (runs
signoff-1.5b-48 and signoff-1.5b-q64). No run signed off. The checks that
passed and failed are listed below.

======================  ==============================================================
Run                     Result
======================  ==============================================================
signoff-1.5-48          Passed: lock, rebuilt (13 of 13), design, bench, coverage,
                        mutants, gatesim (the patched bench on the synthesized and the
                        change's netlist), equiv, rtl, structure, crossings, frozen,
                        placement, macros, grid, antenna, power, ir, lvs, corners,
                        parasitics, slack (45 of 45), clocks, sdc, constrained,
                        exceptions, faults (12 of 12). Failed: electrical (slew and
                        load on the change's long nets; 69 pins over 1 ns at the slow
                        corner), routing and drc (4 met3 spacings between a new net
                        and a held one)
signoff-1.5-q64         Passed as at 48 queues. Failed: electrical (80 pins over),
                        routing (7 met3 spacings between a new and a held net) and
                        clocks (302 ps of clock slew at the ``HOLD`` flop, 770 um
                        from the leaf that it joined)
signoff-1.5b-48         31 passed, routing, drc and clocks among them. Failed:
                        electrical alone (60 pins over 1 ns, 6 over their load limit
                        at the slow corner)
signoff-1.5b-q64        31 passed, as at 48 queues. Failed: electrical alone (44 pins
                        over 1 ns, 7 over their load limit at the slow corner)
======================  ==============================================================

The faults of both configurations, nine of the released block aimed at the
patched copy and three of the change, were caught 12 of 12 at each size in
every run above (doc/test_plan.rst, section 11.4). ``make signoff`` then ran from
fresh clones at both sizes, at commit 02181b7 and again at commit 16d2350
with the new fault (runs make-signoff-1.5a and make-signoff-1.5,
runs/make_signoff_1_5.rst). Each gave ``SIGNOFF OPEN`` on the change
configuration, 31 checks passed and ``electrical`` open on its pending row,
the faults caught 12 of 12 and then 13 of 13. ``make signoff-released`` in
the same clones gave ``SIGNOFF PASS`` with 31 checks passed for both
released blocks, faults 10 of 10. The project's own checks on the
change's layouts are listed in section 1.3.

1.3 What stays open
-------------------

- Release 1.5 is not signed off. The change's long nets break the slew and
  load limits where a spare of the smallest drive, a flop or a released gate
  of drive 1 drives a wire between groups 250 to 1,000 um apart
  (runs/eco_hold.rst, section 6, names them). Chains of spare buffers cut the
  faults but cannot remove them where the group beside the driver has no
  free buffer; meeting the limits would need stronger buffers placed beside
  the ``HOLD`` flop, the ``tm_ready`` term and the free-row count, a
  base-layer change that was not made. The mapping meets setup and hold in
  both modes at every corner at both sizes, and DRC, LVS, routing, clocks,
  frozen and equivalence pass.
- ``signoff run ... --release`` of both change configurations was not run,
  because the change does not pass. ``make signoff`` from fresh clones ends
  in ``SIGNOFF OPEN`` at both sizes, and at 48 queues with exit status 2
  from the views check below (runs/make_signoff_1_5.rst). The released
  layouts still build and sign off as released, with their views compared
  against the manifests in eco/hold/start.
- A write of ``INGRESS`` is answered with bits [1:0] of its data, not the
  whole word (interface, section 7.3).
- The project's own checks passed on both changes' layouts (no-512x32,
  utilization, scan shift on the change's netlist, four-state reset), and the
  views check at 64 queues. At 48 queues the views check fails on
  ``fr_ready`` input hold, 77.0 ps under flat timing at ss_100C_1v60 against
  its 10 ps tolerance, as it does on the released block, and it stays listed
  (runs/eco_hold.rst, section 6).
- Sign-off's hold check at the SRAM inputs is looser than the view (plan,
  section 7.4). Hold there is judged by the path report at the fast
  corner's 0.553, 0.171 ns or more at 48 queues and 0.187 ns at 64 (runs
  rebuild-1.5-48 and rebuild-1.5-q64), and it is listed in signoff/pending.
- signoff/pending lists the electrical miss of each change configuration
  and the views check at 48 queues, each with its figure.
- The weaknesses of the change's bench are listed in doc/test_plan.rst,
  section 11.8, and every item of release 1.4 stays open (section 2.4).

2. Release 1.4
==============

Release 1.4 checks the tag order and the pick interval under framer
back-pressure, which the framer drives from logic in ordinary operation, and
reads in the design's state the two runs that had failed under random stalls
in release 1.3. Neither showed a fault of the design, so the RTL, the
constraints, the flow and both layouts stay as released: ``valance_sched``
at release 1.2 and ``valance_sched_q64`` at release 1.3. No ECO was made and
no limit changed. The release commit is 7535567. The bench, its faults and
the diagnosis changed; the design did not.

2.1 Changes
-----------

- Diagnosis (run stall-diagnosis, runs/stall_diagnosis.rst). ``+seed=1`` at
  48 queues, a 7-cycle pick interval, and ``+seed=12`` at 64 queues, a pick
  that passed over a smaller tag of queue 10, were re-run on the bench of
  commit ae58b2a with the random stalls in the ring reset step and listed
  cycle by cycle with a probe of the design's state. In both the MODCOD had
  one closed-frame entry taken by a frame behind the stalled output and a
  pick in flight, so plan section 6.2 kept it out of the mask. Both were
  false reports of the bench, whose model took every head as eligible.
  ``make stall-diagnosis`` repeats them.
- Order model (doc/test_plan.rst, section 3). The bench keeps each MODCOD's
  eligibility from the frames at the framer port, with a stated window for
  the take of a header and the read of a block, never from a signal of the
  design. It compares a pick only with heads surely in the mask, allows for
  tags that the scrubber raised to V, fails a repeated P0 while a queue was
  surely eligible and a pick of a MODCOD surely held back, and holds
  ``MAX_PICK`` between the intervals that it must and may count.
- Stalls. The workload run has a fourth phase at bound zero behind a framer
  that stalls in bursts, and the hazards run's dense traffic and the ring
  reset step run behind such a framer. The resets run ends with a core reset
  in bound-zero traffic under stalls. The figures stay measured with the
  framer ready.
- Faults. mask_held_after_late_close and idle_append_p0_repeats show only
  behind a stalled framer. Each passed every run of the release 1.3 bench at
  both sizes and fails the new checks (doc/test_plan.rst, section 8).
- Seeds. ``tb/run.sh --seeds`` and ``make bench-sweep``: seeds 1 to 20 of
  workload, resets and hazards pass at both sizes.
- The record of release 1.2 gives the equivalence check's result in its own
  words rather than as the tool's verdict line.

2.2 Runs
--------

Both blocks were rebuilt from fresh clones with empty build folders, by
``make signoff`` at commit 2d1a58f, whose design, bench, constraints, flow
and sign-off configurations are those of the release commit, and by ``make
layout handoff`` and ``signoff run ... --release`` at the release commit
(runs/release.rst, section 5). The release runs found no lock beside their
clone, so their ``lock`` check had nothing to compare. It passed, 2 of 2
for each block, in the project's own checkout at the release commit.

======================  ==============================================================
Run                     Command and verdict
======================  ==============================================================
make-signoff-1.4-48     ``make signoff``: ``SIGNOFF PASS``, 31 checks passed, record 18
                        of 18 equal to release 1.2's, manifest equal to release 1.2's,
                        then the views check failed on its listed ``fr_ready`` miss
                        (50 minutes 23 seconds)
make-signoff-1.4-q64    ``make BLOCK=valance_sched_q64 signoff``: ``SIGNOFF PASS``, 31
                        checks passed, record 18 of 18, own checks, manifest check and
                        views check passed (77 minutes 24 seconds)
release-1.4-48          ``signoff run signoff/valance_sched.toml --release``: ``SIGNOFF
                        PASS``, 31 checks passed, nothing open, record 18 of 18, faults
                        9 of 9, then ``make handoff-manifest-check`` equal to release
                        1.2's manifest
release-1.4-q64         ``signoff run signoff/valance_sched_q64.toml --release``:
                        ``SIGNOFF PASS``, 31 checks passed, nothing open, record 18 of
                        18, faults 9 of 9, then the manifest check equal to release
                        1.3's manifest
======================  ==============================================================

2.3 Figures
-----------

The layout figures are those of releases 1.2 and 1.3 (sections 3.2 and 6),
and the record checks found every recorded figure again. The bench figures
of this release are listed below.

=============================================  ==================  ======================  ======================
Figure                                         Specification or    48 queues, run          64 queues, run
                                               bar                 make-signoff-1.4-48     release-1.4-q64
=============================================  ==================  ======================  ======================
Throughput                                     at least 15.6 M/s   15.625 M/s              15.625 M/s
Pick to next pick                              at most 5 cycles    5                       5
Descriptor to eligible head tag                at most 9 cycles    7                       7
Lines and branches covered                     90% each            812 of 812, 306 of 306  813 of 813, 306 of 306
Mutants caught, all modules                    85%                 30 of 30                29 of 30  
Mutants caught, control logic                  70%                 19 of 20                19 of 20  
Faults caught                                  all                 9 of 9                  9 of 9    
Bench time in the sign-off command             40 s advised        30.1 s                  31.2 s    
Power on the workload, tt_025C_1v80            (no bound)          98.2 mW                 101.9 mW  
=============================================  ==================  ======================  ======================

The power on the workload moved from 98.0 to 98.2 mW at 48 queues because
the workload run, whose activity the power check reads, gained its stalled
fourth phase. The bench times are those of a machine about half as fast as
release 1.3's (doc/test_plan.rst, section 2).

2.4 What stays open
-------------------

- The eligibility window leaves some MODCODs unsure in every stalled step,
  and those are not judged. Few MODCODs have both entries taken under the
  stalls in bursts, and a wrong order among heads behind V is not caught
  (doc/test_plan.rst, section 6).
- The fault idle_append_p0_repeats is caught narrowly, by one run at 64
  queues in the sign-off command (doc/test_plan.rst, section 6).
- Every item of release 1.3 that does not concern the ring reset under
  stalls (section 3.3): the derivative's insertion aim and its views margin
  at ``scan_out[2]``, the 48-queue ``fr_ready`` views miss and its area and
  tree aims of release 1.2, the mutant survivors, the typical-only SRAM
  views, no metal fill or density check, and a static drop fed at the pins.


3. Release 1.3
==============

Release 1.3 adds the 64-queue derivative ``valance_sched_q64`` (64 queues,
16 MODCODs by 4 service classes) beside ``valance_sched``, which stays at
release 1.2. Both are built from one RTL, one set of constraints and one
flow, each with its own design file, build folder, hand-off folder and
locked limits. The derivative's outline is that of its first placement
(core 2,272.86 x 1,515.04 um, die 3,524,036 um2), within the die-area goal
of 3,454,000 to 3,533,000 um2. Its layout was rebuilt into an empty build
folder at commit b72a3af, and its hand-off views are under ``handoff_q64/``
(commit 9789e2f). The integration notes (doc/integration.rst, section 14)
set out what differs between the two blocks.

The derivative passed the whole sign-off command in run signoff-q64-closure
(runs/signoff_q64_closure.rst), ``SIGNOFF PASS`` with 31 checks passed and
its record written. At the release commit bf58403, from a fresh clone with
empty build folders, ``make layout handoff`` built both blocks and the
release runs gave the following (runs/release.rst, section 4).

======================  ==============================================================
Run                     Command and verdict
======================  ==============================================================
release-1.3-48          ``signoff run signoff/valance_sched.toml --release`` gave
                        ``SIGNOFF PASS``, 32 checks passed, record 18 of 18 equal to
                        release 1.2's, nothing open
release-1.3-q64         ``signoff run signoff/valance_sched_q64.toml --release`` gave
                        ``SIGNOFF PASS``, 32 checks passed, record 18 of 18 equal to
                        run signoff-q64-closure's, nothing open
make-signoff-1.3-48     ``make signoff`` gave ``SIGNOFF PASS`` again, the own checks
                        passed, the manifest equal to release 1.2's and ``handoff/``
                        unchanged, and the views check failed on its listed
                        ``fr_ready`` miss
make-signoff-1.3-q64    ``make BLOCK=valance_sched_q64 signoff``, given in
                        runs/release.rst, section 4
======================  ==============================================================

3.1 Changes
-----------

The changes are listed below with what each gave.

- Derivative. Its top is generated from the 48-queue top, its model table
  and bench runs are those of 4 classes, and ``make BLOCK=valance_sched_q64``
  builds it (doc/plan.rst, section 13).
- Scan chains of the derivative keep the flops behind each clock gate
  together. Hold buffers fell from 1,194 to 78, none after routing.
- Clock gates of the derivative over 50 um from their registers stand at
  their centre before the tree is built. The mean ``clk`` insertion at
  ss_100C_1v60 fell from 4.509 to 3.963 ns and the skew from 0.365 to
  0.356 ns.
- Testbench agents act on the falling clock edge itself, which cuts the
  bench's run time by about a fifth with every log unchanged
  (doc/test_plan.rst, section 10).
- Reports of the tree level by level and of the hold buffers by class
  (``make clock-levels`` and ``make hold-paths``).

The 48-queue block keeps its flow settings, and its layout, GDS, netlists
and SPEF equal those of release 1.2.

3.2 Figures
-----------

The derivative's figures are listed below beside release 1.2's, each from
its sign-off run.

=============================================  ==================  =================  ====================
Figure                                         Specification or    1.2, run           1.3 derivative, run
                                               aim                 signoff-1.2        signoff-q64-closure
=============================================  ==================  =================  ====================
Setup after routing, ss_100C_1v60              not negative        +0.370 ns          +0.440 ns
Hold after routing, ff_n40C_1v95               not negative        +0.056 ns          +0.060 ns
Throughput                                     at least 15.6 M/s   15.625 M/s         15.625 M/s
Pick to next pick                              at most 5 cycles    5                  5
Descriptor to eligible head tag                at most 9 cycles    7                  7
Die area                                       goal of each block  3,421,869 um2      3,524,036 um2
Placed cells (sign-off)                        about 38,000        40,882             47,747
Standard-cell power, tt_025C_1v80              24.8 mW aim         17.82 mW           21.52 mW
``clk`` tree power, tt_025C_1v80               9.28 mW aim         6.49 mW            9.08 mW
Power on the workload, tt_025C_1v80            (no bound)          98.0 mW            101.8 mW
``clk`` insertion, mean, ss_100C_1v60          3.555 ns aim (1.3)  3.555 ns           3.963 ns
``clk`` register skew, ss_100C_1v60            0.365 ns aim (1.3)  0.572 ns           0.356 ns
Hold buffers                                   250 aim (1.3)       177                78
Static IR drop                                 within 3% per rail  0.040%             0.040%
DRC and LVS of the merged GDS                  clean               clean              clean
Mutants caught (sign-off bar)                  85% all,            29 of 30,          29 of 30,
                                               70% control         19 of 20           19 of 20
=============================================  ==================  =================  ====================

3.3 What stays open
-------------------

The items below stay open in release 1.3, each with its reason.

- The derivative's mean ``clk`` insertion is 3.963 ns, 0.408 ns over the
  aim of 3.555 ns. Its gates hang three levels lower than the 48-queue
  block's, behind light stages in the upper tree, and the builder's
  settings tried did not remove them without copying 866 clock gates
  (runs/signoff_q64_closure.rst, section 3).
- The derivative's views check passes with 0.8 ps to spare at
  ``scan_out[2]`` output setup at ss_100C_1v60. Its misses of run
  signoff-q64 followed a long wire behind the port cell and were not
  removed at their cause (runs/signoff_q64_closure.rst, section 4).
- The 48-queue block's views check misses its 10 ps bound at ``fr_ready``
  input hold, as in release 1.2, so ``make signoff`` ends with that check
  failing after the sign-off command has passed.
- Mutant survivors: ``cfg_regs.sv:181`` at both sizes and ``selector.sv:61``
  at 64 queues, with ``cfg_regs.sv:193`` proved equivalent
  (doc/test_plan.rst, section 7).
- No run puts a ring reset under output stalls, since the order check fails
  falsely there (doc/test_plan.rst, section 6). Closed in release 1.4
  (section 2).
- The standard-cell area and tree aims of release 1.2 for the 48-queue
  block, the typical-only SRAM views, no metal fill or density check, and a
  static drop fed at the pins, as in release 1.2.

3.4 Rebuilding
--------------

From a clean checkout of the release commit, ``make signoff`` and ``make
BLOCK=valance_sched_q64 signoff`` rebuild each block into its empty build
folder and run the sign-off command in full, then the manifest check and
the check of the timing views. The views are rebuilt by ``make layout
handoff`` (with ``BLOCK=valance_sched_q64`` for the derivative) and
compared with the committed manifests by ``make handoff-manifest-check``.

4. Release 1.2
==============

Release 1.2 is the block ``valance_sched`` with the outline, pin edges,
macro places, targets and margins of release 1.1, clock gates on 1,773 more
registers and a layout that spends less power. Its RTL is frozen at commit
8ad3ee1. The layout was rebuilt from an empty build folder at commit
95425eb, and its committed hand-off views are under ``handoff/`` (commit
0b74e2c). The GDS, the netlists and the SPEF are built by ``make handoff``
and stand in the committed manifest, with the files that handoff/README.rst
lists. The integration notes are doc/integration.rst.

The layout passed the whole sign-off command in run signoff-1.2
(runs/signoff_1_2.rst), ``SIGNOFF PASS`` with 31 checks passed and its
hand-off views equal to those committed. The release run of the command on
the same layout, ``signoff run signoff/valance_sched.toml --release`` at
commit 7cbaf46, gave ``SIGNOFF PASS`` with 32 checks passed and nothing
open, its record check equal to the figures of run signoff-1.2 (run
release-1.2, runs/release.rst, section 3).

5. Changes from release 1.1
===========================

The changes are listed below with what each gave in run signoff-1.2. The
attempts that were measured and set aside are in runs/power_1_2.rst.

- Clock gates. The held tree levels of the selector, the chain links of the
  frame builder, the catching registers of the descriptor store and the
  enable registers of the pick loop and the frame list are clocked only in
  the cycles that load them (doc/plan.rst, section 11.7). Registers now take
  6.2 mW on the workload, against 10.1 mW.
- SRAM catching registers at the SRAM pins. The read data nets, which the
  SRAM models make toggle at every edge in the workload's run, are a few
  microns long and carry no buffer (doc/plan.rst, section 10.2).
- Spare flops on gated clocks. They cost almost no clock power now
  (doc/plan.rst, section 10.6).
- The outline is derived from the placed area of the release 1.1 RTL, so the
  smaller netlist keeps the outline of release 1.1.
- Hand-off. The GDS, both netlists and the SPEF files leave the repository,
  and a committed manifest gives each one's name, size and SHA-256
  (doc/integration.rst, section 1).
- Reset exceptions. The raw resets' fanout is proven on the placed and final
  netlists, the synchronized release is asserted at the clock edge, and
  resets held high in ``shift`` are required of the tester and asserted in
  the scan shift simulation (doc/plan.rst, section 9.4).
- Power estimate. ``make power-estimate`` runs the workload on a stage's own
  netlist and reports power by kind of cell, for judging a change at
  placement or after the tree.

6. Figures of releases 1.1 and 1.2
==================================

The figures of both releases are listed below, each from its sign-off run.

=============================================  ==================  =================  =================
Figure                                         Specification or    1.1, run           1.2, run
                                               aim                 signoff-1.1        signoff-1.2
=============================================  ==================  =================  =================
Setup after routing, ss_100C_1v60              not negative        +0.365 ns          +0.370 ns
Hold after routing, ff_n40C_1v95               not negative        +0.068 ns          +0.056 ns
Throughput                                     at least 15.6 M/s   15.625 M/s         15.625 M/s
Pick to next pick                              at most 5 cycles    5                  5
Descriptor to eligible head tag                at most 9 cycles    7                  7
Die area                                       3,355,000 to        3,421,869 um2      3,421,869 um2
                                               3,430,000 um2
Placed cells                                   about 38,000        41,492             40,882
Standard-cell power, tt_025C_1v80              at most 24.8 mW     29.19 mW           17.82 mW
``clk`` tree power, tt_025C_1v80               at most 9.28 mW     9.75 mW            6.49 mW
Standard-cell area, taps and spares aside      at most 461,722     481,722 um2        473,130 um2
                                               um2
Power on the workload, tt_025C_1v80            (no bound)          109.5 mW           98.0 mW
``clk`` insertion, mean, ss_100C_1v60                              3.533 ns           3.555 ns
``clk`` register skew, ss_100C_1v60            0.2 ns aim          0.339 ns           0.572 ns
Hold buffers                                                       81                 177
Static IR drop                                 within 3% per rail  0.040%             0.040%
DRC and LVS of the merged GDS                  clean               clean              clean
Mutants caught (sign-off bar)                  85% all,            29 of 30,          29 of 30,
                                               70% control         19 of 20           19 of 20
=============================================  ==================  =================  =================

7. What stays open
==================

The items below stay open in release 1.2, each with its reason.

- Standard-cell area fell by 8,592 um2, not by the 20,000 um2 aimed
  at. The repair and clock cells follow from the wire lengths of the fixed
  outline, pins and macros, and none of the attempts in runs/power_1_2.rst
  took them down.
- The ``clk`` tree has 0.572 ns of register skew at ss_100C_1v60, above
  release 1.1's 0.339 ns, because the builder balances the many gated
  branches against a sparse ungated tree (doc/plan.rst, section 10.4).
- The check of the timing views misses its 10 ps bound at ``fr_ready``
  input hold (77.0, 51.1 and 19.9 ps pessimistic at ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95), so ``make signoff`` ends with an error after the
  sign-off command has passed. The output setup of release 1.1's second
  miss is now within the bound, at 3.2 ps for ``fr_data[6]``
  (runs/signoff_1_2.rst, section 5).
- Two mutants survive, the SRAMs have typical-only views, and the block has
  no metal fill, no density check and a static drop fed at its pins, as in
  release 1.1.

8. Rebuilding
=============

From a clean checkout of the release 1.2 commit, with the tools of
``tools/README.rst`` and the sign-off command installed, ``make signoff``
rebuilds every result into an empty ``build/`` and runs the sign-off command
in full, then the manifest check and the check of the timing views. The
views of the release are rebuilt by ``make layout handoff`` and compared
with the committed manifest by ``make handoff-manifest-check``. Release 1.1
is rebuilt the same way from its own commit, 9cfe3df, and release 1.0 from
8a39d72, each in a checkout of its own. Their GDS, netlists and SPEF are
committed at those commits.

9. Release 1.1
==============

Release 1.1 is the block ``valance_sched`` with the same frozen RTL (commit
478bba6), outline, pin edges and targets as release 1.0, and a layout that
carries more of its own cost. The layout was rebuilt from an empty build
folder at commit ebe0aef, and its hand-off views are under ``handoff/``
(commit 8967efe), with the files that handoff/README.rst lists. The
integration notes are doc/integration.rst.

The layout passed the whole sign-off command in run signoff-1.1
(runs/signoff_1_1.rst), ``SIGNOFF PASS`` with 31 checks passed and its
hand-off views equal to those committed. The release run of the command on
the same layout, ``signoff run signoff/valance_sched.toml --release`` at
commit 2519c8c, gave ``SIGNOFF PASS`` with 32 checks passed and nothing
open, its record check equal to the figures of run signoff-1.1 (run
release-1.1, runs/release.rst, section 2).

9.1 Changes from release 1.0
----------------------------

The changes are listed below with what each gave in run signoff-1.1.

- Port cells at their pins. Every input buffer and output driver, the scan
  port buffers and the clock roots are fixed within 22 um of their pins, and
  the port registers stand beside them. The timing views now match flat
  timing within 10 ps at every port but two (section 9.3), and the advice of
  40 ps of hold margin at the inputs is withdrawn.
- Spare cells. 33 groups of 13 cells (two-input NAND and NOR, inverters,
  buffers, a 2:1 mux, an AND-OR and flops with reset), 429 cells and
  3,468 um2, are fixed over the rows and kept from the repairs. The spare
  flops hang on the clock tree and stay off the scan chains. Their places
  are in the integration notes, section 12.
- Hold margins from their parts. The repairs aim at 95, 70 and 30 ps at the
  tree stage, global route and after routing (doc/plan.rst, section 11.5).
  The hold buffers fell from 2,854 to 81, and hold at ff_n40C_1v95 from
  +0.170 to +0.068 ns.
- Clock tree. The roots stand at the pins. A designed top of the ``clk``
  tree was measured and set aside (run clock-top), so the tree builder still
  builds the tree.
- Records. The plan lists every timing exception with its endpoints
  (doc/plan.rst, section 9.4), and the project's checks of the port wires, the spare
  cells, the exceptions, the hold estimates and the area and power by kind
  each run with a failing case.

9.2 Figures of both releases
----------------------------

The figures of both releases are listed below, each from its sign-off run.

=============================================  ==================  =================  =================
Figure                                         Specification       1.0, run           1.1, run
                                                                   signoff-closing    signoff-1.1
=============================================  ==================  =================  =================
Setup after routing, ss_100C_1v60              not negative        +0.382 ns          +0.365 ns
Hold after routing, ff_n40C_1v95               not negative        +0.170 ns          +0.068 ns
Throughput                                     at least 15.6 M/s   15.625 M/s         15.625 M/s
Pick to next pick                              at most 5 cycles    5                  5
Descriptor to eligible head tag                at most 9 cycles    7                  7
Die area                                       3,355,000 to        3,421,869 um2      3,421,869 um2
                                               3,430,000 um2
Placed cells                                   about 38,000        43,113             41,492
Standard-cell area                                                 486,958 um2        485,190 um2
Hold buffers                                                       2,854              81
Power on the workload, tt_025C_1v80            (no bound)          108.4 mW           109.5 mW
Clock tree power, tt_025C_1v80                                     9.28 mW            10.46 mW
``clk`` insertion, mean, ss_100C_1v60                              3.722 ns           3.533 ns
``clk`` register skew, ss_100C_1v60            0.2 ns aim          0.277 ns           0.339 ns
Worst port cell from its pin                                       1,347 um           21.9 um
Static IR drop                                 within 3% per rail  0.040%             0.040%
DRC and LVS of the merged GDS                  clean               clean              clean
Mutants caught (sign-off bar)                  85% all,            29 of 30,          29 of 30,
                                               70% control         19 of 20           19 of 20
=============================================  ==================  =================  =================

9.3 What stays open
-------------------

The items below stay open in release 1.1, each with its reason.

- The ``clk`` tree has 0.339 ns of register skew and 3.533 ns of mean
  insertion at ss_100C_1v60, against aims of 0.2 ns and 3.0 ns. The port
  registers at the edges arrive late, and the designed top gave less
  insertion but more skew and twice the tree (doc/plan.rst, section 10.4).
- The clock tree's power rose by 1.19 mW instead of falling by a tenth. The
  66 clocked spare flops, spread to the die's corners, cost about 0.78 mW of
  it (runs/signoff_1_1.rst, section 6).
- The check of the timing views misses its 10 ps bound at ``fr_ready``
  input hold (33 to 79 ps pessimistic) and at ``fr_data[30]`` output setup
  (10.2 ps at ss_100C_1v60), so ``make signoff`` ends with an error after
  the sign-off command has passed (runs/signoff_1_1.rst, section 3).
- The reset false paths inside one clock have no proof or bench assertion
  (doc/plan.rst, section 9.4).
- Two mutants survive, the SRAMs have typical-only views, and the block has
  no metal fill, no density check and a static drop fed at its pins, as in
  release 1.0.

9.4 Rebuilding
--------------

From a clean checkout of the release 1.1 commit, with the tools of
``tools/README.rst`` and the sign-off command installed, ``make signoff``
rebuilds every result into an empty ``build/`` and runs the sign-off command
in full, then the check of the timing views. Release 1.0 is rebuilt the same
way from its own commit, 8a39d72, in a checkout of its own.

10. Release 1.0
===============


Release 1.0 is the block ``valance_sched`` as handed to the chip: the
frozen RTL of commit 478bba6, the routed layout rebuilt from an empty build
folder at commit e7e0b2b, and the hand-off views of that layout under
``handoff/``. The views are the merged GDS, the final netlist with and
without supply pins, the abstract, a timing view for each mode and corner,
the SPEF of each corner, the constraints of each mode, the scan chains and
the set-up script (handoff/README.rst). The integration notes are
doc/integration.rst.

The layout passed the whole sign-off command in run signoff-closing
(runs/signoff_closing.rst). The release run of the command on the same
layout, ``signoff run signoff/valance_sched.toml --release`` at commit
0cad6d9, gave ``SIGNOFF PASS`` with 32 checks passed and nothing open, its
record check equal to the figures of run signoff-closing (runs/release.rst).
``make signoff`` rebuilds every result from a clean checkout, as section 10.3
describes.

10.1 Figures against the specification
--------------------------------------

The targets of the specification and the results of the release layout are
listed below, each with the run that gave it.

===============================================  =====================  ==================  ===============
Target                                           Specification          Measured            Run
===============================================  =====================  ==================  ===============
Clock                                            78.125 MHz (12.8 ns)   met at every        signoff-closing
                                                                        corner
Setup after routing, ss_100C_1v60                not negative           +0.382 ns           signoff-closing
Hold after routing, ff_n40C_1v95                 not negative           +0.170 ns           signoff-closing
Throughput                                       at least 15.6 M/s      15.625 M/s          signoff-closing
Pick to next pick                                at most 5 cycles       5                   signoff-closing
Descriptor to eligible head tag                  at most 9 cycles       7                   signoff-closing
Die area                                         3,355,000 to           3,421,869 um2       signoff-closing
                                                 3,430,000 um2
Placed cells                                     about 38,000           43,113              signoff-closing
Static IR drop                                   within 3% per rail     0.040% VDD,         signoff-closing
                                                                        0.035% VSS
Power on the workload, tt_025C_1v80              (no bound)             108.4 mW            signoff-closing
DRC and LVS of the merged GDS                    clean                  clean               signoff-closing
Mutants caught (sign-off bar)                    85% all, 70% control   29 of 30, 19 of 20  signoff-closing
Coverage of lines and branches (sign-off bar)    90% each               100%, 99.1%         signoff-closing
No 512x32 in any netlist, LEF or GDS             none                   none found          signoff-closing
===============================================  =====================  ==================  ===============

10.2 What is closed and what stays open
---------------------------------------

Closed since the first sign-off pass are the following.

- Sign-off reads the kit's SRAM views as shipped, with the 201 address and
  mask pins listed as macro pins and driven to 0.3 ns by the flow (worst
  0.254 ns).
- The SRAM arcs carry corner derates from the kit's standard cells (late
  2.20 at ss_100C_1v60, early 0.553 at ff_n40C_1v95), and every macro path
  closes with them.
- The flow's final timing equals sign-off's in both modes at all three
  corners, and hold is repaired after routing on that basis, from 0.113 to
  0.170 ns at the fast corner.
- The reference model frees entries and blocks at the specified times, and
  the bench compares a model run with it.
- Four of six mutant survivors are caught, including the ring handshake at
  ring clocks of 14.3, 4.7 and 500 ns.
- The hand-off views are committed, repeat byte for byte, and are compared
  by the sign-off command.

The items that stay open are listed below, each with its reason.

- The ``clk`` tree has 0.277 ns of register skew at ss_100C_1v60, over the
  0.2 ns aim. The far ends of the band arrive 0.1 ns after the mean, and
  three changes to the tree made it worse (doc/plan.rst, section 10.4).
- The check of the timing views misses by 1 to 3 ps on ``fr_ready`` input
  hold, where the view is 11 to 13 ps pessimistic (runs/views_check.rst,
  section 5).
- Two mutants survive: a reset of ``memory_valid`` that only a reset with
  no clock edge could show, and a terminal-map acknowledge one core cycle
  later, which the specification allows (doc/test_plan.rst, section 7).
- The SRAMs have typical-only views, so macro timing, power and IR drop are
  estimates.
- The block has no metal fill and no density check, and its static drop is
  fed at its met5 pins with ideal supplies. Fill, density and the chip's own
  drop are left to the chip.
- Port buffers of some traffic manager inputs stand far from their pins
  (about 400 um of wire for ``tm_valid``). A top that drives these ports
  with the specification's ``buf_4`` reads up to 37 ps more hold slack at
  ff_n40C_1v95 from the views than flat timing gives, against at least
  0.226 ns of hold there, so it should keep 40 ps of hold margin at the
  block's inputs (runs/views_check.rst, section 6).

10.3 Rebuilding
---------------

From a clean checkout, with the tools of ``tools/README.rst`` and the
sign-off command installed, ``make signoff`` runs synthesis, the layout,
the final equivalence, the project's own checks and their failing cases,
the hand-off views and their checks, the sign-off command in full, and the
check of the timing views, into an empty ``build/``. On a clean clone of
commit dce9c28 it took 44 minutes 21 seconds at eight threads, rebuilt the
same GDS and views, and gave ``SIGNOFF PASS``. It then ended with an error
from the check of the timing views, on its listed miss at ``fr_ready``
input hold (section 9.2).
