====================================
Valance-SCHED testbench test plan
====================================

1. Testbench
============

The testbench ``valance_sched_tb`` drives the scheduler through its ports
alone and checks every output against the block specification
(Valance-SCHED ports and registers). One bench serves both blocks of the RTL,
the 48-queue ``valance_sched`` (``CLASSES`` = 3) and the 64-queue
``valance_sched_q64`` (``CLASSES`` = 4). The design file gives
``VALANCE_SCHED_TOP`` and ``VALANCE_SCHED_CLASSES`` to the RTL and the bench
alike, and the bench instantiates the top by that name. It never refers to a
signal inside the design, overrides no parameter and writes no file.
``CLASSES`` is found at the start of every run from the ``WEIGHT`` addresses
that are decoded. Expected values are computed from the specification by the
bench itself. The reference model in model/ confirmed timing cases while the
bench was written, and it writes the tables of the model run (section 2).

All agents act on each falling clock edge, so an output is read after the
rising edge that changed it and an input is set up a half cycle before the
edge that takes it. They act 1 ps after the edge instead when a reset changes
on it, so that the reset has reached the outputs, and when an edge of the
other clock comes at the same time, so that random numbers are drawn in a
fixed order. The bench counts core cycles with the same origin as the
block's cycle count, from the release of ``rst_n`` and the two flip-flops of
its synchronizer, or from the end of a reset pulse in test mode, which the
synchronizer does not delay. The units of the bench are listed below.

=========================  ==================================================================
File                       Content
=========================  ==================================================================
tb/valance_sched_tb.sv     Top level, clocks, resets, waits, register access, run dispatch
tb/bench_tests.svh         Test sequences of the runs, included in the top level
tb/bench_pkg.sv            Constants, messages and the model of the registers and terminal map
tb/scoreboard_pkg.sv       Expected packets, frame checks and expected status counts
tb/order_pkg.sv            Finish tag order, pick intervals and enqueue latency, bound zero
tb/tm_driver.sv            Descriptor driver and ``tm_ready`` checks
tb/acm_driver.sv           ACM update driver with a model of the four-entry buffer
tb/framer_model.sv         ``fr_ready`` patterns, beat checks and frame assembly
tb/ring_master.sv          Ring requests, responses, forwarding checks and ring output checks
tb/model_run.svh           Model run, included in the top level
tb/model_table.svh         Model results for 3 classes, written by model/bench_table.py
tb/model_table_q64.svh     Model results for 4 classes, written by model/bench_table.py
tb/models/                 Cycle models of the SRAM macros and of the clock-gate cell
=========================  ==================================================================

2. Runs
=======

Each run is one plusargs entry, and both design files list the same eleven
runs. The clock period comes from ``+period_ns``. ``ring_clk`` runs at
100 ns in every run except ring_ratios, which steps it through 14.3 ns,
4.7 ns and 500 ns with the ring idle across each change, and ``+ring_ns``
sets the first ring period of any run. The runs are listed below with the
specification sections, hazards (Valance-SCHED ports and registers, section
9) and review findings (Valance-SCHED design review, where S1 to S6 are the
second-review cases 1 to 6) that each covers. Times are wall-clock times of
the RTL runs on the project machine, measured with ``tb/run.sh`` (four runs
at a time) at commit ae58b2a, and vary with the load of the machine.

============  ===========================================================  =====================  ========================  =========  =========
Run           Provokes and checks                                          Specification          Hazards and findings      48 queues  64 queues
============  ===========================================================  =====================  ========================  =========  =========
workload      Backlog over all MODCODs, backlog on MODCOD 15, then every   3.4, 3.5, 5.3, 7.2     R2, R4, R12, hazard 6     0.7 s      0.9 s
              bound at zero with isolated descriptors and random backlog.
              Every class carries at least 100 of the picks that the tag
              order checks. Prints the three figures and compares them
              with ``MAX_PICK`` and ``MAX_ENQUEUE``. Then phase 4: every
              bound at zero behind a framer that stalls in bursts, with
              the tag order, the pick interval and ``MAX_PICK`` checked
              and no figure taken.
resets        Core reset with a frame part sent, the ring running and a    8, 8.1, 8.2, 9         hazards 3, 6, 8 and 10,   1.0 s      1.4 s
              write in flight. Descriptor accepted at cycle count 1025,                           R15, R17, S4, S6
              ACM updates at 1023 (ignored) and 1024 (taken), terminal
              write during the clear. A pulse on ``rst_n`` between two
              rising edges with ``test_mode`` high, cutting a frame of 38
              handles while its beats stream, then the clear, the reset
              values and a header first. Ring reset during a write with
              scheduling running at bound zero behind a framer that
              stalls in bursts, input during the ring reset, a request
              cut by it, and the first request at the third rising edge
              after the release. A core reset in bound-zero traffic
              behind such a framer, with the tag order checked before
              the reset and in the traffic after the clear.
hazards       Enqueue behind the pick of a queue's only packet at every    3.4, 3.5, 4, 5.3, 9    hazards 1 to 7            0.4 s      0.5 s
              offset, back-to-back enqueues, dense traffic with the free
              list in use behind a framer that stalls in bursts, with the
              tag order checked, lookups swept against an ACM write and
              against a ring write, two ACM updates of one terminal, a
              burst behind a stalled framer, stale heads raised to V that
              tie.
review        R1, R3, R5, R6 and R7 and the second-review cases by name,   3.2, 3.3, 5.3, 6.3, 9  R1, R3, R5, R6, R7,       1.2 s      1.4 s
              each as the review describes it. S2 is swept over every                             hazards 1, 9, 11, S1 to
              offset of the pick loop with one block free.                                        S3, S5
store_full    All 1,024 rows filled at the full rate with the framer held  3.2, 7.2               R5, R18                   0.8 s      1.3 s
              off, ``FREE_ROWS`` read as 0, then a fill with drops mixed
              in. Every packet comes out once and ``FREE_ROWS`` returns
              to 1,024.
stalls        ``fr_ready`` low for 70,000 cycles with a frame held open    5.2, 5.3               R14, R20, hazard 11, S1   1.9 s      2.4 s
              behind two closed frames and a later frame of another
              MODCOD that must leave first, a full close waiting for an
              entry beside an open frame of another MODCOD, then random
              stalls on eight MODCODs.
closes        Full, padded and latency closes, ``BOUND`` lowered under an  5.1, 5.3, 7.1          hazards 7 and 11, R13,    1.1 s      1.4 s
              open frame, ``PAYLOAD`` lowered under queued packets and an                         R19
              open frame, a list-full close over eight MODCODs of eight
              blocks each, which closes the lowest one's frame, a
              list-full close over frames of 8, 40 and 16 blocks on
              MODCODs 0, 1 and 2, which closes the frame of 40, a MODCOD
              picked again in the cycle in which its pick closes padded
              and then full, a frame turning late around a pick that
              fills a frame alone while one entry is taken (every MODCOD,
              five offsets, output stalled), and tag wrap at bound zero
              with costs near 2^20.
ring          Reset values, read-back with unused bits, not-decoded        6, 7, 8.1              hazard 8, S4              2.1 s      2.4 s
              addresses, writes of status registers, counters read first
              after a ``CONTROL`` clear, registers read first after a
              core reset, hop counts, passed frames, runs of other
              lengths, and frames of each kind behind a held access at
              growing gaps, on both sides of the discard boundary.
drops         Each drop reason and the first that applies, lengths of      3.3, 4.1, 5.3, 7.2     R23, S5                   1.1 s      1.1 s
              2,048 and more, ACM bursts of 5 to 8 and the sustained
              rate, and over 2,048 drops at the append in three rounds of
              ``PAYLOAD`` lowered under queued packets.
model         Three cases from the table that the reference model writes   5.2, 5.3, 7.2          S1, S3                    0.5 s      0.6 s
              for the ``CLASSES`` of the design file: a MODCOD of full
              frames and a list-full close behind a held framer, and
              three MODCODs under a framer ready in a pattern. ``PICKS``
              and ``FREE_ROWS`` during the stall and every frame with its
              packets, pick time and header cycle must equal the model's.
ring_ratios   Three phases. Near: ``ring_clk`` at 14.3 ns (0.9 times the   6, 8.2                 hazard 8                  3.6 s      4.6 s
              core clock), with read-back, writes with a frame one to
              three idle cycles behind, frames of each kind behind a held
              access at growing gaps, a write cut by a ring reset, a ring
              reset at every core cycle of a terminal write and of a
              ``BOUND`` write until the write is answered first, then
              traffic and a status check. Fast: the same at 4.7 ns (2.7
              times the core clock), where a request that arrives as the
              response ends is taken while the core still acknowledges
              the access before it. Slow: the same in its shortest form
              at 500 ns, one gap behind a write, one kind of frame behind
              an access and no sweep of ring resets.
============  ===========================================================  =====================  ========================  =========  =========

Run one after another, the eleven runs take 14.4 s together at 48 queues and
17.9 s at 64 queues, against 16.8 s and 21.8 s before the agents acted on the
clock edge (section 10). The sign-off command's bench check at 64 queues
gives 14.7 s for them, against 19.0 s before, and the design files allow
40 s. The 43 s of run signoff-q64 was measured while layout runs shared the
machine's cores, and the 19.0 s above with none.

The times above are those of release 1.3. The machine of release 1.4 is
slower: there, with nothing else running, the eleven runs of the release 1.3
bench (commit 9d745fe) took 36.5 s one after another at 64 queues, and the
stalled steps of this release add about 2 s to them (workload 1.9 s to 2.5 s,
resets 3.1 s to 2.6 s and hazards 0.8 s in single runs that vary by about a
second). The sign-off command's own figure at 64 queues is given in
section 9.

Nearly all of the time is the simulator evaluating the design, in proportion
to the simulated time, and the bench's own work takes a few percent of it.
The remaining time is set by the checks. The stalls run needs its stall of
over 65,536 cycles and two stalls past the bound of 7,813 cycles. A register
access takes 21 ring cycles, of which the bench waits one before it sends
the request and the ring protocol sets the rest, and the ring run and the
slow phase of ring_ratios (about 900 us of simulated time at 500 ns)
consist mainly of such accesses. Waits for the last open frames of a step to
close at their bound could only be cut by lowering ``BOUND``, which would
leave those latency closes unchecked against the bound.

A run that fails stops after 20 error
messages, except the workload run, which always goes on to print its
figures.

3. Checks in every run
======================

The bench checks the following in every cycle where the specification fixes
an output:

* ``tm_ready`` and ``fr_valid`` are low while ``rst_n`` is low, including 1 ps
  after it falls, and until the clear ends. ``tm_ready`` is first high at
  cycle count 1025, is low in the cycle after each acceptance, and is never
  low two cycles running while at least 8 rows are known to be free.
* A beat offered on ``fr_data`` stays unchanged with ``fr_valid`` high until
  it transfers.
* Bits [19:16] of a header and bits [47:32] of a handle beat are 0, and an
  absent second handle is 0. The first beat after a core reset is a header,
  and the framer model discards the frame that the reset cut.
* ``ring_out_valid`` is low during a ring reset, every output run is seven
  bytes, a passed frame starts three ring cycles after its last input byte
  with its hop count less one, and a response starts within 12 ring cycles
  of the request (24 for the first after a ring reset). At a ring period
  other than 100 ns the limit is 12 ring cycles plus 16 core cycles, rounded
  up to whole ring cycles, and twice that after a ring reset, because the
  core's part of an access does not scale with ``ring_clk``. A response with
  a status other than done carries data 0.

The scoreboard holds every accepted descriptor with the queue, or the drop
counter, that the register model gives for it. A descriptor accepted while
its terminal entry is being rewritten may take either entry. A packet passes
when it arrives exactly once, in a frame of its MODCOD, after every packet
accepted before it into the same queue. A header passes when its packet
count matches the handle beats, its data field length is the sum of the
lengths and at most the payload, and its close reason agrees with the frame
rules (full at the payload, padded only when the next packet of the MODCOD
would not fit, latency not before the bound and within 24 cycles of it when
the port was idle). Pick times of a MODCOD's frames increase, and no pick
time lies before acceptance plus 10. At the end of each part of a run the
status registers are read and compared with the counts of the scoreboard.

With every bound at zero each frame shows one pick, and the order model
checks the picks of the zero-bound steps in pick order. Frames reach the port
in the order of closing, so a pick is taken only once no descriptor that has
not yet reached the port can have an earlier pick time: the first such
descriptor of each queue is picked no earlier than its acceptance plus 10
and the last seen pick of its queue plus 5. Tags are kept unwrapped. The
specification does not say in which cycle between acceptance and commit V is
read, so a tag is held as the range of the values of V in that window, and
each pick narrows the ranges. A head whose MODCOD was held back falls behind
V, and the scrubber raises it to V, so a head's tag at P0 is held between its
own lower bound and the later of its own upper bound and V at P0. A refill
writes the winner's tag, which the scrubber may have raised, plus the cost,
raised to V.

The model keeps the eligibility of each MODCOD by plan section 6.2 from what
it sees at the framer port and from its own scoreboard, and never from a
signal of the design. The mask applied at P0 is registered, so each MODCOD
is judged in the cycle before the P0:

* Entries: each frame of the MODCOD may hold an entry from its pick time plus
  3 (the append, where a frame that the packet fills closes at once) until
  its header is taken. The header is surely taken 5 cycles before it
  transfers, and may have been taken once the beat six ahead of it in the
  output has transferred.
* Pick in flight: a pick counts against its MODCOD from the cycle after its
  pick time (P3) to its append three cycles after the pick time.
* Blocks: each frame holds its blocks from the append until its last beat has
  transferred 3 cycles before, and one block more is kept for a pick in
  flight of any MODCOD.
* Waiting full close (hazard 11): the frame that a pick fills alone is one
  of the MODCOD's frames from its append, so it counts as an entry.

A MODCOD is surely in the mask when the entries that it may hold and its pick
in flight come to at most one and the blocks leave one free besides the one
for a pick in flight. It is surely out of it when frames surely closed before
that cycle, which cannot yet have been taken, and its pick in flight come to
two. A frame is surely closed once its header has transferred more than 6
cycles later or the next pick of its MODCOD has been appended before that
cycle, because a close at the append of the next pick is the entry that
this pick in flight counts. A MODCOD that is neither is unsure, and no check
judges it.

The window comes from the output pipeline of plan section 6.3: a header taken
from its entry passes the request, memory, catch and skid stages and the
output register and transfers 5 cycles later at the earliest, and the
output takes a header only with at most four beats in its stages and one in
its output register. The bench cannot know how long a header or a block waits
in that pipeline behind a stalled framer, so the entries and blocks of a
MODCOD are known only within this window.

The checks of each selection are the following:

* The pick took the smallest tag among the heads whose queue had a head
  accepted at least 10 cycles before the pick and whose MODCOD was surely in
  the mask, with ties to the lower queue.
* The MODCOD of the pick was not surely out of the mask.
* P0 repeated only while no head's MODCOD was surely in the mask. The first
  P0 after a pick is the cycle of its append, 3 cycles after its pick time,
  and the P0 of the next pick is 2 cycles before that pick's time. Under
  backlog picks are therefore exactly 5 cycles apart.
* ``MAX_PICK`` lies between the longest interval whose first P0 had a queue
  surely eligible and the longest whose every repeated P0 had a queue that
  was not surely held back. By interface section 7.2 an interval counts only
  where every cycle had an eligible queue or a pick in flight, and a P0 that
  found no queue eligible, in the append cycle or after it, has neither.
* An isolated descriptor whose MODCOD was surely in the mask at its P0 has
  pick time a + 10.

A core reset loses the picks whose frames had not reached the port, so the
model then takes only the picks that none of those can precede and starts
again after the clear. Each zero-bound step prints the picks, the rival heads
compared, those held back by their MODCOD, those left unsure and the
intervals under backlog.

4. Workload figures
===================

The figures are measured as listed below. A figure that misses its goal
still prints, and the run then fails.

==================================  ========  ======================================================================
Figure                              Goal      Measured from
==================================  ========  ======================================================================
``FIGURE throughput_mpps``          >= 15.6   Handles at the framer port over the time from the first pick of a
                                              phase to the pick of its sentinel, the worst of the three phases
``FIGURE pick_interval_cycles``     <= 5      Header pick times in the zero-bound phase, the mean interval of the
                                              other phases rounded up, and ``MAX_PICK``
``FIGURE enqueue_latency_cycles``   <= 9      Pick time less acceptance less 3 of isolated descriptors, and
                                              ``MAX_ENQUEUE``
==================================  ========  ======================================================================

Each phase loads the queues in turn and ends with a sentinel, a packet of a
full payload in a queue whose ``WEIGHT`` is 255. Its cost is close to 2^20,
so its tag is the largest of the phase and it is picked last, and it fills a
frame of its own, so its header shows the time of the last pick. The number
of picks between the first pick and the sentinel is then known exactly.

The phases take the classes in turn, so every class carries traffic at
either size. In the zero-bound phase each class must carry at least 100 of
the picks that the tag order checks, which is how the ``WEIGHT`` of each
class enters the check. At 48 queues the three classes carry 284, 283 and
266 such picks, and at 64 queues the four carry 214, 215, 215 and 189. The
48-queue stimulus is the same as before the count was added, so the figures
do not move.

5. Running the bench
====================

``tb/run.sh`` builds the bench once with the simulator against rtl/ and
tb/models/, runs every run from the same binary four at a time, prints each
verdict and time, and exits non-zero when any run fails. The runs are the
plusargs entries of the design file, and its defines go to the RTL and the
bench. ``tb/run.sh`` takes design.json (48 queues, ``make bench``), and
``tb/run.sh --design design_q64.json`` takes the 64-queue block
(``make bench-q64``). ``tb/run.sh RUN`` runs some runs only. ``tb/run.sh
--bad`` also builds each wrapper in tests/cases/, which spoils one output of
the design (handles swapped, data changed during a stall, ring output one
cycle late), and fails unless the bench fails on each of them. The design
is built from the design file's own list of files. For each wrapper the
script copies the design file's top file with its module renamed
``valance_sched_core``, leaves the top file out of the build, and gives the
wrapper the name of the design file's top, so that the spoilt design is the
one built, and it fails when the renamed module line is missing. Logs are in build/tb/logs/ for 48 queues
and build/tb_q64/logs/ for 64 queues. The bench takes
``+seed=N``, ``+errors=N`` (messages before a run stops, 20 by default) and
``+trace``, which prints acceptances, frames and tags for replay in the
reference model. ``tb/run.sh --seeds A-B RUN ...`` runs each named run once
for every seed from A to B, and ``make bench-sweep`` runs seeds 1 to 20 of
workload, resets and hazards at both sizes.

Runs that fail on the RTL as it stands are listed in signoff/pending.

6. Limits of the checks
=======================

The pick order is checked only in zero-bound phases, where every pick shows
in a header. A wrong pick is reported at the first pick that no assignment
of tags within their ranges can explain, which can be some picks after the
one that went wrong. Hazards 5 and 7 are internal coincidences, provoked by
dense traffic at every cycle offset, and are seen only through their effect
on packets and order. The frame that the list-full rule closes is checked in
the review cases, where one open frame holds most of the blocks, and in two
steps of the closes run: eight frames of eight blocks each, where the tie
goes to MODCOD 8, and frames of 8, 40 and 16 blocks on MODCODs 0, 1 and 2,
where the frame of 40 closes. No other arrangement of block counts is tried,
and the rule is not checked in random traffic.
A core reset that cuts a ring access accepts either outcome. Scan outputs
are not checked by the bench, because they are tied low in the RTL and driven
by the chains in a netlist. The scan shift simulation of the project's own
checks covers them.

Under framer stalls the order model judges a MODCOD only where the window of
section 3 bounds it. A rival head whose MODCOD is unsure is not compared, a
repeated P0 is a miss only where some MODCOD was surely in the mask, and
``MAX_PICK`` is held only between two bounds. At commit a64e7e5 the stalled
steps compared 3,732 to 20,559 rival heads and left 101 to 1,533 unsure in
each step (tb/run.sh at both sizes, the counts that each step prints), so a
wrong pick among unsure MODCODs is not caught. The window counts a frame that
closes at the append of the next pick of its MODCOD both as a closed frame and
as that pick in flight, because the bench cannot tell such a close from a
close without a pick two cycles before it. In those cycles a MODCOD with one
such frame is never surely in the mask. The bench does not model when a close
without a pick comes, only that it comes at the append or later. A head that
the scrubber may have raised is compared at the later of its tag and V, so a
wrong order among heads behind V is not caught, and the scrubber is seen only
through the order of picks. The stalls come in bursts of 1 to 40 cycles with
``fr_ready`` low, each followed by 1 to 80 cycles with it high. Few MODCODs
then have both entries taken: the steps counted 0 to 34 rival heads held back
for certain.

The window was derived from the output pipeline and first taken one cycle
wider (a header surely taken 4 cycles before its transfer). With it, the fault
idle_append_p0_repeats of section 8 passed every run, and with the exact
5 cycles it fails. With the exact window, the check that a pick's MODCOD was
not surely held back first failed falsely, at ``+seed=3`` of workload and
``+seed=8``, 18 and 19 of resets at 48 queues, because a frame closed by the
append of the next pick was counted beside that pick in flight. Frames are now
taken as surely closed only before that append (commit a64e7e5).

The fault idle_append_p0_repeats is caught narrowly. In the sign-off
command's fault check it failed the hazards run at 48 queues and the resets
run at 64 queues, with a few intervals each, while the other run passed. On
the project's build with ``tb/run.sh`` the 64-queue hazards run fails on it
and the resets run passes. Each configuration names the run that the sign-off
command saw fail.

The two ring-reset runs that failed under random stalls in release 1.3
(``+seed=1`` at 48 queues and ``+seed=12`` at 64 queues) were read in the
design's state in run stall-diagnosis (runs/stall_diagnosis.rst). Both were
false reports of the bench's earlier model, which took every head as
eligible 10 cycles after acceptance. In both, the MODCOD had one entry taken
by a frame behind the stalled output and a pick in flight, so plan
section 6.2 kept it out of the mask. The ring reset step now runs with stalls
in bursts, and a core reset meets bound-zero traffic behind a stalled framer
at the end of the resets run.

Seeds 1 to 20 of workload, resets and hazards, the three runs with stalled
order-checked steps, passed at both sizes (``make bench-sweep``, 60 of 60 at
each size, at commit a64e7e5). Seeds 1 to 20 also passed at commit 40d2469,
with the wider window. No failure of the sweep is left unexplained: the four
false failures above came before the fix, and none after it.

The core reset pulse of the resets run keeps ``test_mode`` high for four core
cycles with ``scan_en`` low and both clocks at their functional periods. The
sign-off modes time neither that combination nor a release of ``rst_n``
between two edges, so the step shows what the reset reaches, not its timing.
The sweep of ring resets over the core cycles of an access runs in the near
and fast phases of ring_ratios only. At the 100 ns ring clock the core takes
a request 16 or 17 core cycles after its last byte, and the two cuts of the
resets run, one ring cycle after that byte, fall before the core takes the
request.

The reference model frees a closed-frame entry when the output takes the
header, and each block once the output has read its handles, as section 5.3 of
the interface states and the design does. A stalled framer leaves six beats in
the output, so it takes three frames of one packet each. The model run
(``+test=model``) compares the design with results that the model writes to
tb/model_table.svh for 3 classes and tb/model_table_q64.svh for 4, and the
bench includes the table of ``VALANCE_SCHED_CLASSES``. The cases are a
MODCOD of full frames and a list-full close, each behind a held framer, and
three MODCODs under a framer that is ready in a pattern. It checks ``PICKS`` and ``FREE_ROWS`` read while the
framer is held and every frame with its packets, pick time and the cycle in
which its header is first offered. At commit 0cc38dd the design and the model
agreed on both readings of both held cases (5 picks and 1,021 free rows, 499
picks and 1,024) and on all 36 frames. Against a table from the model patched
to free only after the beats (``make model-negative``) the run fails, reading
5 picks where that model has 2 and 499 where it has 498. The table for 4
classes has the same readings and 35 frames, because the pattern case draws
its classes from 4, and the 64-queue model run agrees with it at commit
0fdd220. ``make model-negative`` replays only the 48-queue model run, while
its table test fails on both tables.

7. Mutants
==========

The sign-off command's mutant check caught 26 of 30 mutants over all modules
and 16 of 20 in control logic in run signoff-first (commit b2efa55), and
26 of 30 and 18 of 20 in run signoff-second (commit 36fd92e), against bars of
85% and 70%. Two survivors of signoff-first are caught since then: a
``CONTROL`` write whose clear was repeated until the next ring access
(``cfg_regs.sv:253``, ``decoding`` stuck at 1 for writes), now seen by the
ring run, which reads a counter as the first access after the clear, and
bit 11 of ``DROP_APPEND`` (``cfg_regs.sv:435``), now seen by the drops run,
which makes over 2,048 drops at the append.

Signoff-second left six survivors, each with a reason that had been worked
out from the RTL and not run. The check run on commit 3b4dd2b
(``--only lock,design,bench,coverage,mutants``) draws the same mutants,
because the RTL has not changed, and caught 29 of 30 and 19 of 20. Its
coverage reached 809 of 809 lines and 317 of 320 branches. Run
signoff-closing, with the three ring runs joined into ring_ratios, gave the
same counts, 29 of 30 and 19 of 20, with the same two survivors. The clock
gates of release 1.2 changed the RTL and so the draw. Run signoff-1.2 on
the RTL of commit 8ad3ee1 caught 29 of 30 and 19 of 20, with the same two
survivors. A check run on an intermediate RTL of that release (commit
cc615b4) had drawn a third survivor, an access state bit of the register
interface stuck at 0 (``cfg_regs.sv:193``), which the draw of release 1.2
no longer held. The draws of release 1.3 hold it again at both sizes.

Between commits ae23aa4 and f1b0038 the top files took the name of the top
module from a define, and the mutant check then could not plant its
mutants. The sign-off command renames the top module of the RTL before it
builds the bench with the mutated netlist, and it finds that module by its
name in the source text. The line ``module `VALANCE_SCHED_TOP #(`` does not
hold the name, so the unmutated top was built beside the mutated one and
was the one taken, and every mutant survived. The check runs at commit
0fdd220 reported 0 of 30 and 0 of 20 at both sizes for that reason, and so
did the full run signoff-q64 (commit 510e065). The figures of the bench in
section 9 for commit 0fdd220 come from copies of that commit in which that
line names the block, the only change. Since commit f1b0038 each top file
names its module, rtl/valance_sched.sv as in release 1.2 and
rtl/valance_sched_q64.sv generated from it, and the check judges the
committed RTL: run function-q64 (commit f1b0038) caught 29 of 30 and 19 of
20 at 64 queues, and the 48-queue figures of that RTL are those of run
signoff-1.2-held (section 9).

The draws of release 1.3 differ between the sizes in two mutants over all
modules and one in control logic, and both hold the third survivor, which
the prover shows equivalent and the draw replaces. The bench catches 30 of
30 and 19 of 20 at 48 queues and 29 of 30 and 19 of 20 at 64 queues. The
survivors of signoff-second and of the 1.2 and 1.3 draws are listed below
with the run that now fails on each, or the reason it stays open.

==========================================================  ====================================================
Survivor                                                    Run that fails on it, or why it stays open
==========================================================  ====================================================
ring_node.sv:136, ``take`` stuck at 1 for the write flag    Caught by ring_ratios, near and fast (step held
                                                            write). The flag then follows the bytes that enter
                                                            the node. The core samples it 2 to 3 core cycles
                                                            after the request rises, and the first byte of a
                                                            frame one idle cycle behind the request enters two
                                                            ring cycles after that rise, so below a ring period
                                                            of about 19 ns a write can be done as a read.
frame_builder.sv:224, reason of a waiting full close        Caught by closes (step full frame waiting at the
                                                            next append). The next pick of the MODCOD can be
                                                            selected in the cycle of the append that leaves the
                                                            full frame waiting, before that append masks the
                                                            MODCOD. While the padded frame holds its entry
                                                            behind a stalled output, the waiting close is held
                                                            back until that pick is in flight, and the pick's
                                                            append closes the full frame. The mutant gives it
                                                            the reason padded.
selector.sv:216, bit 4 of ``held_candidates``               Caught by closes (step late frame at a pick, MODCOD
                                                            4). In the cycle after a selection the inverted bit
                                                            lets a late frame of a candidate MODCOD with one
                                                            entry taken close two cycles before the pick's
                                                            append. Section 5.3 of the interface allows either
                                                            close time. When the picked packet fills a frame
                                                            alone, however, that frame closes at once into a
                                                            third entry and the MODCOD stays eligible, so the
                                                            packet behind it is picked during the stall. The
                                                            step checks the entry rule, not the close cycle.
ring_node.sv:157, acknowledge stuck low in the wait state   Caught by ring_ratios, fast (step frames during an
                                                            access). The node takes a new request 8 ring cycles
                                                            after the previous request falls at the earliest and
                                                            sees the acknowledge two ring cycles late. The core
                                                            drops its acknowledge 2 to 3 core cycles after that
                                                            fall, so the wait state is reached only below a ring
                                                            period of about 6.4 ns. With the mutant the node
                                                            leaves the wait state at once and answers with the
                                                            data of the access before.
frame_out.sv:176, ``memory_valid`` never reset              Caught by resets at both sizes (step core reset
                                                            pulse in test mode). Section 8 of the interface has
                                                            a low level on ``rst_n`` between two edges with
                                                            ``test_mode`` high clear the flip-flops. With
                                                            ``test_mode`` low the core reset ends two rising
                                                            edges after ``rst_n`` rises, and the first of them
                                                            loads ``request_valid``, which the same reset holds
                                                            at 0, so only such a pulse shows the mutant. The
                                                            step pulses ``rst_n`` low for a quarter period while
                                                            a frame of 38 handles streams and every stage of the
                                                            output holds a beat. The stale beat then reaches the
                                                            port in cycle 3 of the clear, and the run fails with
                                                            ``fr_valid`` high while the terminal map is cleared.
                                                            The gated configuration registers reset without a
                                                            clock edge, because their reset is asynchronous, and
                                                            the step reads two of them back at their reset
                                                            values.
cfg_regs.sv:181, map access state inverted                  Open at both sizes. The acknowledge of a terminal-
                                                            map access rises one core cycle later. Section 6.3
                                                            of the interface bounds the response only from
                                                            above, at 12 cycles of the 100 ns ring clock, so
                                                            both timings are allowed. With the mutant switched
                                                            on, the ring run at commit 3b4dd2b still reports a
                                                            longest response of 7 ring cycles, as without it. At
                                                            ring clocks near or above the core clock the
                                                            interface gives no response time, and the near phase
                                                            of ring_ratios reports a longest response of 13 ring
                                                            cycles. The 64-queue resets run failed on the mutant
                                                            at commit d3b3b45 through a fault of the bench
                                                            (section 10), and every run passes on it since
                                                            commit 0fdd220.
cfg_regs.sv:193, bit 1 of ``access_state`` stuck at 0       Changes no output. The bit is stuck at 0 in the test
                                                            of the idle state, the first item of the case of
                                                            ``access_state``, and the netlist that the check
                                                            simulates selects the decode and map items ahead of
                                                            it, so the changed test, which differs from the true
                                                            one only in the map state, never decides the next
                                                            state. The sign-off command's prover shows the
                                                            mutant equivalent in the draws of release 1.3 at
                                                            both sizes, and no check can fail on it. If both
                                                            items applied at once, a map access whose request is
                                                            lost as the map answers would keep the map state. No
                                                            run had lost a request during the decode or the map
                                                            wait, the two branches (``cfg_regs.sv:202`` and
                                                            ``207``) that coverage had left out. The ring_ratios
                                                            run does now (step ring reset at each core cycle of
                                                            an access), and the fault cut_map_access_held of
                                                            section 8 fails it.
selector.sv:61, bit 22 of a tag difference, 64 queues       Changes no output. The bit is inverted at tree node
                                                            56, which compares queues 48 and 49. A tag is
                                                            earlier when the 24-bit difference is 2^23 or more,
                                                            which reads bit 23 alone, so bit 22 has no effect.
                                                            This was worked out from the RTL. The sign-off
                                                            command's prover left it undecided, and no check
                                                            can fail on it.
==========================================================  ====================================================

The slow phase of ring_ratios reaches neither the wait state nor the held write flag,
which need ring periods under about 6.4 ns and 19 ns. At 500 ns the core
samples a request and drops its acknowledge within one ring cycle. That phase
checks that every access is answered once with its data while the core is
the much faster side, including a write cut by a ring reset and the
not-ready answer during the terminal-map clear.

The survivor that kept ``SYMBOLS`` of MODCOD 15 from being written was caught
earlier: the ring run writes and reads back every MODCOD's registers, and it
failed on that mutant applied by hand.

8. Faults of the design
=======================

Both sign-off configurations list the same ten faults, each as a patch in
tests/faults. The sign-off command plants each in a copy of the project and
requires the named run to fail. Two faults undo a rule of the review. Both
were caught in a faults run on a clean clone of commit 55bec7b (2 of 2,
128 s) and in run signoff-second. Four more give the behaviour of the
mutants that the runs of section 7 catch, so that every full sign-off run
checks those runs again. All six were caught in a faults run at commit
c98ab53 (6 of 6, 747 s, ``make signoff-faults``). The seventh,
cut_map_access_held, keeps the map state of the register interface when a
terminal-map access loses its request as the map answers. It stands for the
third survivor of section 7, which itself changes no output, and fails
ring_ratios with the first request after the ring reset unanswered. At
commit 0fdd220 ``signoff run signoff/valance_sched.toml --only faults``
caught 7 of 7 in 462 s, and the same with signoff/valance_sched_q64.toml
caught 7 of 7 in 434 s. The faults are listed below with the run that each
configuration names and the runs seen to fail on it.

================================  ==========================================  ============  ====================
Fault                             Change                                      Named run     Runs seen to fail
================================  ==========================================  ============  ====================
eligible_without_inflight_block   A MODCOD is eligible with one free block    review        review, store_full
                                  even while a pick is in flight
ring_ready_during_clear           Ring accesses are taken during the          resets        resets and every
                                  terminal-map clear                                        other run
ring_write_flag_unheld            The write flag follows every byte that      ring_ratios   ring_ratios
                                  enters the node
wait_ignores_acknowledge          The node leaves the wait state without the  ring_ratios   ring_ratios
                                  old acknowledge falling
waiting_full_closed_padded        A full frame left waiting is closed by the  closes        closes
                                  next append with the reason padded
veto_lost_after_selection         No close of a candidate is held back in     closes        closes
                                  the cycle after a selection
cut_map_access_held               A terminal-map access whose request is      ring_ratios   ring_ratios, while
                                  lost as the map answers keeps the map                     resets passes
                                  state, and the core takes no request again
mask_held_after_late_close        A MODCOD whose last free entry a close      hazards       hazards, resets and
                                  without a pick took stays out of the mask                 workload at both
                                  until both entries are free                               sizes
idle_append_p0_repeats            After a P0 in an append cycle that found    hazards at    hazards and resets
                                  no queue eligible with a queue non-empty,   48, resets    at 48 queues; one of
                                  the next P0 repeats too                     at 64         them at 64 (section 6)
list_full_pair_count              At a full list, of a pair of open frames    closes        closes alone at 48
                                  whose upper MODCOD holds more blocks, the                 queues
                                  choice keeps the upper MODCOD with the
                                  lower one's block count
================================  ==========================================  ============  ====================

The last two faults show only behind a framer that stalls in bursts. Each
passed all eleven runs of the release 1.3 bench (commit 9d745fe) at both
sizes, with the patch applied to a copy, and fails only the new checks of the
stalled steps: mask_held_after_late_close with a pick interval over 5 cycles
while a queue was surely eligible and with a pick that passed over a smaller
tag of a MODCOD surely in the mask, and idle_append_p0_repeats with a pick
interval of 7 cycles while a queue was surely eligible at the second P0. In
``signoff run --only lock,design,bench,faults`` of both configurations on the
bench of commit a64e7e5, with the same checks computed once per queue as
before that commit, and both faults named for the hazards run (run
faults-1.4), the 48-queue check caught 9 of 9, and the 64-queue check caught
8 of 9, because idle_append_p0_repeats failed its resets run and passed its
hazards run there. The 64-queue configuration therefore names the resets run
(commit 2d1a58f), and section 9 gives the full sign-off runs.

The first fault is reported by the frame builder's own assertion that a
block is free at every append. Built without assertions, both runs still
fail on it at the ports. The store_full run delivers handles of MODCOD 1 in
a MODCOD 4 frame, and the review run loses a packet in its case for S2,
which leaves exactly one free block and sends two packets that each need a
new block, at every offset of the pick loop. Before that case was added
(commit f71b4a6) the review run passed on this fault, because its case
for S2 had no free block at all, which the changed rule still keeps
ineligible.

The fault list_full_pair_count is the change of ``frame_builder.sv:462``
that gives a pair of open frames the block count of its lower MODCOD
where the upper one wins. It passed every run of the bench of commit
67b6908, whose one list-full step in the closes run had eight frames of
equal size and counted the list-full closes without naming the frame. The
closes run's step over frames of 8, 40 and 16 blocks on MODCODs 0, 1 and 2
fails on it at both sizes and on both patched copies, with the MODCOD 2
frame of 128 packets closed for the full list, and every other run of the
48-queue bench passes on it (all eleven runs on a copy with the patch, at
commit 16d2350). The other runs were not tried on it at 64 queues. The
fault checks of runs make-signoff-1.5-48 and make-signoff-1.5-q64 and of
both runs signoff-released-1.5 caught it (runs/make_signoff_1_5.rst).

The fault veto_lost_after_selection is also first reported by an assertion,
that every push finds a free entry. Built without assertions, the closes
run fails on it at the ports for every MODCOD at offsets 2 and 3 of its late
frame step, where the packet behind the full frame is picked during the
stall.

9. Results at both sizes
========================

The figures of coverage, the workload and the time of the runs come from
``signoff run signoff/valance_sched.toml --only
lock,design,bench,coverage,mutants`` and the same with
signoff/valance_sched_q64.toml, each at commit 0fdd220. Their mutant checks
report 0 of 30 and 0 of 20 for the reason given in section 7, and the mutant
figures come from ``--only mutants`` on copies of commit 0fdd220 whose top
module line names the block. The 48-queue bench before the changes of
section 10 (commit f1d5851) was checked with ``--only bench,coverage,mutants``
on such a copy. The figures are listed below.

==================================  ==================  ==================  ==================
Figure                              48 queues, f1d5851  48 queues, 0fdd220  64 queues, 0fdd220
==================================  ==================  ==================  ==================
Lines covered                       812 of 812          812 of 812          813 of 813
Branches covered                    303 of 306          306 of 306          306 of 306
Mutants caught, all modules         29 of 30            30 of 30            29 of 30
Mutants caught, control logic       19 of 20            19 of 20            19 of 20
``FIGURE throughput_mpps``          15.625              15.625              15.625
``FIGURE pick_interval_cycles``     5                   5                   5
``FIGURE enqueue_latency_cycles``   7                   7                   7
Runs together                       33.0 s              33.9 s              36.4 s
==================================  ==================  ==================  ==================

Nothing at 48 queues got worse. The three branches that the earlier bench
left out are the test-mode branch of the reset synchronizer and the two
lost-request branches of the access state, which the resets and ring_ratios
runs now reach, and the survivor frame_out.sv:176 is caught. The survivor
cfg_regs.sv:181 stays open at both sizes, and the second survivor at 64
queues, selector.sv:61, changes no output (section 7). The counts of lines
and branches differ from those of section 7, because the RTL has changed
since commit 3b4dd2b. The 64-queue bench of commit ae23aa4, which differs
from that of commit f1d5851 only in the name of the top and the model table,
covered 813 of 813 lines and 303 of 306 branches in 34.4 s.

Once each top file named its module (commit f1b0038), the check judged the
committed RTL. At 64 queues, run function-q64 (``--only
lock,design,bench,coverage,mutants`` at commit f1b0038) covered 100% of
lines and branches and caught 29 of 30 and 19 of 20, with the survivors
selector.sv:61 and cfg_regs.sv:181. At 48 queues, run signoff-1.2-held (the
sign-off command in full at commit 3b19095, whose bench and RTL are those
of commit f1b0038, the run script aside) covered 812 of 812 lines and 306 of 306 branches and
caught 30 of 30 and 19 of 20, with cfg_regs.sv:193 proved equivalent and
cfg_regs.sv:181 surviving. The bench's workload figures were 15.625 M
packets/s, 5 and 7 cycles at both sizes.

With the agents acting on the clock edge (commit ae58b2a), the check
``--only lock,design,bench,coverage,mutants`` gave the results listed below
at both sizes. The survivors are the same as before, cfg_regs.sv:181 at both
sizes and selector.sv:61 at 64 queues. ``tb/run.sh --bad`` failed on each of
the three spoilt designs at both sizes.

==================================  ==================  ==================
Figure                              48 queues, ae58b2a  64 queues, ae58b2a
==================================  ==================  ==================
Lines covered                       812 of 812          813 of 813
Branches covered                    306 of 306          306 of 306
Mutants caught, all modules         30 of 30            29 of 30
Mutants caught, control logic       19 of 20            19 of 20
``FIGURE throughput_mpps``          15.625              15.625
``FIGURE pick_interval_cycles``     5                   5
``FIGURE enqueue_latency_cycles``   7                   7
Runs together                       14.3 s              14.0 s
==================================  ==================  ==================

In release 1.4, with the stalled steps, the two new faults and the order
model of section 3, the full sign-off runs gave the results below: runs
make-signoff-1.4-48 and release-1.4-48 at 48 queues and release-1.4-q64 at
64 queues (runs/release.rst, section 5). The survivors are those of release
1.3, cfg_regs.sv:181 at both sizes and selector.sv:61 at 64 queues, and no
new one appeared. Every fault was caught at both sizes.

==================================  ========================  ==================
Figure                              48 queues, 2d1a58f and    64 queues, 7535567
                                    7535567
==================================  ========================  ==================
Lines covered                       812 of 812                813 of 813
Branches covered                    306 of 306                306 of 306
Mutants caught, all modules         30 of 30                  29 of 30
Mutants caught, control logic       19 of 20                  19 of 20
Faults caught                       9 of 9                    9 of 9
``FIGURE throughput_mpps``          15.625                    15.625
``FIGURE pick_interval_cycles``     5                         5
``FIGURE enqueue_latency_cycles``   7                         7
Sign-off bench simulation time      30.1 s and 25.9 s         31.2 s
==================================  ========================  ==================

10. Changes since release 1.2
=============================

The bench changed after release 1.2 (commit 7cbaf46) as listed below. The
last four rows are those of release 1.4.

========================  ==================================================  ========================================
Change                    What changed                                        Reason
========================  ==================================================  ========================================
Top and model table       tb/valance_sched_tb.sv instantiates                 One bench serves both blocks with the
                          ``VALANCE_SCHED_TOP``, and tb/model_run.svh         top and ``CLASSES`` that the design file
                          includes the table of ``VALANCE_SCHED_CLASSES``,    gives, and the model run compares with
                          tb/model_table.svh for 3 classes (unchanged) or     the model at the block's own
                          tb/model_table_q64.svh for 4. ``make model-table``  ``CLASSES``.
                          writes both (commits 41dd955 and ae23aa4).
Run script                ``tb/run.sh --design`` builds with the design       Both sizes run from one script. Once the
                          file's defines and runs its plusargs entries in a   RTL took the top's name from a define,
                          build folder of its own, and ``--bad`` gives the    the renaming in ``--bad`` found no
                          wrapper the name of the top. ``make bench-q64``     module line, the wrapper was dropped as
                          runs the 64-queue bench (commit ae23aa4).           a second module of the same name, and
                                                                              the unspoilt design was run.
Classes in the workload   The zero-bound phase counts the picks of each       Shows that every class, the fourth at 64
                          class that the tag order checks and requires at     queues among them, carries traffic whose
                          least 100 (commit d2cac21).                         ``WEIGHT`` enters the check. The
                                                                              48-queue stimulus is unchanged.
Core reset pulse          The resets run pulses ``rst_n`` between two edges   Catches the survivor frame_out.sv:176
                          with ``test_mode`` high while a frame of 38         and reaches the test-mode branch of the
                          handles streams (commit d3b3b45).                   reset synchronizer.
Framer in the ring reset  The ring reset step of the resets run holds the     Its tag order check is sound only
                          framer ready (commit d3b3b45).                      without output stalls, and the run had
                                                                              failed falsely with ``+seed=6`` and
                                                                              ``+seed=9``.
Frame cut by a reset      A core reset of the resets run waits for a frame    The frame that the last reset cut had
                          whose header came after the last reset (commit      been taken for one in progress, and the
                          0fdd220).                                           64-queue run then failed on the survivor
                                                                              cfg_regs.sv:181 for want of a cut frame,
                                                                              a fault of the bench.
Ring reset sweep          ring_ratios cuts a terminal write and a ``BOUND``   Reaches the lost-request branches of the
                          write by a ring reset at every core cycle, in its   access state and fails on the fault
                          near and fast phases, and the top can assert the    cut_map_access_held, the behaviour
                          ring reset at a core clock edge (commit 094816d).   nearest to the third survivor.
Agents on the clock edge  The agents act on each falling edge, and 1 ps       Removes a time step of the simulator
                          after it only when a reset changes on that edge     from every core and ring cycle, which
                          or an edge of the other clock comes at the same     cuts the run time by about a fifth
                          time (commit ae58b2a).                              (section 2). Every run's log is the same
                                                                              at both sizes apart from its time.
Eligibility in the order  The order model bounds each MODCOD's entries,       Under framer back-pressure the earlier
model                     pick in flight and blocks from the framer port,     model took every head as eligible and
                          compares only heads surely in the mask with raised  reported false misses (section 6), so no
                          tags up to V, checks repeated P0s, picks of held    stalled step checked the order.
                          MODCODs and ``MAX_PICK`` against a range (commits
                          40d2469 and a64e7e5).
Stalls in the order-      Framer stalls in bursts in the workload's new       Checks the tag order and the pick
checked steps             phase 4, the hazards run's dense traffic and the    interval with the output stalled, as the
                          ring reset step, which had held the framer ready    framer drives it in operation. The
                          since commit d3b3b45, and a core reset in           figures stay measured with the framer
                          bound-zero traffic under stalls at the end of the   ready.
                          resets run (commit 40d2469).
Seeds                     ``tb/run.sh --seeds A-B`` runs each run for a       The seed sweep of section 6.
                          range of seeds, and ``make bench-sweep`` runs
                          seeds 1 to 20 of the three stalled runs at both
                          sizes (commits 40d2469 and 126a14b).
Faults behind stalls      mask_held_after_late_close and                      Faults that only the new checks catch
                          idle_append_p0_repeats in both configurations       (section 8).
                          (commit 2d1a58f).
========================  ==================================================  ========================================

11. Ingress hold of release 1.5
===============================

The change of release 1.5 is checked on the patched copy of the RTL and
testbench (eco/hold), in the configurations valance_sched-hold and
valance_sched_q64-hold. The tables of this section list the checks, the
faults and the results of those runs.

11.1 Testbench of the change
----------------------------

The change is checked on a patched copy of the released RTL and testbench,
one for each block, and the frozen files stay as they are. The patched bench
sees only the ports of the block, as the released one does, so it can run
unchanged on the synthesized and final netlists. Every run reads INGRESS after
the clear of the terminal map and expects 0x3 (HOLD set by the core reset,
EMPTY with the block empty). It then clears HOLD with a write of 0 and expects
0x2 before any traffic. HOLD is cleared in the same way after every later core
reset of every run.

The tm_ready checks of the traffic manager agent follow HOLD as the bench
knows it. HOLD is taken as set from each core reset, as unknown from the
request of an INGRESS write until its response, and as set or clear after the
response as the write gave it. While HOLD is known to be set, tm_ready must be
low in every cycle from cycle count 1025 on. The rule that tm_ready is never
low two cycles running with rows free applies only while HOLD is known to be
clear. The response of an INGRESS write must hold bits [1:0] of the data
written and 0 above them (interface, section 7.3).

The directed case of the change is placed at the end of the resets run, after
the core reset under framer stalls, and uses the queues of MODCODs 0 to 3 that
this step sets up. Its steps are listed below in the order in which they run.

.. list-table::
   :header-rows: 1

   * - Step
     - Stimulus
     - Checks
   * - Calibration
     - HOLD set, then cleared, each by a write started at the phase point (section 2), with no descriptor at the port
     - tm_ready falls at the second edge after the decode cycle, inside the write's window, and rises at the second edge after that of the clear
   * - Hold in traffic, parity 0
     - 70 descriptors presented with tm_valid held high from a start cycle chosen so that one is accepted at the edge after the decode edge, and HOLD set by a phased write
     - tm_ready by the usual rule up to that edge, the acceptance at it, tm_ready low from the next edge on while tm_valid stays high
   * - Drain
     - INGRESS polled until EMPTY, with frames held open by a BOUND of 500 (three reads see packets inside)
     - HOLD reads 1, EMPTY never reads 1 while a packet has not transferred in full, EMPTY reads 1 for a read requested after the last beat, every accepted packet delivered, FREE_ROWS at 1,024
   * - Restart
     - HOLD cleared by a phased write with the 29 held descriptors at the port
     - tm_ready low through the edge after the decode edge and high at the second, where the first held descriptor is accepted
   * - Hold in traffic, parity 1
     - As parity 0 with fr_ready held low from before the traffic, and the last acceptance at the decode edge itself
     - As parity 0, with no acceptance at the edge after the decode edge
   * - Drain behind the stalled framer
     - Three reads of INGRESS, a status clear (CONTROL written with 1), a ring reset, then the framer released and the drain polled as above
     - INGRESS reads 0x1 throughout the stall, ACCEPTED reads 0 after the clear, HOLD stays set through the clear and the ring reset, and tm_ready stays low
   * - EMPTY over a packet's way
     - 27 trials, each with one packet accepted k cycles before the decode cycle of a phased read of INGRESS, k from -1 to 25
     - EMPTY reads 0 exactly when the decode cycle lies after the acceptance edge and no later than the cycle in which the last beat transfers (22 cycles after the acceptance), and 1 otherwise
   * - EMPTY behind a stalled framer
     - One trial with fr_ready low from before the acceptance to after the read, k = 60
     - EMPTY reads 0 while the frame's beats wait in the output stages with every row and block free
   * - Read-back
     - Writes of 0xFFFFFFFF, 0xFFFFFFFD and 0xFFFFFFFE with the block empty, a ring reset with HOLD clear, then writes of 0x2 and 0x3 with one packet held in the output
     - Each response holds bits [1:0] of its data. HOLD follows bit 0, EMPTY is not written (it reads 1 after a write of 0 and 0 after a write of 1), bits [31:2] read 0, and HOLD stays clear through the ring reset
   * - test_mode
     - With HOLD set and descriptors at the port, test_mode raised, INGRESS read, and test_mode lowered in a cycle after an acceptance
     - tm_ready high at the first edge after test_mode rises and by the usual rule while it is high, HOLD reads 0 in test mode, tm_ready low from the first edge after it falls, and HOLD reads 1 again
   * - Core reset
     - A core reset in traffic, then descriptors at the port with tm_valid high after the clear of the map
     - INGRESS reads 0x3, tm_ready stays low until a phased write clears HOLD, then rises at the second edge after its decode cycle, where the first descriptor is accepted


The case ends with the status registers checked against the counts since the
last clear, as every run does.

11.2 How exactly the edges are known
------------------------------------

W, the edge at which a ring write takes effect, ends the access's decode cycle
inside the block, and the ports show it only through its effects. From the
ring ports alone the decode cycle lies between the core cycle of the request's
last byte and that of the response's first byte. At the 100 ns ring clock this
window is 47 core cycles wide (the decode cycle comes 23 cycles after the last
request byte and 24 before the first response byte). In every run except the
directed case, the rise of tm_ready after the clear of HOLD is checked against
this window only.

The directed case knows the decode cycle exactly. Both clocks return to the
same phase every 1.6 us (125 core cycles, 16 ring cycles), and every INGRESS
access of the case starts at the falling ring edge 100 ns into that period,
which no core edge meets. The block then takes each such access through the
same synchronizer cycles, so its decode cycle lies a fixed number of core
cycles after that edge. The calibration measures this number once from the
fall of tm_ready with the port idle, where nothing but the hold can lower
tm_ready (78 cycles at both sizes). Every later check of the case places the
decode cycle from it, to the cycle.

Two further checks close the ways in which the calibration could move with a
fault. The EMPTY sweep places the same decode cycle by a different path, the
acceptance of a packet and the transfer of its last beat, and both edges of
EMPTY must fall where the calibration puts them. The test_mode step checks the
hold's own path to tm_ready from a port, one edge from a change of test_mode
to tm_ready. A fault that delays the hold term at tm_ready by a cycle moves
the calibration by one, and both checks then fail. A fault that delays the
register write itself by a cycle moves the calibration and the EMPTY sweep
together, and is not seen. The calibration also assumes that the block takes
an access at a fixed delay for a fixed clock phase. This holds in the RTL and
in the netlists, which are simulated without delays, but not for a
synchronizer on silicon.

11.3 Release 1.4 checks that the change alters
----------------------------------------------

Every check of release 1.4 is kept except in the forms that HOLD changes,
which are listed below with their new forms.

.. list-table::
   :header-rows: 1

   * - Release 1.4 check
     - New form
   * - tm_ready high in the cycle with cycle count 1025, in every run
     - tm_ready low in every cycle from cycle count 1025 while HOLD is set, after every core reset until the write that clears HOLD is answered. It is first high at the second edge after that write's decode cycle, at least three cycles after the request's last byte and at most one after the response's first byte
   * - tm_ready never low two cycles running with at most 1,016 rows in use
     - Applies only while HOLD is known to be clear
   * - Resets run, core reset: tm_ready first high in cycle 1025, and the descriptor that waited through the clear accepted in that cycle
     - The waiting descriptor is not accepted while HOLD is set, and it is accepted in the first cycle of tm_ready after the clear of HOLD, inside that write's window
   * - Resets run, reset pulse in test mode: tm_ready first high in cycle 1025 after the pulse
     - tm_ready first high inside the window of the write that clears HOLD after the pulse
   * - Ring run: 0x0601 answered not decoded to a read and to a write
     - 0x0602 takes its place in the list of addresses answered not decoded. 0x0601 reads 0x2 among the reset values, after the bench cleared HOLD, and four writes (0, 1 and two random words) read back {EMPTY, bit 0 of the data}


Two checks of release 1.4 runs are widened, and both are needed to keep the
mutant and fault results of release 1.4. The ring run reads the reset value of
every WEIGHT of every MODCOD, where it read every fifth MODCOD. The hazards run
adds hazard 1 beside a queue that is not eligible: a MODCOD 5 packet waits with
both entries of its MODCOD taken behind a stalled output, ten pairs of packets
of other MODCODs follow with the second 2 to 11 cycles behind the first, and
both pick times of each pair are checked as in hazard 1. The watchdog of the
resets run is raised from 1,200 us to 2,400 us for the directed case.

11.4 Faults
-----------

Three faults of the change patch the RTL of the patched copy. Each passes
every other run and fails the directed case of the resets run at both sizes.
The nine faults of release 1.4 and list_full_pair_count are kept in copies
that patch the RTL of the patched copy, written by a script from the
originals. The results are listed below, those of list_full_pair_count from
runs make-signoff-1.5-48 and make-signoff-1.5-q64 (13 of 13 at each size).

.. list-table::
   :header-rows: 1

   * - Fault
     - Change
     - Run that fails
     - Check that fails
     - 48 queues
     - 64 queues
   * - hold_misses_accept_edge
     - The hold reaches tm_ready through a flip-flop of its own, one edge late
     - resets
     - The test_mode step (tm_ready an edge late after each change of test_mode), and the EMPTY sweep at k = 1 and k = 23, because the calibration moved by one
     - Caught
     - Caught
   * - empty_ignores_output
     - EMPTY without the output stages
     - resets
     - The EMPTY sweep at k = 19 to 22, the stalled trial, and the read-back with a packet held
     - Caught
     - Caught
   * - empty_misses_pick
     - EMPTY without the pick between its row's release and its append
     - resets
     - The EMPTY sweep at k = 13
     - Caught
     - Caught
   * - The nine faults of release 1.4
     - As in release 1.4
     - review, resets, ring_ratios, closes, hazards
     - As in release 1.4
     - 9 of 9 caught
     - 9 of 9 caught
   * - list_full_pair_count
     - As in section 8
     - closes
     - The list-full step over frames of 8, 40 and 16 blocks (the MODCOD 2 frame closed)
     - Caught
     - Caught


At 64 queues, idle_append_p0_repeats failed the resets run of release 1.4
through its random framer stalls alone. The patched bench shifts those stalls,
since every run now spends a few ring accesses on INGRESS after each reset,
and with the default seed the fault then passed every run. It was caught with
seeds 4, 6, 7 and 8 of the resets run and 2, 3, 4, 7 and 8 of the hazards run
(seeds 1 to 8 tried). The new step of the hazards run (section 3) now fails
it deterministically at both sizes, the second packet picked one cycle late at
6 cycles behind the first, and the 64-queue configuration names the hazards
run for it.

A hold applied to the acceptance (the input register) instead of tm_ready
leaves tm_ready high with HOLD set. Every run then fails at its first cycle of
tm_ready after the clear of the map, and not only the directed case, so it is
not kept as a fault.

11.5 Mutants
------------

The full mutant draw was run on the patched copy at both sizes. The results
are listed below. The survivors are those of release 1.4, at their new line
numbers in the patched cfg_regs.sv (181 became 189).

.. list-table::
   :header-rows: 1

   * - Figure
     - 48 queues
     - 64 queues
   * - Mutants caught, all modules
     - 30 of 30 (1 proved equivalent)
     - 29 of 30 (1 proved equivalent)
   * - Mutants caught, control logic
     - 19 of 20
     - 19 of 20
   * - Survivors
     - cfg_regs.sv:189
     - selector.sv:61, cfg_regs.sv:189


An earlier run at 64 queues, before the ring run read every WEIGHT, left a new
survivor at cfg_regs.sv:282, one queue's class compare of the WEIGHT read with
address bit 0 inverted. A read of that queue's WEIGHT then returns 0 and the
read of its neighbour returns both values. The ring run read back one random
class of each MODCOD and every class of every fifth MODCOD, so the mutant was
caught only when the random class fell on that queue, which the shifted random
numbers of the patched bench no longer did. The reset value of every WEIGHT is
now read, and a copy of the RTL with this change at queue 13 fails the ring
run.

No mutant of the default draw lands in the new logic. Single-term changes of
it were tried by hand on copies of the RTL (section 8).

11.6 Bench time
---------------

Sign-off gave the bench simulation times below for the final bench. The
machine carried other jobs, and the same bench measured up to 39.3 s at 48
queues and 37.5 s at 64 queues in earlier runs under heavier load.

.. list-table::
   :header-rows: 1

   * - Figure
     - 48 queues
     - 64 queues
   * - Sign-off bench simulation time, final bench
     - 22.2 s
     - 28.9 s
   * - Release 1.4 bench in a run at comparable load
     -  
     - 30.6 s
   * - Resets run, released and patched bench, paired runs
     -  
     - 2.30 s and 2.99 s
   * - All runs one after another, released and patched bench
     -  
     - 31.3 s and 31.5 s


The directed case adds about 0.7 s to the resets run at 64 queues, and the
wider WEIGHT read and the INGRESS accesses after each reset add a few tenths
of a second to the other runs.

11.7 Model table
----------------

Clearing HOLD after every reset leaves the model run as it was. Its cases
start at a cycle aligned to the scrubber's period, the descriptors are
accepted at the model's offsets, and the model run passes at both sizes with
the tables of release 1.4. The model's table needs no change.

11.8 Weaknesses and misses
--------------------------

Single-term changes of the new logic were tried by hand on copies of the
patched RTL at 48 queues, with the results below.

.. list-table::
   :header-rows: 1

   * - Change
     - Result
   * - EMPTY without the ingress stage term
     - Fails at k = 1 of the EMPTY sweep
   * - EMPTY without the pick term
     - Fails at k = 13 (kept as a fault)
   * - EMPTY without all output terms
     - Fails (kept as a fault)
   * - Output term without fr_valid
     - Fails at k = 22 of the EMPTY sweep
   * - Output term without the memory stage
     - Passes every run
   * - Output term without the catch stage
     - Passes every run
   * - Hold term a flip-flop late
     - Fails (kept as a fault)
   * - Hold applied to the acceptance instead of tm_ready
     - Fails every run at power-up


The memory and catch stages are never the only ones that hold EMPTY at 0 in
the bench. By the order of the output pipeline, the header of a frame is at
most one stage ahead of its last word, so a beat in the memory or catch stage
always comes with one further on. These terms look redundant rather than
untested, but the bench does not show it.

The other weaknesses are listed below.

- A delay of the INGRESS register write that is common to every access is
  not seen (section 2).
- The EMPTY sweep follows packets of one frame of two beats. Longer frames,
  several MODCODs at once and drops are seen only by the drain polls, which
  read INGRESS about every 100 core cycles.
- EMPTY is not read while an ACM update, a drop at the ingress or a drop at
  the append is under way.
- A ring reset or a core reset that cuts an INGRESS write is not exercised.
- The list-full choice is checked in two arrangements of block counts
  (section 6). A fault that shows only where the frame of most blocks lies
  on another MODCOD, or only on a tie away from the lowest MODCOD of those
  open, would pass.
- The netlist runs of the change use the sign-off's gate-level runs of this
  bench on the netlist of each ECO layout (runs signoff-1.5-48,
  signoff-1.5-q64, signoff-1.5b-48 and signoff-1.5b-q64, 22 of 22 passed in
  each). The bench's own
  ``make bench-hold`` runs the patched RTL only.
