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

Each run is one plusargs entry. The clock period comes from ``+period_ns``,
and ``ring_clk`` runs at 100 ns in every run. The runs are listed below with
the specification sections, hazards (doc/interface.rst section 9) and review
findings (doc/design_review.rst, where S1 to S6 are the second-review cases 1
to 6) that each covers. Times are wall-clock times of the RTL runs on the
project machine, built with the options of tb/run.sh.

============  ===========================================================  =========================  ===========================  =======
Run           Provokes and checks                                          Specification              Hazards and findings         Time
============  ===========================================================  =========================  ===========================  =======
workload      Backlog over all MODCODs, backlog on MODCOD 15, then every   3.4, 3.5, 5.3, 7.2         R2, R4, R12                  1.3 s
              bound at zero with isolated descriptors and random backlog.
              Prints the three figures and compares them with
              ``MAX_PICK`` and ``MAX_ENQUEUE``.
resets        Core reset with a frame part sent, the ring running and a    8.1, 8.2, 9                hazards 3, 8 and 10, R15,    1.2 s
              write in flight. Descriptor accepted at cycle count 1025,                               R17, S4, S6
              ACM updates at 1023 (ignored) and 1024 (taken), terminal
              write during the clear. Ring reset during a write with
              scheduling running at bound zero, input during the ring
              reset, a request cut by it, and the first request at the
              third rising edge after the release.
hazards       Enqueue behind the pick of a queue's only packet at every    3.4, 3.5, 4, 5.3, 9        hazards 1 to 7               0.4 s
              offset, back-to-back enqueues, dense traffic with the free
              list in use, lookups swept against an ACM write and against
              a ring write, two ACM updates of one terminal, a burst
              behind a stalled framer, stale heads raised to V that tie.
review        R1, R3, R5, R6 and R7 and the second-review cases by name,   3.2, 3.3, 5.3, 6.3, 9      R1, R3, R5, R6, R7,          1.7 s
              each as the review describes it. S2 is swept over every                                 hazards 1, 9, 11, S1 to S3,
              offset of the pick loop with one block free.
                                                                                                      S5
store_full    All 1,024 rows filled at the full rate with the framer held  3.2, 7.2                   R5, R18                      1.8 s
              off, ``FREE_ROWS`` read as 0, then a fill with drops mixed
              in. Every packet comes out once and ``FREE_ROWS`` returns
              to 1,024.
stalls        ``fr_ready`` low for 70,000 cycles with a frame held open    5.2, 5.3                   R14, R20, hazard 11, S1      3.3 s
              behind two closed frames and a later frame of another
              MODCOD that must leave first, a full close waiting for an
              entry beside an open frame of another MODCOD, then random
              stalls on eight MODCODs.
closes        Full, padded and latency closes, ``BOUND`` lowered under an  5.1, 5.3, 7.1              hazard 7, R13, R19           0.6 s
              open frame, ``PAYLOAD`` lowered under queued packets and an
              open frame, a list-full close over eight MODCODs, and tag
              wrap at bound zero with costs near 2^20.
ring          Reset values, read-back with unused bits, not-decoded        6, 7, 8.1                  hazard 8, S4                 3.4 s
              addresses, writes of status registers, counters read first
              after a ``CONTROL`` clear, registers read first after a
              core reset, hop counts, passed frames, runs of other
              lengths, and frames of each kind behind a held access at
              growing gaps, on both sides of the discard boundary.
drops         Each drop reason and the first that applies, lengths of      3.3, 4.1, 5.3, 7.2         R23, S5                      1.4 s
              2,048 and more, ACM bursts of 5 to 8 and the sustained
              rate, and over 2,048 drops at the append in three rounds
              of ``PAYLOAD`` lowered under queued packets.
============  ===========================================================  =========================  ===========================  =======

All nine runs take about 16 s together. A run that fails stops after 20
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
  of the request (24 for the first after a ring reset). A response with a
  status other than done carries data 0.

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

The survivors below stay open. For each, the reason why no run catches it
was worked out from the RTL and the clocks of the specification, and was not
proved. A test of the ports that the specification allows cannot see any of
them, by that reasoning.

==========================================================  ====================================================
Survivor                                                    Why no run catches it
==========================================================  ====================================================
ring_node.sv:136, ``take`` stuck at 1 for the held write    The core samples the write flag within about 40 ns
flag                                                        of the request, and the next byte of a later frame
                                                            arrives 200 ns after it at the earliest. The
                                                            frames sent behind a held access in the ring run
                                                            do not catch it.
frame_out.sv:176, ``memory_valid`` never reset              The core reset is released through two flip-flops,
                                                            so at least two clock edges pass in reset, at which
                                                            the stage loads the reset request stage and is
                                                            clear when the reset ends
frame_builder.sv:224, reason of a waiting full close at     A MODCOD with a waiting full frame is eligible only
the append                                                  with both entries free, and the waiting frame closes
                                                            as soon as the first entry frees, before a pick can
                                                            reach the append. Coverage shows this branch is
                                                            never taken.
selector.sv:216, bit 4 of ``held_candidates``               The candidate mask only holds back a latency close
                                                            of a MODCOD with one free entry while its pick may
                                                            follow. Inverted, the close is made up to 2 cycles
                                                            earlier or later, and the packet then opens the
                                                            next frame, as section 5.3 of the interface allows.
                                                            Frame contents and order do not change.
cfg_regs.sv:181, map access state inverted                  The acknowledge of a terminal-map access rises one
                                                            core cycle later, so its response leaves at most
                                                            one ring cycle later, within the 12 ring cycles
                                                            that the interface allows.
ring_node.sv:157, acknowledge stuck low in the wait state   The wait state is entered only when a request is
                                                            taken while the core still acknowledges an older
                                                            one. The core drops its acknowledge about 50 ns
                                                            after the request falls, and the next request is
                                                            taken at least seven ring cycles later, so the
                                                            state is never entered at the specified clocks.
==========================================================  ====================================================

The survivor that kept ``SYMBOLS`` of MODCOD 15 from being written was caught
earlier: the ring run writes and reads back every MODCOD's registers, and it
failed on that mutant applied by hand.

8. Faults of the design
=======================

The sign-off configuration lists two faults that undo a rule of the review,
each as a patch in tests/faults. The sign-off command plants each in a copy
of the project and requires the named run to fail. Both were caught in a
faults run on a clean clone of commit 55bec7b (2 of 2, 128 s) and in run
signoff-second.

================================  ==========================================  ======================
Fault                             Change                                      Runs that fail
================================  ==========================================  ======================
eligible_without_inflight_block   A MODCOD is eligible with one free block    review, store_full
                                  even while a pick is in flight
ring_ready_during_clear           Ring accesses are taken during the          resets and every other
                                  terminal-map clear                          run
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
