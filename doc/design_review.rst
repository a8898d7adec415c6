=============================
Valance-SCHED design review
=============================

The plan of the block was checked against the block specification and
nothing else before design work began. Concrete cases were worked through it
step by step, covering area and pin counts against the floorplan, timing
budgets across boundaries and corners, the clock and power plans, and the
hazards of the design. The budgets were recomputed, and only faults that a
failing case could show were recorded. Findings R1 to R24 come from the first
pass over the plan and S1 to S6 from a second pass. Each fix is now part of
the plan, or of the interface description where it shows at the ports.

1. Findings
===========

The findings are listed below with the testbench run or flow run that covers
each of them. A bench run provokes the failing case and checks the outcome
at the ports. The review run replays the concrete cases of this table.

====  ==========================================  ========  ==========================================  ====================
ID    Failing case                                Severity  Fix, or reason for none                     Covered by
====  ==========================================  ========  ==========================================  ====================
R1    MODCOD 15 (payload 1,769 bytes) gets a      Serious   Two closed-frame entries per MODCOD. A      review, closes
      1,500-byte and then a 300-byte packet                 MODCOD is eligible only with a free entry
      while another MODCOD holds the output. The            and a free block, counting the pick in
      first frame closes and takes the only                 flight, and closes not caused by a pick
      closed-frame slot. The next frame opens               wait while the entries are full.
      with 1,500 bytes, the 300-byte packet does
      not fit, and its padded close finds the
      slot taken.

R2    Fixed regions of 32 handles per frame.      Serious   The frame list is a common pool of 64       workload, closes
      With 40-byte packets at 16APSK 8/9 (44                blocks of eight handles, with chains and a
      fit) a frame closes at 32 packets, 72%                free-block list in flops. A frame starts
      full, while 480 of 512 handle slots are               on a block boundary and takes blocks as it
      free. Backlog on one MODCOD then loses one            grows.
      or two cycles a frame and reaches only
      15.43 M packets/s.

R3    A queue holds only row 5, which is picked,  Serious   The commit reads the tail in its own        review, hazards
      and the free-list push writes W1 of row 5.            cycle, and a row freed at P4 joins the
      An enqueue prepared while the tail still              free list a cycle later, so a link never
      read 5 then writes its link into W1 of row            lands in a freed row. The refill loads the
                                                            new descriptor as head (hazard 1).
      5. The free list now links to a live row,
      which is handed out twice later.

R4    Only the first packet of a frame carries a  Serious   ``MAX_PICK`` and ``MAX_ENQUEUE`` measure    workload
      pick time, so in a full frame most picks              the two latencies in hardware and are read
      are not seen at the port, and an eligible             over the ring. The testbench checks them
      head tag is an internal event. Two of the             at the port with every latency bound at
      three figures cannot be measured.                     zero and with isolated descriptors.

R5    With 1,022 rows in use, three descriptors   Serious   A row is reserved at acceptance and         review, store_full
      are accepted two cycles apart before the              released on a drop. The registered
      first reaches allocation at edge 6. The               ``tm_ready`` falls while no row is free
      third finds no row.                                   after all reservations.

R6    A queue is disabled while its terminals     Serious   There is no queue enable. A terminal is     drops
      stay enabled. At 1% of a 12.5 M packets/s             disabled in the terminal map, and its
      load it holds all 1,024 rows after 8.2 ms,            descriptors are dropped at the ingress.
      and ``tm_ready`` then stays low for all
      queues.

R7    An ACM update reads terminal 300 in cycle   Serious   The ring reaches port 0 of the terminal     review, hazards
      c, a ring write disables the terminal one             map only while the read-modify-write
      cycle later, and the ACM write-back two               pipeline is empty (hazard 9).
      cycles after c enables it again.

R8    Each macro has signal pins on both side     Serious   Channels of at least 50 um at the row ends  placement run, CI
      faces (``addr0[7:1]``, ``csb0`` and                   and along the edges, and gaps of at least   floorplan check
      ``web0`` on the left and ``addr1[3:1]``               70 um between macros, wide enough for
      and ``csb1`` on the right of the 32x256,              tapped rows beside the halos.
      ``clk0`` on the left of the 8x1024). A
      macro at the end of a row has one of these
      faces on the core boundary in any
      orientation.

R9    One compare-and-select level takes about    Serious   Two levels a cycle over P0 to P2, with the  placement run
      3.3 ns at ss_100C_1v60. A stage of three              head index carried down the tree so that
      levels with scan flop clock to output and             the last level drives the macro address.
      setup, 0.4 ns uncertainty and 5% derate
      takes about 12 ns before any wire.

R10   If the cell count points to a ``CLASSES``   Serious   The tree is written for the chosen count.   placement run
      of 5, the tree has 80 leaves and a seventh            80 queues are adopted only with a split
      level, and a stage of four levels takes               over P0 to P2 that closes at placement.
      about 15.3 ns.

R11   The macro stack needs a core of at least    Serious   The outline is derived from the rule and    placement run, CI
      2,229 by 1,451 um. A 46% outline with too             checked against the stack at the first      floorplan check
      little standard-cell area is smaller, and             synthesis. If the stack does not fit, the
      the terminal map then leaves no rows for              arrangement changes and the utilization
      its registers.                                        stays.

R12   A queue whose head fell behind V wins       Minor     A pick sets V to the later of V and the     closes
      after its MODCOD unblocks, and setting V              winner tag.
      to its tag moves V back.

R13   ``PAYLOAD`` of a MODCOD is rewritten below  Minor     The length is checked again at the append.  drops
      the length of a packet already queued, and            A packet that cannot fit an empty frame is
      the append builds an oversize frame.                  dropped and counted in ``DROP_APPEND``.

R14   The framer holds ``fr_ready`` low for more  Minor     A sticky expired bit for each open frame.   stalls
      than 2^16 cycles. The 16-bit age of an
      open frame wraps, and an expired frame
      reads as young.

R15   A ring reset during a register write        Minor     The held buses have no reset, the ring      resets, ring
      clears the held address and data while the            node waits for the acknowledge to fall
      core is taking them.                                  after a ring reset, and a cut access may
                                                            or may not take effect.

R16   A scan capture that pulses both clocks      Minor     Each capture pulses one clock only. This    None (a rule for
      captures paths between the domains, which             is a rule for the test patterns and is      test patterns)
      are not timed in any mode.                            stated in the specification.

R17   ``rst_n`` is asserted asynchronously at     Minor     ``tm_ready`` and ``fr_valid`` fall with     resets
      the port registers, so a transfer in the              ``rst_n``, and no transfer completes while
      cycle in which it falls is ambiguous.                 it is low. The testbench asserts each
                                                            reset in mid-traffic.

R18   Once the counter has handed out all 1,024   Minor     Four free rows are kept in flops, and a     workload, store_full
      rows, each free-list pop needs a store                row freed at P4 is handed out directly.
      read, and allocation slows to one row in
      three cycles.

R19   Two frames share a frame-list word, and a   Minor     A frame starts on a block boundary (R2).    closes
      streamer read during the byte-masked write
      of the other half returns undefined data.

R20   ``fr_ready`` falls while frame-list reads   Minor     The skid is as deep as the beats already    stalls
      are in flight, and a two-entry skid is one            requested.
      beat short.

R21   The queue state was counted as 46 bits.     Minor     Corrected in the plan.                      None (a figure of
      Head tag, head index, tail index and the                                                          the plan)
      non-empty bit make 45.

R22   The port-1 address pins were drawn on the   Minor     Corrected, with the P2 address buffered     placement run
      wrong edge. ``addr1[7:4]`` sit at the                 for each bank.
      right end of the port-0 edge and
      ``addr1[3:1]`` low on the right face.

R23   Packets longer than the payload of a        Minor     The specification states the supported      drops
      robust MODCOD are dropped (374 bytes at               lengths for each MODCOD, and the traffic
      QPSK 1/4 short frames).                               manager segments longer packets.

R24   One copy of the SRAM views cannot serve     Minor     The set-up script only removes the 512x32.  set-up script check
      both the hand-over, which needs the kit               The flow makes its own run-time copies
      views without the 512x32, and the flow,               from its output.
      which needs no 0.04 ns transition limit
      and needs antenna gate area.

S1    The open frame of MODCOD 15 holds 1,000     Serious   A full close waits for a free entry and     review, closes
      bytes, and one of its two entries holds a             keeps its MODCOD ineligible until it has
      frame waiting for the output. A 1,769-byte            closed (hazard 11).
      packet is picked. Its padded close takes
      the last entry, and the new frame is full
      at once and needs another.

S2    One block is free and a pick that will      Serious   A MODCOD is eligible only while a block is  review, store_full
      open a frame in it is in flight. The next             free besides the one reserved for the pick
      selection, made before that append, picks             in flight.
      a MODCOD whose last block is full, and its
      packet finds no block.

S3    All 64 blocks are held by open frames of    Serious   When no block is free, no pick is in        review, closes
      MODCODs with empty queues and long latency            flight, no closed frame waits and a queue
      bounds. No MODCOD can take a packet, so no            is non-empty, the open frame with the most
      pick happens, and no frame closes until a             blocks closes with reason list full.
      bound runs out.

S4    After a core reset a ring write to          Serious   Ring accesses are answered not ready until  review, resets, ring
      ``TERMINAL`` 5 arrives during the clear.              the clear has ended.
      It is answered done, and the clear then
      reaches row 5 and erases it.

S5    A terminal of MODCOD 15 is written with     Serious   A class of ``CLASSES`` or more is dropped   review, drops
      class 5 while ``CLASSES`` is 4. Its queue             at the ingress and counted in
      index is 65, beyond the 64 queues, and the            ``DROP_CLASS``.
      rows it takes are not freed again. At
      lower MODCODs the packets land in a queue
      of the next MODCOD.

S6    ``rst_n`` falls after the header and three  Serious   Bit 47 marks a header beat, and a header    review, resets
      handle beats of a frame. After the reset              beat ends any unfinished frame at the
      the framer still counts beats of the old              framer.
      frame and takes the next header as a
      handle beat.
====  ==========================================  ========  ==========================================  ====================

2. Findings of release 1.1
==========================

The faults below were found in the hand-off of release 1.0, in its layout,
its margins and its records. Each is listed with the run or check that
shows it closed, or with what stays open.

====  ==========================================  ========  ==========================================  ====================
ID    Failing case                                Severity  Fix, or reason for none                     Shown by
====  ==========================================  ========  ==========================================  ====================
T1    The input buffer of ``tm_valid`` stands     Serious   Port buffers fixed at their pins before     port-wires,
      399 um from its pin. A view gives each                global placement and kept by the repairs,   signoff-1.1
      input one capacitance, so a top read up               port registers beside them, clock roots
      to 37 ps more hold than flat timing.                  moved to the pins. Worst 21.9 um.

T2    The ``clk`` tree has 3.72 ns of mean        Minor     A designed top (trunk, spines, taps) was    clock-top,
      insertion and 0.277 ns of register skew               measured and set aside: 3.20 ns but         signoff-1.1
      at ss_100C_1v60, over its 0.2 ns aim.                 0.386 ns of skew. Open: the builder's
                                                            tree has 3.53 ns and 0.339 ns.

T3    Hold is repaired to 0.15 ns at every        Minor     Margins from their parts: 95, 70 and        hold-estimate,
      stage, set while the flow read hold 40                30 ps. Hold buffers fell from 2,854 to 81.  signoff-1.1
      to 170 ps away from sign-off. The repair
      after routing alone adds 2,485 buffers.

T4    A fix after tape-out changes every layer,   Serious   33 groups of 13 spare cells, fixed and      spare-cells,
      because the block has no spare cells.                 kept from the repairs, flops on the tree    signoff-1.1
                                                            and off the chains.

T5    No document says which of the 4,262         Minor     Each exception listed with the number and   exception-report,
      excepted endpoints each exception                     kind of its endpoints and its reason. The   reset-fanout,
      reaches.                                              resets' false paths inside one clock are    reset-release,
                                                            proven on the netlists in ``func``, the     scan-shift
                                                            release is asserted at the clock edge, and
                                                            resets held high in ``shift`` are required
                                                            of the tester and asserted in scan shift.

T6    ``make signoff`` ends with an error: the    Minor     Open. The view of ``fr_ready`` pairs the    views-check,
      view check misses its 10 ps bound on                  transitions of its inverting paths          signoff-1.1
      ``fr_ready`` input hold.                              pessimistically (33 to 79 ps), and
                                                            ``fr_data[30]`` output setup is 10.2 ps
                                                            off at ss_100C_1v60.
====  ==========================================  ========  ==========================================  ====================

3. Findings of release 1.2
==========================

The faults below were found in release 1.1, in its hand-off, its power and
its records. Each is listed with the run or check that shows it closed, or
with what stays open. The changes of the RTL that they brought are listed
with them.

====  ==========================================  ========  ==========================================  ====================
ID    Failing case                                Severity  Fix, or reason for none                     Shown by
====  ==========================================  ========  ==========================================  ====================
U1    ``handoff/`` commits the GDS, both          Minor     The binary views leave the repository.      handoff-manifest-
      netlists and three SPEF files, about                  ``make handoff`` builds them, and a         check, rebuilt
      70 MB a release. The specification                    committed manifest gives each one's name,   (signoff-1.2)
      leaves these out of scope.                            size and SHA-256.

U2    The ``clk`` tree takes 1.19 mW more than    Minor     The spare flops hang on gated clocks, and   power-estimate,
      in release 1.0 (10.46 against 9.28 mW),               clock gates stand before 1,773 registers    signoff-1.2
      0.78 mW of it in the 66 spare flops on                (plan section 11.7). The tree takes
      the core clock.                                       6.49 mW.

U3    Repair cells take 7.23 mW and 45,953 um2.   Minor     The registers that catch SRAM outputs       power-estimate,
      3.6 mW is in buffers on SRAM read data,               stand at the SRAM pins (plan section        signoff-1.2
      which the SRAM models make toggle at                  10.2). Repair cells take 3.07 mW.
      every edge in the two-state workload run.

U4    The raw resets' hold false paths and        Minor     The fanout of both raw resets is proven     reset-fanout,
      delay limits inside one clock have no                 on the placed and final netlists, the       reset-release,
      proof or assertion.                                   release at the clock edge is asserted in    scan-shift
                                                            the synchronizer, and resets held high in
                                                            ``shift`` are required of the tester and
                                                            asserted in the scan shift simulation.

U5    2,591 registers take their clock at every   Minor     RTL change: clock gates for the held        bench, coverage,
      edge, and 1,773 of them change their data             levels of the selector, the chain links,    mutants, equiv,
      in under 5% of cycles (9.65 mW in                     the catching registers and the enable       rtl (signoff-1.2)
      release 1.1).                                         registers of the pick loop and the frame
                                                            list (commits 09defae, cc615b4, 8ad3ee1).
                                                            Standard cells take 17.82 mW.

U6    Standard-cell area is to fall by 20,000     Minor     Open. Eleven attempts are recorded in       signoff-1.2
      um2 from 481,722 um2.                                 runs/power_1_2.rst. Area is 473,130 um2,
                                                            8,592 um2 less. Repair and clock
                                                            cells follow from the wire lengths of the
                                                            fixed outline.
====  ==========================================  ========  ==========================================  ====================

4. Findings of release 1.3
==========================

The review of the derivative's plan found the faults D1 to D5 where the
64-queue derivative and the released 48-queue block meet. Two more findings
came from the records of release 1.2, and C1 to C8 from the derivative's
first full pass (runs/signoff_q64.rst). Each is listed with the run or check
that shows it closed, or with what stays open.

====  ==========================================  ========  ==========================================  ====================
ID    Failing case                                Severity  Fix, or reason for none                     Shown by
====  ==========================================  ========  ==========================================  ====================
D1    The bench instantiates ``valance_sched``    Serious   The bench instantiates the top that the     bench, coverage,
      and its model table is for 3 classes, so              design file names and reads the model       mutants
      it fails at 4 classes.                                table of its ``CLASSES``, generated by      (signoff-q64)
                                                            ``make model-table``. Every run passes at
                                                            both sizes. The test plan lists each
                                                            change of the bench since release 1.2.

D2    The bench has 11 of its 12 runs, so a run   Minor     New checks fold into existing runs, both    design
      for each survivor or class would fail the             design files list the same 11 runs, and     (signoff-q64,
      design check of both blocks.                          each fault entry names its run.             signoff-1.2-held)

D3    The derivative's outline has no goal in     Minor     The outline is set from the first           place-q64
      its limits, so its release run would pass             placement (core 2,272.86 x 1,515.04 um,
      any outline.                                          die 3,524,036 um2) and reported in the
                                                            plan and README. The die-area goal of
                                                            3,454,000 to 3,533,000 um2 is now in the
                                                            derivative's limits, and the goals check
                                                            passed at 3,524,036 um2
                                                            (signoff-q64-closure).

D4    Nothing holds the 48-queue block to its     Serious   Each block has its own design file, build   rebuild-1.2-held,
      1.2 state: shared settings, one build                 folder, hand-off folder and outline area    handoff-manifest-
      folder, a new ``--record`` and hand-off               (plan section 13.1). The 48-queue build     check,
      patterns that would take the                          from an empty folder gives release 1.2's    signoff-1.2-held
      derivative's views.                                   manifest exactly, and its sign-off ran
                                                            against its record without ``--record``.

D5    The 46% rule widens the band by about       Minor     Both arrangements were judged at global     groute-q64,
      18 um while the queue state and selector              route. The rule's outline routed without    groute-q64-narrow
      grow by a quarter, and a trial global                 overflow, and moving the rows 30 um apart
      route at 64 queues congested the band.                at the stack's width overflowed in the
                                                            band's east half (plan section 13.3).

V1    A third mutant survivor, an access state    Minor     Open as asked. The mutant changes no        ring_ratios,
      bit of the register interface stuck at 0              output: in the mutated netlist the map      faults
      (``cfg_regs.sv:193``), was drawn on an                branch is taken ahead of the idle one, so   (signoff-q64,
      intermediate RTL of release 1.2 and had               the state never changes, and the sign-off   signoff-1.2-held)
      no test, as the bench was locked.                     prover marks it equivalent in both draws
                                                            of this release. No check can fail on it.
                                                            Nearest to it, ring_ratios now cuts a
                                                            terminal write and a ``BOUND`` write by a
                                                            ring reset at every core cycle of the
                                                            access, reaching both lost-request
                                                            branches of the access state, and the
                                                            fault ``cut_map_access_held`` (a lost
                                                            request keeps the map state) fails that
                                                            run in both configurations.

V2    The README's open list left out that        Minor     The README's open list names every          README, test plan
      third survivor.                                       survivor at both sizes, and the test plan   section 7
                                                            gives the run that fails on each or why
                                                            it stays.

C1    The derivative needed 1,194 hold buffers    Serious   The chains were stitched by location and    hold-paths,
      against 177 at 48 queues, most on the scan            changed clock gate at 5,622 of 10,079       signoff-q64-closure
      inputs of head tags, open-frame registers,            hops, between branches that part below the
      held tree levels and counters.                        root. Each chain now keeps the flops
                                                            behind one gate together (395 such hops).
                                                            78 hold buffers, none after routing, with
                                                            the margins and chain balance unchanged.

C2    The derivative's clk tree is 0.95 ns        Minor     Gated groups whose gate stood far from its  clock-levels,
      deeper than the 48-queue block's at                   registers set the latest branches, and      signoff-q64-closure
      ss_100C_1v60 (4.509 ns mean insertion).               every other branch was padded. Gates over
                                                            50 um from their registers now stand at
                                                            their centre. Insertion 3.963 ns and skew
                                                            0.356 ns. Open: the insertion aim of 3.555
                                                            ns, missed by 0.408 ns, with the extra
                                                            depth above the gates.

C3    The timing views give scan_out[2] and       Minor     The two paths had the longest wire behind   views-check (signoff
      scan_out[5] output setup 10 and 11 ps less            the port cell (0.13 pF, 0.57 ns slew into   -q64-closure)
      than flat timing at ss_100C_1v60.                     it). In the closure the check passes, the
                                                            closest port at 9.2 ps. Open: the cause is
                                                            not removed in the view generation or at
                                                            the port cell.

C4    Setup and hold must hold at every corner    Minor     Met. Worst setup +0.440 ns on the           slack (signoff-q64-
      in both modes, and a port path that is                scan_out[0] port path, which meets the 10   closure)
      worst must meet its budget.                           ns budget, and worst hold +0.060 ns on a
                                                            shift hop in both modes.

C5    The closure layout must pass the checks of  Minor     All pass on the closure layout in the       signoff-q64-closure,
      release 1.2: port cells, spares, drop,                sign-off command and the project's own      release-1.3-q64
      DRC, LVS, no 512x32, equivalence, resets              checks.
      and scan shift.

C6    The mutant check had not run in full on     Minor     The full run caught 29 of 30 and 19 of 20.  mutants (signoff-
      the corrected top.                                    The survivors selector.sv:61 and            q64-closure)
                                                            cfg_regs.sv:181 stay listed, since no
                                                            output changes on the first and the
                                                            specification allows both response times
                                                            of the second.

C7    The bench's eleven runs took 43 s at 64     Minor     The 43 s was timed with layout runs on the  bench
      queues, over the 40 s that the sign-off               machine. The agents now act on the clock    (gatesim-q64-agents)
      command advises.                                      edge, every log unchanged, and the runs
                                                            take 14.7 s in the sign-off's bench check.

C8    The ring reset step holds the framer        Minor     Closed in release 1.4. Both failing seeds   stall-diagnosis,
      ready, so no run puts a ring reset under              were read in the design's state: false      bench and faults
      output stalls.                                        reports of a model that took every head     (make-signoff-1.4-48,
                                                            as eligible, where plan section 6.2 held    make-signoff-1.4-q64),
                                                            the MODCOD back. The order model now        bench-sweep-1.4
                                                            bounds each MODCOD's eligibility from the
                                                            port, the ring reset step and three other
                                                            order-checked steps run with stalls in
                                                            bursts, seeds 1 to 20 pass at both sizes,
                                                            and two faults behind stalls fail them.
                                                            No design fault was found.
====  ==========================================  ========  ==========================================  ====================

5. Findings of release 1.5
==========================

The plan of the ingress hold (plan section 14) was checked against the
function that it must give at the ports and against the released layouts
that it must leave in place, and the faults E1 to E5 were found in it. Each
fix is now part of the plan, the RTL patch or the interface. Each is listed
with the test or run that covers it.

====  ==========================================  ========  ========================================  ========================
ID    Failing case                                Severity  Fix, or reason for none                   Covered by
====  ==========================================  ========  ========================================  ========================
E1    A core reset clears ``HOLD``, which the     Serious   A core reset sets ``HOLD``. Its flop      the ingress-hold case at
      first plan kept in ``CONTROL``. After a               holds the inverse and resets to 0, so     the end of the resets run
      drain and a reset ``tm_ready`` rises again            ``tm_ready`` stays low after the clear    of the patched bench
      at cycle count 1,025 while every terminal             until the map is written and ``HOLD``
      is disabled, and the descriptors offered              cleared (interface section 8.1).
      then are dropped as ``DROP_DISABLED``
      until the map has been written again,
      about 2.2 ms for 1,024 entries.

E2    ``HOLD`` as bit 1 of ``CONTROL`` is         Serious   ``HOLD`` has a register of its own,       the ingress-hold case of
      rewritten by every write of ``CONTROL``. A            ``INGRESS`` at 0x0601, which no write of  the resets run, the fault
      status clear written as 0x1 releases the              ``CONTROL`` reaches (interface section
      hold, a read-modify-write that sets the               7.3).                                     hold_misses_accept_edge
      hold clears the counters again, and the
      release 1.4 bench's write of 0xFFFF_FFFE
      to ``CONTROL`` sets it and stops all
      traffic.

E3    The ``HOLD`` flop is a spare flop on no     Serious   ``test_mode`` takes the hold out of the   the scan patterns' mode
      chain and changes during shift and                    ``tm_ready`` term and out of the read     check: the ``test_mode``
      capture. The capture of ``tm_ready`` then             data, in the RTL patch as in the layout,  term of the RTL patch,
      depends on the pattern before, and                    which covers shift. Capture is not        by equivalence of the
      modelled as unknown the flop hides every              fixed: it runs with ``test_mode`` low,    change's netlist with
      fault seen through the D input of                     and a change in metal cannot put the      the patched RTL
      ``tm_ready``.                                         flop on a chain. In capture the flop
                                                            must be treated as unknown, and the
                                                            faults seen only through the D input of
                                                            ``tm_ready`` and bit 0 of the read data
                                                            are not covered (integration notes,
                                                            section 15.4).

E4    The drain has no end that software can      Serious   ``EMPTY``, bit 1 of ``INGRESS``, is 1     the ingress-hold case of
      read. With ``FREE_ROWS`` at 1,024, up to              only while every row and block is free,   the resets run, the fault
      16 open and 32 closed frames can still                no descriptor or pick is between two
      hold 512 handles, and a framer may hold               counts and the output holds no beat       empty_ignores_output
      ``fr_ready`` low for any time.                        (interface section 7.3).

E5    An ordinary ECO route cannot leave met4     Serious   Only the changed nets are routed, in a    runs eco-hold-48 and
      and met5 unchanged. The router reroutes               session where every other net is held as  eco-hold-q64, and the
      neighbouring nets and clock trunks                    special wiring, and they are spliced      frozen check of runs
      whatever their wire type, met5 carries                into the database. Antennas are mended    signoff-1.5b-48 and
      clock trunks and met4 the vertical signal             by bridges below met4. A changed net      signoff-1.5b-q64
      wiring, and antenna repair by diodes adds             with met4 wiring in the release loses
      cells.                                                it and is an exception of the frozen
                                                            check, with its reason (three nets at
                                                            48 queues, none at 64).
====  ==========================================  ========  ========================================  ========================
