====================================================================
Run stall-diagnosis: the two ring-reset failures under framer stalls
====================================================================

1. What was run
===============

Release 1.3 left two failures of the resets run unexplained. With random
framer stalls in its ring reset step, on the bench of commit ae58b2a,
``+seed=1`` at 48 queues failed with a pick interval of 7 cycles under
backlog, and ``+seed=12`` at 64 queues with a pick that passed over a smaller
tag of queue 10. The step was then given a framer that is always ready, and
both failures were taken for false reports without the design's state being
read.

``make stall-diagnosis`` (scripts/stall_diagnosis.sh) takes the bench and RTL
of commit ae58b2a from the history, gives the ring reset step the random
stalls with which both runs failed (``fr_ready`` high in 60% of the cycles,
as in the step before it), binds tb/probe/state_probe.sv into the bench top,
and runs both seeds again. The probe reads signals inside the design and is
used for this diagnosis only. The bench never reads them. The script fails
unless both runs report the same error as before. They did, at commit
126a14b:

::

    BENCH ERROR [resets / ring reset in traffic] cycle 23562: pick interval 7
        under backlog (picks at 23543 and 23550)
    BENCH ERROR [resets / ring reset in traffic] cycle 24052: pick at 23974
        took queue 5 with tag 166184..166194 over queue 10 with tag
        165952..165960, whose MODCOD was last picked at 23969

The bench reports a pick at its P2 cycle, the cycle count that the header
carries. The listings below give one line per core cycle, read at the falling
edge, in the design's cycle count:

* Stage: the step of the pick loop (P0 repeats while no queue is eligible).
* Mask: the registered MODCOD mask applied at P0 (bit m for MODCOD m), which
  the frame builder registered at the end of the cycle before.
* Eligible: some non-empty queue passes that mask.
* In flight: the MODCOD of the pick in P3 or P4. Append: the MODCOD of the
  pick appended in this cycle, which still counts against its MODCOD.
* Entries: closed-frame entries taken, before this cycle's close or take.
* Close: a close without a pick in this cycle, with its reason (r2 latency).
* Take: the output takes the header of a closed frame of that MODCOD in this
  cycle, which frees its entry from the next cycle.
* fr_valid/ready at the framer port, Busy: the flag that lets ``MAX_PICK``
  count the interval, cleared by a P0 with no queue eligible.
* V and the head tags in the design's 24-bit units, which differ from the
  bench's tags by the bench's offset.

No MODCOD had a full close waiting and at least 62 blocks were free in every
listed cycle (the probe prints both), so blocks and hazard 11 play no part.
The full listings, with every MODCOD's entries, are in
build/stall_diagnosis/ after the target has run.

2. Seed 1 at 48 queues: the 7-cycle interval
============================================

Only queue 2 (MODCOD 0, class 2) was non-empty. The framer held
``fr_ready`` low from before cycle 23536 to cycle 23546.

=====  =====  ====  ========  =========  ======  ==========  =====  ====  ==============  ====  =======  =======
Cycle  Stage  Mask  Eligible  In flight  Append  Entries M0  Close  Take  fr_valid/ready  Busy  V        Tag q2
=====  =====  ====  ========  =========  ======  ==========  =====  ====  ==============  ====  =======  =======
23536  P0     ffff  1         -          M0      0           -      -     1/0             1     1129452  1156736
23537  P1     ffff  1         -          -       0           -      -     1/0             1     1129452  1156736
23538  P2     ffff  1         -          -       0           M0 r2  -     1/0             1     1129452  1156736
23539  P3     ffff  1         M0         -       1           -      M0    1/0             1     1156736  1156736
23540  P4     fffe  0         M0         -       0           -      -     1/0             1     1156736  1156736
23541  P0     ffff  1         -          M0      0           -      -     1/0             1     1156736  1162536
23542  P1     ffff  1         -          -       0           -      -     1/0             1     1156736  1162536
23543  P2     ffff  1         -          -       0           M0 r2  -     1/0             1     1156736  1162536
23544  P3     ffff  1         M0         -       1           -      -     1/0             1     1162536  1162536
23545  P4     fffe  0         M0         -       1           -      -     1/0             1     1162536  1162536
23546  P0     fffe  0         -          M0      1           -      -     1/0             1     1162536  1189820
23547  P0     fffe  0         -          -       1           -      M0    1/1             0     1162536  1189820
23548  P0     ffff  1         -          -       0           M0 r2  -     1/1             0     1162536  1189820
23549  P1     ffff  1         -          -       1           -      M0    1/1             0     1162536  1189820
23550  P2     ffff  1         -          -       0           -      -     1/1             0     1162536  1189820
23551  P3     ffff  1         M0         -       0           -      -     1/1             1     1189820  1189820
23552  P4     ffff  1         M0         -       0           -      -     1/0             1     1189820  1189820
=====  =====  ====  ========  =========  ======  ==========  =====  ====  ==============  ====  =======  =======

Cycle by cycle, for the interval from the pick at 23543 to the pick at 23550:

* 23544 and 23545 (P3, P4): the pick of 23543 is in flight.
* 23546 (P0, the append of that pick): the mask comes from cycle 23545,
  where MODCOD 0 had one entry taken, by the frame that the close of 23543
  ended and the stalled output had not taken, and its pick in flight. Plan
  section 6.2 and interface section 9, hazard 6, then leave it no entry
  besides the one that the pick in flight may take, so MODCOD 0 is out of the
  mask and no queue is eligible.
* 23547 (P0): the mask comes from cycle 23546, in which the append still
  counted as the pick in flight and the entry was still taken. No queue is
  eligible, and no pick is in flight. The output takes the waiting header in
  this cycle.
* 23548 (P0): the mask comes from cycle 23547, with one entry taken and no
  pick in flight, so MODCOD 0 is eligible. P1 and P2 follow, and the pick
  comes at 23550.

Cycle 23547 had neither an eligible queue nor a pick in flight, so by
interface section 7.2 ``MAX_PICK`` does not count this interval, and the
design cleared the flag behind it at the end of 23546. The interval breaks no
rule. The bench reported it because its model took every head as eligible
10 cycles after acceptance, whatever its MODCOD's entries.

3. Seed 12 at 64 queues: the passed-over tag
============================================

The pick at 23974 took queue 5 (MODCOD 1). Queue 10 is MODCOD 2, class 2, and
its head tag was the smaller one (342429 against 342658 in the design's
units).

=====  =====  ====  ========  =========  ======  =============  =====  ====  ==============  ====  ======  ===============
Cycle  Stage  Mask  Eligible  In flight  Append  Entries M1/M2  Close  Take  fr_valid/ready  Busy  V       Tags q5/q10
=====  =====  ====  ========  =========  ======  =============  =====  ====  ==============  ====  ======  ===============
23962  P0     ffff  1         -          M3      0/0            -      -     1/0             1     340230  342658 / 342429
23963  P1     ffff  1         -          -       0/0            -      -     1/0             1     340230  342658 / 342429
23964  P2     ffff  1         -          -       0/0            M3 r2  -     1/0             1     340230  342658 / 342429
23965  P3     ffff  1         M2         -       0/0            -      M3    1/0             1     341857  342658 / 342429
23966  P4     ffff  1         M2         -       0/0            -      -     1/0             1     341857  342658 / 342429
23967  P0     ffff  1         -          M2      0/0            -      -     1/0             1     341857  342658 / 342429
23968  P1     ffff  1         -          -       0/0            -      -     1/0             1     341857  342658 / 342429
23969  P2     ffff  1         -          -       0/0            M2 r2  -     1/0             1     341857  342658 / 342429
23970  P3     ffff  1         M2         -       0/1            -      -     1/1             1     341861  342658 / 342429
23971  P4     fffb  1         M2         -       0/1            -      M2    1/0             1     341861  342658 / 342429
23972  P0     fffb  1         -          M2      0/0            -      -     1/1             1     341861  342658 / 342429
23973  P1     ffff  1         -          -       0/0            -      -     1/0             1     341861  342658 / 342429
23974  P2     ffff  1         -          -       0/0            M2 r2  -     1/1             1     341861  342658 / 342429
23975  P3     ffff  1         M1         -       0/1            -      M2    1/1             1     342658  342658 / 342429
23976  P4     ffff  1         M1         -       0/0            -      -     1/1             1     342658  342658 / 342429
=====  =====  ====  ========  =========  ======  =============  =====  ====  ==============  ====  ======  ===============

P0 of that selection is cycle 23972. Its mask, fffb, comes from cycle 23971
and leaves out MODCOD 2: the frame of its pick of 23964, closed for latency
at 23969, held one entry while ``fr_ready`` was low, and the pick of 23969,
also MODCOD 2, was in flight (P4). With one entry taken and the other counted
for the pick in flight, plan section 6.2 leaves MODCOD 2 out of the mask, so
queue 10 was not eligible at P0 of that selection. The output took the
header in 23971, and MODCOD 2 was back in the mask from 23973, one cycle too
late for that selection. Queue 5 had the smallest tag among the eligible
heads.

4. Verdict
==========

Both failures are false reports of the bench, and neither shows a fault of
the design. The rule that decides both is plan section 6.2, first condition,
which interface section 5.3 states as "a MODCOD can be picked only while it
has a free entry and a block is free, with the pick in flight counted as
taking one of each" and interface section 9, hazard 6, as "the pick in flight
counts as a close and a block taken". The bench's model broke it: it took a
head as eligible once it had been accepted 10 cycles before the pick and never
held a MODCOD back for a closed frame waiting behind a stalled output. The
mask is registered, so the rule applies to the state of the cycle before each
P0 (plan section 4.2, step P0).

No design fault was found, so no ECO was made. The RTL, the flow and both
layouts stay as released. Rebuilt from a fresh clone of commit 2d1a58f, both
blocks gave their hand-off manifests again exactly (run make-signoff-1.4-48
and make-signoff-1.4-q64 in runs/release.rst, section 5).

5. What changed in the bench
============================

The bench now keeps each MODCOD's eligibility by these rules from the framer
port (test plan, sections 3 and 6). The bench of commit 40d2469 and later
gives the ring reset step stalls in bursts. With that step given back the
random stalls of commit ae58b2a instead, the bench of commit 126a14b passed
``+seed=1`` at 48 queues and ``+seed=12`` at 64 queues. The steps before it
are unchanged, so it judged the same picks, among them the two above, with
5,378 and 6,926 rival heads compared in the step. Seeds 1 to 20 of the three
stalled runs pass at both sizes (test plan, section 6).
