====================================
Valance-SCHED testbench test plan
====================================

1. Testbench
============

The testbench ``valance_sched_tb`` drives ``valance_sched`` through its ports
alone and checks every output against the block specification
(doc/interface.rst). It never refers to a signal inside the design, overrides
no parameter and writes no file. ``CLASSES`` is found at the start of every
run from the ``WEIGHT`` addresses that are decoded. Expected values are
computed from the specification by the bench itself, and the reference model
in model/ was used only to confirm timing cases while the bench was written.

All agents act 1 ps after each falling clock edge, so an output is read after
the rising edge that changed it and an input is set up a half cycle before the
edge that takes it. The bench counts core cycles with the same origin as the
block's cycle count, from the release of ``rst_n`` and the two flip-flops of
its synchronizer. The units of the bench are listed below.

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
tb/models/                 Cycle models of the SRAM macros and of the clock-gate cell
=========================  ==================================================================

2. Runs
=======

Each run is one plusargs entry. The clock period comes from ``+period_ns``.
``ring_clk`` runs at 100 ns in every run except ring_ratios, which steps it
through 14.3 ns, 4.7 ns and 500 ns with the ring idle across each change,
and ``+ring_ns`` sets the first ring period of any run. The runs are listed below with the specification
sections, hazards (doc/interface.rst section 9) and review findings
(doc/design_review.rst, where S1 to S6 are the second-review cases 1 to 6)
that each covers. Times are wall-clock times of the RTL runs on the project
machine, measured by tb/run.sh at commit 3b4dd2b.

============  ===========================================================  =========================  ===========================  =======
Run           Provokes and checks                                          Specification              Hazards and findings         Time
============  ===========================================================  =========================  ===========================  =======
workload      Backlog over all MODCODs, backlog on MODCOD 15, then every   3.4, 3.5, 5.3, 7.2         R2, R4, R12                  1.3 s
              bound at zero with isolated descriptors and random backlog.
              Prints the three figures and compares them with
              ``MAX_PICK`` and ``MAX_ENQUEUE``.
resets        Core reset with a frame part sent, the ring running and a    8.1, 8.2, 9                hazards 3, 8 and 10, R15,    1.3 s
              write in flight. Descriptor accepted at cycle count 1025,                               R17, S4, S6
              ACM updates at 1023 (ignored) and 1024 (taken), terminal
              write during the clear. Ring reset during a write with
              scheduling running at bound zero, input during the ring
              reset, a request cut by it, and the first request at the
              third rising edge after the release.
hazards       Enqueue behind the pick of a queue's only packet at every    3.4, 3.5, 4, 5.3, 9        hazards 1 to 7               0.7 s
              offset, back-to-back enqueues, dense traffic with the free
              list in use, lookups swept against an ACM write and against
              a ring write, two ACM updates of one terminal, a burst
              behind a stalled framer, stale heads raised to V that tie.
review        R1, R3, R5, R6 and R7 and the second-review cases by name,   3.2, 3.3, 5.3, 6.3, 9      R1, R3, R5, R6, R7,          1.5 s
              each as the review describes it. S2 is swept over every                                 hazards 1, 9, 11, S1 to S3,
              offset of the pick loop with one block free.
                                                                                                      S5
store_full    All 1,024 rows filled at the full rate with the framer held  3.2, 7.2                   R5, R18                      1.3 s
              off, ``FREE_ROWS`` read as 0, then a fill with drops mixed
              in. Every packet comes out once and ``FREE_ROWS`` returns
              to 1,024.
stalls        ``fr_ready`` low for 70,000 cycles with a frame held open    5.2, 5.3                   R14, R20, hazard 11, S1      2.8 s
              behind two closed frames and a later frame of another
              MODCOD that must leave first, a full close waiting for an
              entry beside an open frame of another MODCOD, then random
              stalls on eight MODCODs.
closes        Full, padded and latency closes, ``BOUND`` lowered under an  5.1, 5.3, 7.1              hazards 7 and 11, R13, R19   2.0 s
              open frame, ``PAYLOAD`` lowered under queued packets and an
              open frame, a list-full close over eight MODCODs, a MODCOD
              picked again in the cycle in which its pick closes padded
              and then full, a frame turning late around a pick that
              fills a frame alone while one entry is taken (every MODCOD,
              five offsets, output stalled), and tag wrap at bound zero
              with costs near 2^20.
ring          Reset values, read-back with unused bits, not-decoded        6, 7, 8.1                  hazard 8, S4                 3.4 s
              addresses, writes of status registers, counters read first
              after a ``CONTROL`` clear, registers read first after a
              core reset, hop counts, passed frames, runs of other
              lengths, and frames of each kind behind a held access at
              growing gaps, on both sides of the discard boundary.
drops         Each drop reason and the first that applies, lengths of      3.3, 4.1, 5.3, 7.2         R23, S5                      1.9 s
              2,048 and more, ACM bursts of 5 to 8 and the sustained
              rate, and over 2,048 drops at the append in three rounds
              of ``PAYLOAD`` lowered under queued packets.
model         Three cases from the table that the reference model          5.2, 5.3, 7.2              S1, S3                       1.5 s
              writes (``tb/model_table.svh``): a MODCOD of full frames
              and a list-full close behind a held framer, and three
              MODCODs under a framer ready in a pattern. ``PICKS`` and
              ``FREE_ROWS`` during the stall and every frame with its
              packets, pick time and header cycle must equal the model's.
ring_ratios   Three phases. Near: ``ring_clk`` at 14.3 ns (0.9 times the   6, 8.2                     hazard 8                     3.6 s
              core clock), with read-back, writes with a frame one to
              three idle cycles behind, frames of each kind behind a held
              access at growing gaps, a write cut by a ring reset, then
              traffic and a status check. Fast: the same at 4.7 ns (2.7
              times the core clock), where a request that arrives as the
              response ends is taken while the core still acknowledges
              the access before it. Slow: the same in its shortest form
              at 500 ns, one gap behind a write and one kind of frame
              behind an access.
============  ===========================================================  =========================  ===========================  =======

All eleven runs take about 24 s together. A run that fails stops after 20
error messages, except the workload run, which always goes on to print its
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

With every bound at zero each frame shows one pick. The order model then
checks that each pick took the smallest finish tag among the queue heads
that were eligible (accepted at least 10 cycles before the pick time), with
ties to the lower queue. Tags are kept unwrapped. The specification does not
say in which cycle between acceptance and commit V is read, so a tag is held
as the range of the values of V in that window, and each pick narrows the
ranges. Picks are also checked to be exactly 5 cycles apart whenever a head
was eligible at the start of the selection, and an isolated descriptor must
have pick time a + 10.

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

5. Running the bench
====================

``tb/run.sh`` builds the bench once with the simulator against rtl/ and
tb/models/, runs every run from the same binary four at a time, prints each
verdict and time, and exits non-zero when any run fails. ``tb/run.sh RUN``
runs some runs only. ``tb/run.sh --bad`` also builds each wrapper in
tests/cases/, which spoils one output of the design (handles swapped, data
changed during a stall, ring output one cycle late), and fails unless the
bench fails on each of them. Logs are in build/tb/logs/. The bench takes
``+seed=N``, ``+errors=N`` (messages before a run stops, 20 by default) and
``+trace``, which prints acceptances, frames and tags for replay in the
reference model.

Runs that fail on the RTL as it stands are listed in tb/pending.

6. Limits of the checks
=======================

The pick order is checked only in zero-bound phases, where every pick shows
in a header. A wrong pick is reported at the first pick that no assignment
of tags within their ranges can explain, which can be some picks after the
one that went wrong. Hazards 5 and 7 are internal coincidences, provoked by
dense traffic at every cycle offset, and are seen only through their effect
on packets and order. The frame that the list-full rule closes is checked in
the review cases, where it is the only candidate, and not in random traffic.
A core reset that cuts a ring access accepts either outcome. Scan outputs
are not checked by the bench, because they are tied low in the RTL and driven
by the chains in a netlist. The scan shift simulation of the project's own
checks covers them.

The reference model frees a closed-frame entry when the output takes the
header, and each block once the output has read its handles, as section 5.3 of
the interface states and the design does. A stalled framer leaves six beats in
the output, so it takes three frames of one packet each. The model run
(``+test=model``) compares the design with results that the model writes to
tb/model_table.svh for three cases: a MODCOD of full frames and a list-full
close, each behind a held framer, and three MODCODs under a framer that is
ready in a pattern. It checks ``PICKS`` and ``FREE_ROWS`` read while the
framer is held and every frame with its packets, pick time and the cycle in
which its header is first offered. At commit 0cc38dd the design and the model
agreed on both readings of both held cases (5 picks and 1,021 free rows, 499
picks and 1,024) and on all 36 frames. Against a table from the model patched
to free only after the beats (``make model-negative``) the run fails, reading
5 picks where that model has 2 and 499 where it has 498.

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
interface stuck at 0 (``cfg_regs.sv:193``), which the later draw no longer
holds. The bench is locked, so no test was added for it. The survivors of
signoff-second are listed below with the run that now fails on each, or the
reason it stays open.

==========================================================  ====================================================
Survivor                                                    Run that fails on it, or why it stays open
==========================================================  ====================================================
ring_node.sv:136, ``take`` stuck at 1 for the held write    Caught by ring_ratios, near and fast (step held
flag                                                        write). The flag then follows the bytes that enter
                                                            the node. The core samples it 2 to 3 core cycles
                                                            after the request rises, and the first byte of a
                                                            frame one idle cycle behind the request enters two
                                                            ring cycles after that rise, so below a ring period
                                                            of about 19 ns a write can be done as a read.
frame_builder.sv:224, reason of a waiting full close at     Caught by closes (step full frame waiting at the
the append                                                  next append). The next pick of the MODCOD can be
                                                            selected in the cycle of the append that leaves the
                                                            full frame waiting, before that append masks the
                                                            MODCOD. While the padded frame holds its entry
                                                            behind a stalled output, the waiting close is held
                                                            back until that pick is in flight, and the pick's
                                                            append closes the full frame. The mutant gives it
                                                            the reason padded.
selector.sv:216, bit 4 of ``held_candidates``               Caught by closes (step late frame at a pick,
                                                            MODCOD 4). In the cycle after a selection the
                                                            inverted bit lets a late frame of a candidate
                                                            MODCOD with one entry taken close two cycles
                                                            before the pick's append. Section 5.3 of the
                                                            interface allows either close time. When the
                                                            picked packet fills a frame alone, however, that
                                                            frame closes at once into a third entry and the
                                                            MODCOD stays eligible, so the packet behind it is
                                                            picked during the stall. The step checks the entry
                                                            rule, not the close cycle.
ring_node.sv:157, acknowledge stuck low in the wait state   Caught by ring_ratios, fast (step frames during an
                                                            access). The node takes a new request 8 ring
                                                            cycles after the previous request falls at the
                                                            earliest and sees the acknowledge two ring cycles
                                                            late. The core drops its acknowledge 2 to 3 core
                                                            cycles after that fall, so the wait state is
                                                            reached only below a ring period of about 6.4 ns.
                                                            With the mutant the node leaves the wait state at
                                                            once and answers with the data of the access
                                                            before.
frame_out.sv:176, ``memory_valid`` never reset              Open. With ``test_mode`` low the core reset ends
                                                            two rising ``clk`` edges after ``rst_n`` rises.
                                                            At the first of them the stage loads
                                                            ``request_valid``, which the same reset holds at 0.
                                                            Only a reset with no clock edge in it can show the
                                                            mutant, which needs ``test_mode`` high, outside
                                                            functional operation (interface section 2). The
                                                            gated configuration registers also need a clock
                                                            edge in reset, so the reset rules of section 8 do
                                                            not hold for such a reset either.
cfg_regs.sv:181, map access state inverted                  Open. The acknowledge of a terminal-map access
                                                            rises one core cycle later. Section 6.3 of the
                                                            interface bounds the response only from above, at
                                                            12 cycles of the 100 ns ring clock, so both timings
                                                            are allowed. With the mutant switched on, the ring
                                                            run at commit 3b4dd2b still reports a longest
                                                            response of 7 ring cycles, as without it. At ring
                                                            clocks near or above the core clock the interface
                                                            gives no response time, and the near phase of
                                                            ring_ratios reports a longest response of 13 ring
                                                            cycles.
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

The sign-off configuration lists two faults that undo a rule of the review,
each as a patch in tests/faults. The sign-off command plants each in a copy
of the project and requires the named run to fail. Both were caught in a
faults run on a clean clone of commit 55bec7b (2 of 2, 128 s) and in run
signoff-second. Four more faults give the behaviour of the mutants that the
runs of section 7 catch, so that every full sign-off run checks those runs
again. All six were caught in a faults run at commit c98ab53 (6 of 6,
747 s, ``make signoff-faults``). The faults are listed below.

================================  ==========================================  ======================
Fault                             Change                                      Runs that fail
================================  ==========================================  ======================
eligible_without_inflight_block   A MODCOD is eligible with one free block    review, store_full
                                  even while a pick is in flight
ring_ready_during_clear           Ring accesses are taken during the          resets and every other
                                  terminal-map clear                          run
ring_write_flag_unheld            The write flag follows every byte that      ring_ratios
                                  enters the node
wait_ignores_acknowledge          The node leaves the wait state without      ring_ratios
                                  the old acknowledge falling
waiting_full_closed_padded        A full frame left waiting is closed by the  closes
                                  next append with the reason padded
veto_lost_after_selection         No close of a candidate is held back in     closes
                                  the cycle after a selection
================================  ==========================================  ======================

The first fault is reported by the frame builder's own assertion that a
block is free at every append. Built without assertions, both runs still
fail on it at the ports. The store_full run delivers handles of MODCOD 1 in
a MODCOD 4 frame, and the review run loses a packet in its case for S2,
which leaves exactly one free block and sends two packets that each need a
new block, at every offset of the pick loop. Before that case was added
(commit f71b4a6) the review run passed on this fault, because its case
for S2 had no free block at all, which the changed rule still keeps
ineligible.

The fault veto_lost_after_selection is also first reported by an assertion,
that every push finds a free entry. Built without assertions, the closes
run fails on it at the ports for every MODCOD at offsets 2 and 3 of its late
frame step, where the packet behind the full frame is picked during the
stall.
