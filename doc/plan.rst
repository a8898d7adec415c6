==========================
Valance-SCHED block plan
==========================

1. Design
=========

Valance-SCHED is the forward-link packet scheduler of the satellite gateway
chip. It serves one wideband carrier of up to 4 Gb/s. Descriptors from the
traffic manager are stamped with a weighted-fair-queuing finish tag and kept
in 16 x ``CLASSES`` linked queues, one for each MODCOD and service class. The
smallest eligible head tag is picked once every 5 cycles, and the picked
packets are packed into one open DVB-S2X short frame per MODCOD. Closed frames
are streamed to the framer as a header beat followed by handle beats. ACM
updates from the return link rewrite the MODCOD of a terminal, and
configuration arrives on a register ring. What is seen at the ports and in
the registers is specified in doc/interface.rst.

The block is built in sky130hd (sky130_fd_sc_hd) at 78.125 MHz (12.8 ns), with
about 38,000 placed cells and ten SRAM macros of the release that withdrew
the 512x32. It is hardened flat as one level, ``valance_sched``. The pick loop
runs from the head-tag flops through the descriptor store and back, and a
partition boundary inside it would cost a register stage that the 5-cycle
budget does not have.

2. Units
========

The units and their modules are listed below. SRAMs, clock gates and
synchronizers are reached only through the wrappers.

===============  ===================  ============================================  ==============
Unit             Module               Function                                      Macros
===============  ===================  ============================================  ==============
Ingress          ``ingress``          West-edge input register, terminal lookup,
                                      air time and cost, drops
Terminal map     ``term_map``         Lookup port, ACM read-modify-write, ring      1 x 8x1024
                                      access, clear after reset
Queue manager    ``queue_mgr``        Head and tail state of each queue, enqueue    8 x 32x256
                                      commit, refill, free rows, store control
Selector         ``selector``         64-way minimum of eligible head tags over
                                      three cycles, V, scrubber
Frame builder    ``frame_builder``    Open and closed frames, fill and close        1 x 32x256
                                      rules, latency timers, frame list
Frame output     ``frame_out``        Header and handle beats, skid register at
                                      the east edge
Ring node        ``ring_node``        Ring protocol in the ring clock domain,
                                      handshake to the core
Registers        ``cfg_regs``         Configuration and status registers in the
                                      core domain
Wrappers         ``ram_256x32``,      One interface each for the kit macros and
                 ``ram_1024x8``,      cells
                 ``clock_gate``,
                 ``sync_2ff``,
                 ``reset_sync``
===============  ===================  ============================================  ==============

The selector and the queue manager form the pick loop and are written first.

3. Queues, tags and descriptors
===============================

3.1 Queues
----------

A descriptor goes to queue MODCOD x ``CLASSES`` + class, taken from the
terminal map entry (doc/interface.rst, section 3.3). ``CLASSES`` is the sizing
parameter. It may be 3, 4 or 5 (48, 64 or 80 queues). Four were planned, and
3 was chosen at the first synthesis because 48 queues place nearest the
planned 38,000 cells (runs/size_and_classes.rst).

Each queue keeps its head tag (24 bits), head index (10), tail index (10) and
a non-empty bit in flops, 45 bits a queue. There is no queue enable. A
terminal is disabled in the terminal map instead, and its descriptors are
dropped at the ingress, so no queue can hold rows that will not be picked.

3.2 Finish tags and virtual time
--------------------------------

The tag order, the tag rule and the cost of a packet are defined in
doc/interface.rst, section 3.4. On equal tags the lower queue index wins.
Only the head tag of each queue is stored. A row behind the head keeps its
cost, and the refill forms the successor tag as the winner tag plus that
cost.

V is held in the selector. At P2 it is set to the later of V and the winner
tag. A stale head that wins after its MODCOD unblocks thus cannot move it
back.

The scrubber visits four queues each cycle and raises any head tag that
lies behind V to V. A sweep therefore takes 4 x ``CLASSES`` cycles (12 at 48
queues, 16 at 64 and 20 at 80). A refill or enqueue of the queue under visit
wins over the scrubber. The refill raises the tag that it loads to V when it
lies behind V, because a refill that met the scrubber would otherwise skip
that visit.

3.3 Tag range
-------------

Two tags compare correctly while they are less than 2^23 apart. The steps
below show that no live head tag comes near that distance from V.

1. A head tag is written at V or later. An enqueue into an empty queue writes
   V + cost, the scrubber writes V, and the refill writes the winner tag plus
   cost, raised to V.
2. A head tag is written below V + 2^20. The cost is below 2^20, and after a
   pick V is at least the winner tag. As V only moves forward, a live head
   tag stays below V + 2^20.
3. A pick moves V forward by less than 2^20, because the winner is a live
   head tag and is below V + 2^20 by step 2.
4. The scrubber visits each queue every 4 x ``CLASSES`` cycles (at most 20),
   and picks are at least 5 cycles apart. At most five picks fall between two
   visits, and V moves less than 5 x 2^20 in that time. A head tag is at V or
   later after a visit and after any later write (step 1). It is therefore
   less than 5 x 2^20 behind V.

All live head tags lie between V - 5 x 2^20 and V + 2^20. Two of them differ
by less than 6 x 2^20, which leaves 2 x 2^20 of margin below 2^23.

3.4 Descriptor rows
-------------------

A descriptor takes one 64-bit row, split over the two macros of its bank. The
bank is index[1:0] and the row is index[9:2]. The words are laid out below.

====  =======  ======================================  ===================================
Word  Bits     Field                                   Written by
====  =======  ======================================  ===================================
W0    [15:0]   Handle                                  Enqueue commit
W0    [26:16]  Length in bytes                         Enqueue commit
W1    [9:0]    Successor index, or next free row       Link write, free-list push
W1    [29:10]  Successor cost                          Link write
====  =======  ======================================  ===================================

One read of the head row returns the successor index and cost for the
refill, and the handle and length for the frame builder. Eleven bits hold
any stored length, because a length above the payload of its MODCOD is
dropped at the ingress and no payload exceeds 2,047 bytes.

3.5 Free rows
-------------

After a core reset a counter hands out rows 0 to 1023 in order, and the store
needs no initialization. Freed rows then form a last-in, first-out list
linked through the index field of W1. Four free rows are kept ready in flops.
A row freed at P4 goes straight into them when one is empty and is pushed
onto the list otherwise. An allocation does not wait for a store read. A pop reads W1 of the
list head on port 1 of its bank in a cycle without a pick read there, and a
push writes it on port 0.

A row is reserved when a descriptor is accepted and released if the
descriptor is dropped. ``FREE_ROWS`` counts rows that are neither queued nor
reserved. ``tm_ready`` comes from a flop and is low in the cycle after each
acceptance. Its next value can thus count the acceptance under way, and it is
high only while a row is free after all reservations.

4. Pick loop
============

4.1 Cycle budget
----------------

Each stage of the pick loop and the ingress is a path from one scan flop to
the next at ss_100C_1v60. The time left for logic and wire in one cycle is

    (12.8 - 0.4 - 0.45) / 1.05 - 0.7 = 10.7 ns

where 0.4 ns is the setup uncertainty, 0.45 ns the setup of a scan flop
(sky130_fd_sc_hd__sdfxtp_1) through its scan mux, 1.05 the late derate and
0.7 ns the clock to output of the launching flop under a moderate load. A
stage that ends at a macro pin has the macro setup of 0.11 ns (0.103 ns
typical plus 10%) in place of the flop setup, which gives 11.0 ns.

One compare-and-select level is a 24-bit compare (generate stage and borrow
prefix, 2.1 ns) followed by the select of tag, queue and head index (select
buffer 0.8 ns, mux 0.4 ns), about 3.3 ns at that corner. Two levels take
6.6 ns and leave 4.1 ns of the cycle for wire. Three would leave 0.8 ns, so
the six levels of the 64-way tree are spread two to a cycle.

4.2 Steps
---------

The steps of one pick are listed below with their delay and the time left
for runs and buffers. Delays are planned figures at ss_100C_1v60 before
placement. Those marked SRAM rest on the typical-only macro view and include
the 10% derate.

=====  =============================================  ==================  ==========  ==========
Cycle  Step                                           Place               Delay (ns)  Left (ns)
=====  =============================================  ==================  ==========  ==========
P0     Registered eligible mask applied, levels 1     Head-tag array,     6.9         3.8
       and 2 (64 to 16), registered                   die centre
P1     Levels 3 and 4 (16 to 4), registered           Die centre          6.6         4.1
P2     Levels 5 and 6 (4 to 1). The winner index      Centre to the four  6.6         4.4
       drives ``addr1`` and ``csb1`` of its bank.     banks
       Winner queue and tag registered, V updated
P3     Macro read. Data follow the falling edge and   Port-1 edge of      6.9 SRAM    4.8 SRAM
       are caught in the catching register of the     each bank
       bank
P4     4:1 bank select, successor tag = winner tag    Banks to centre     3.8         6.9
       + cost raised to V, refill or queue empty,
       handle and length to the frame builder
=====  =============================================  ==================  ==========  ==========

At P3 the read data leave the macro 0.53 ns after the falling edge at 6.4 ns
(0.48 ns typical plus 10%). The macro output is characterized only up to
about 28 fF, so the catching register sits against the port-1 edge and the
long run to the centre gets the whole of P4. The same arrangement ends each
data trunk of the 6400 in a catching register (6400 Central Processor
Training Manual, chapter I, Physical Characteristics). At P4 the difference
V minus winner tag is formed in advance, and the raise to V costs only a mux
after the add.

A queue is eligible when it is non-empty and its MODCOD passes the test of
section 6.2. One pick is in flight at a time, and the next starts at P0 in
the cycle after P4. Under backlog picks are therefore 5 cycles apart. When no
queue is eligible at P0, P0 repeats. The enqueue commit and the refill load
the mask bit with the head. A queue refilled at P4 thus takes part in the
next P0.

The tree is written for the chosen queue count. At 80 queues it has seven
levels, and a stage of four levels needs about 15.3 ns. That count is
adopted only with a split over P0 to P2 that closes at the placement run.

5. Ingress
==========

A descriptor accepted at edge 0 has an eligible head tag at edge 7 when its
queue was empty, two cycles inside the 9-cycle target. The stages are listed
below, with delays and time left derived as in section 4.1.

====  ==================================================  ============  ==========
Edge  Step                                                Delay (ns)    Left (ns)
====  ==================================================  ============  ==========
0     Descriptor caught in the west-edge input register   5.8 at pin    5.9
1     Terminal drives ``addr1`` of the terminal map       0.3           10.7
2     Map entry caught after the falling-edge read,       7.0 SRAM      3.5 SRAM
      bypassed by a port-0 write of the same terminal     + 1.2
3     Queue index formed, symbols per byte, payload and   4.0           6.7
      inverse weight selected, length and class checked
4     Air time = (length x symbols per byte) >> 6,        6.0           4.7
      11 x 12 bits
5     Cost = air time x inverse weight, 17 x 8 bits,      5.5           5.2
      saturated at 2^20 - 1
6     Row allocated, tail and non-empty bit read with     4.2           6.5
      forwarding from the commit before, V + cost formed
7     Commit. An empty queue gets its head tag, index     1.2           9.8
      and mask bit. Otherwise the link is written into
      W1 of the tail row. W0 is written and the tail
      index updated
====  ==================================================  ============  ==========

At edge 2 the map data leave the 8x1024 0.56 ns after the falling edge
(0.51 ns typical plus 10%). The port accepts one descriptor in two cycles
while a row is free. Drops are decided at edge 3 in the order of
doc/interface.rst, section 3.3, and release the reservation. The multiplier
delays are the least certain figures here, and edges 4 and 5 are the first
to check after synthesis.

6. Frame builder and output
===========================

6.1 Frames
----------

The fill and close rules are specified in doc/interface.rst, section 5.3. In
short, each MODCOD has one open frame filled to its payload. A packet that
does not fit closes the frame padded and opens the next one. A frame also
closes full, for latency once its first packet has waited the bound of its
MODCOD, and list full when the frame list has run out of blocks. A packet
longer than its payload at the append is dropped and counted.

The frame builder keeps the state below in flops.

=====================  =====  ====  ================================================
Item                   Count  Bits  Content
=====================  =====  ====  ================================================
Open frame             16     54    Fill (11), packet count (10), first pick time
                                    (16), expired, first and last block (6 each),
                                    next slot (3), open
Closed-frame entry     32     46    Packet count, data field length, close reason,
                                    pick time, first block, valid
Block link             64     6     Next block of a frame chain or of the free list
Close order            32     5     Closed-frame entries in the order of closing
Pick in flight         1      32    MODCOD, length, handle, valid
=====================  =====  ====  ================================================

The frame list is one 256x32 macro of 64 blocks of four words. A block holds
eight handles, two to a word, and the word address is block x 4 + word. A
handle is written on port 0 into one half of a word under ``wmask0``, and the
streamer reads one word a beat on port 1. A frame starts on a block boundary,
so no word holds handles of two frames.

The age of each open frame (cycle count minus first pick time) is compared
with its bound every cycle. The expired bit is sticky until the close, which
keeps a frame that waits longer than 2^16 cycles from reading as young.

6.2 Eligibility and closes
--------------------------

The winner of P2 becomes the pick in flight until it is appended after P4.
The MODCODs whose queues were in the mask at P0 of the selection under way
are its candidates. For each MODCOD the frame builder gives one bit of the
next mask, which is set only when all of the following hold:

* a closed-frame entry is free besides the one that the pick in flight may
  take, if that pick is of this MODCOD,
* a block is free besides the one reserved for the pick in flight,
* no full close of this MODCOD is waiting for an entry.

A pick closes the open frame of its MODCOD at the append when the packet
does not fit (padded) or when the frame has expired (latency), and the
packet then opens the next frame. A frame that the packet fills closes full.
One pick can thus cause two closes, of the old frame and then of the new
one, when the packet fills the new frame by itself. The second close waits
for an entry and keeps its MODCOD out of the mask (hazard 11). With a bound
of zero, each pick finds the frame of the previous pick expired, and every
frame holds one packet.

The latency close of a frame whose MODCOD gets no pick and the list-full
close happen without a pick. One such close is made in any cycle without an
append, for the lowest MODCOD that has a free entry and no pick in P3 or P4.
A candidate is closed only while both its entries are free, and the mask
registered in that cycle counts the entry that the close takes, so a MODCOD
leaves the mask only when the close leaves it no free entry. A list-full close takes the
open frame with the most blocks (the lowest MODCOD on a tie) when no block
is free, no pick is in flight, no closed frame waits to be sent and a queue
is non-empty.

6.3 Output
----------

Closed frames are sent in the order of closing. The streamer sends the
header from the closed-frame entry and then reads one frame-list word for
each handle beat. Each block returns to the free list once the streamer has
read its handles, and the entry is freed once the streamer takes the
header. Bit 47
marks a header beat, and the
framer uses it to find the next frame after a core reset.

``fr_ready`` arrives 4.5 ns into the cycle from logic in the framer. It
drives only the enables of the skid register at the east edge, and the
streamer sees a registered copy. The skid holds all beats that can be
requested before that copy stops the streamer.

7. Memories
===========

7.1 Ports
---------

The ten macros and the use of their two ports are listed below. Port 0 reads
and writes, with its pins on the bottom edge and the left face. Port 1 only
reads. Its data and clock pins are on the top edge, while ``addr1[7:4]`` sit
at the right end of the bottom edge and ``addr1[3:1]`` and ``csb1`` on the
right face of the 32x256.

=================  =====================================  =====  =============================  ========================
Memory             Macro                                  Count  Port 0                         Port 1
=================  =====================================  =====  =============================  ========================
Terminal map       ``sky130_sram_1kbyte_1rw1r_8x1024_8``  1      ACM read-modify-write, ring    Ingress lookup
                                                                 access, clear after reset
Descriptor store   ``sky130_sram_1kbyte_1rw1r_32x256_8``  8      W0 write, W1 link write,       Pick read, free-list
                                                                 free-list push                 pop read
Frame list         ``sky130_sram_1kbyte_1rw1r_32x256_8``  1      Handle write, one half-word    Streamer read
                                                                 under the byte mask
=================  =====================================  =====  =============================  ========================

7.2 Banks
---------

The store has four banks of two macros, W0 and W1, selected by index[1:0].
Interleaving on the low bits spreads the rows handed out by the counter over
the four banks, and a link write and a free-list push meet in one bank only
about one time in four (hazard 5). It is the phasing of the 6400 central
memory banks (6400 Central Processor Training Manual, chapter III, Central
Memory Banks). The 4:1 select at P4 is driven by the winner index bits
registered at P2.

7.3 Release change and views
----------------------------

The store was planned as four 512x32 macros
(``sky130_sram_2kbyte_1rw1r_32x512_8``), two banks of two words with a 2:1
select at P4. The release withdrew that macro. The store is now eight 256x32
macros, four banks deep by two words wide, and the select at P4 grows to
4:1. Macro area in the store rises from 1.14 to 1.53 mm2. All latencies of
the original plan stand.

The set-up script, which is handed over, copies the SRAM views of the
installed kit to build/ without the 512x32 and changes nothing else.
Sign-off reads those Liberty views as shipped. The flow makes its own
run-time copies from them: a Liberty view in which the 0.04 ns transition
limit on the address and mask pins becomes 0.3 ns, and a LEF with antenna
gate area on the input pins. No 512x32 may appear in any netlist, LEF or GDS
of the block.

The 0.04 ns limit is the last point of the views' slew tables, and no cell
of the kit meets it into the pin's load and wire. These 201 pins are listed
as macro pins in the sign-off configuration, which holds them to the
constraints' design-wide 1.0 ns, because the timer takes no slew limit on a
pin. The flow holds them to 0.3 ns, about eight times the table's end,
through its copy of the view, so repair places a driver near each pin.
Run signoff-first had read 0.75 ns at ``u_queue_mgr.u_bank2_w1.u_ram/addr0[0]``.

7.4 SRAM timing at the corners
------------------------------

The macros have typical Liberty views only (tt, 1.8 V, 25 C). Their delay
and check arcs are scaled to each corner by derates taken from the kit's
standard cells. For six cells the ratio of the ss_100C_1v60 and of the
ff_n40C_1v95 delay to the tt_025C_1v80 delay was read at the middle point of
the typical table (input slew 0.1225 ns, and the middle load of each table),
interpolated in the other corners' tables (``scripts/sram_derates.py``).
The ratios are listed below.

=============  ========  ==========  ==========
Cell           Arc       ss/tt       ff/tt
=============  ========  ==========  ==========
``inv_2``      A to Y    1.32, 1.58  0.82, 0.58
``nand2_1``    A to Y    1.39, 1.86  0.82, 0.62
``nor2_1``     A to Y    1.55, 1.57  0.75, 0.62
``buf_4``      A to X    1.65, 1.60  0.68, 0.74
``mux2_1``     A0 to X   1.73, 2.10  0.67, 0.59
``dfxtp_1``    CLK to Q  1.94, 1.86  0.65, 0.66
=============  ========  ==========  ==========

Each pair is rise, fall. The late derate is the largest ss/tt ratio with
the cells' 5% on top, and the early derate the smallest ff/tt ratio less
5%. Neither is allowed under the 10% that a typical-only view needs. The
derates in force at each corner are listed below.

==============  ===========  ==========  ===========  ==========
Corner          Delay early  Delay late  Check early  Check late
==============  ===========  ==========  ===========  ==========
ss_100C_1v60    0.90         2.20        1.10         2.20
tt_025C_1v80    0.90         1.10        1.10         1.10
ff_n40C_1v95    0.553        1.10        1.10         1.10
==============  ===========  ==========  ===========  ==========

The constraints pick the row from the corner that the session names, and a
session with several corners takes 0.553 and 2.20. The early check factor
stays at 1.10, because sign-off reads an early check factor under one as
easing. The SRAMs' hold times are negative (-0.056 ns), and the sign-off
timer multiplies them by the factor, so it asks -0.062 ns, 10% under the
view and 31 ps under the -0.031 ns that the fast corner's ratio of 0.553
gives. Sign-off's hold check at the macro inputs is therefore looser than
the view, which is a listed miss. Hold there is judged by the path report
of each run, which gives the hold slack into every macro input at
ff_n40C_1v95 with a factor of 0.553 (0.171 ns or more at 48 queues and
0.187 ns or more at 64 in the layouts rebuilt in runs rebuild-1.5-48 and
rebuild-1.5-q64). The router's timer reads the factor of 1.10 as -0.050 ns,
which the hold repair after routing allows for (section 11.5). The SRAMs
still have no view at another voltage or temperature, so these figures
remain estimates.

8. Hazards
==========

The cases below are where requests meet inside the block. Their outcome at
the ports is given in doc/interface.rst, section 9, and the testbench
provokes each one.

1. Enqueue to a queue whose only packet is being picked, at every offset from
   P2 to one cycle after P4. P4 compares the tail row of the commit with the
   row it frees. On a match the link write is cancelled, which keeps it out
   of a free row, and the new descriptor is loaded as head with the winner
   tag plus its cost.
2. Back-to-back enqueues to one queue. The tail index and non-empty bit of
   the first commit are forwarded to the second at edge 6.
3. A lookup and a port-0 write (ACM, ring or clear) of one terminal in one
   cycle. The read data of the macro are undefined then, and the lookup takes
   the write data instead.
4. Two ACM updates of one terminal. An update reads, and writes two cycles
   later. The next starts three cycles after it and reads the result of the
   first.
5. A link write and a free-list push to one W1 macro in one cycle. The push
   waits in a holding register, and a pop read of that row is answered from
   it.
6. The pick in flight and the eligibility of the next pick. The frame builder
   counts the pick in flight as taking an entry and a block (section 6.2).
7. The scrubber and a refill or enqueue of one queue in one cycle. The refill
   or enqueue wins, and the refill applies the raise to V itself.
8. A ring access while the core is in reset, and a ring reset during an
   access. The ring node answers not ready while ``core_ready`` is low. The
   held buses have no reset, and after a ring reset the node waits for the
   acknowledge to fall before its first request.
9. A ring write of a terminal inside an ACM read-modify-write of it. The ring
   reaches port 0 of the terminal map only while that pipeline is empty.
10. A ring write of the terminal map during the clear after a core reset.
    ``core_ready`` stays low until the clear ends, and the access is answered
    not ready with no effect.
11. Two closes of one MODCOD from one pick, of the old frame and then of a
    new frame that the packet fills. The full close waits for an entry while
    its MODCOD stays out of the mask.

9. Clocks, resets and modes
===========================

9.1 Clocks and modes
--------------------

The block has two clocks, asynchronous to each other in the functional mode.

============  ============  ==========  =======  ============================
Clock         Port          Functional  Shift    Domain
============  ============  ==========  =======  ============================
``clk``       ``clk``       12.8 ns     50 ns    All logic but the ring node
``ring_clk``  ``ring_clk``  100 ns      50 ns    Ring node
============  ============  ==========  =======  ============================

Uncertainty is 0.4 ns for setup and 50 ps for hold. Setup is signed off at
ss_100C_1v60, and hold at ss_100C_1v60 and ff_n40C_1v95, with 5% derates on
cells and nets.

The sign-off modes are listed below.

=========  =============  ===========  =======================================
Mode       ``test_mode``  ``scan_en``  Use
=========  =============  ===========  =======================================
``func``   0              0            Operation, and scan capture with the
                                       ``HOLD`` flop unknown (section 14)
``shift``  1              1            Scan shift, both clocks at 50 ns
=========  =============  ===========  =======================================

Each scan capture pulses one clock only, because the paths between the two
domains are not timed in any mode.

9.2 Resets
----------

``rst_n`` resets the core domain and ``ring_rst_n`` the ring domain. Each is
asserted asynchronously and released through a ``reset_sync`` of two flops
in its own domain, which ``test_mode`` bypasses. What each reset does inside
the block is listed below. The outcome at the ports is given in
doc/interface.rst, section 8.

==============  ==============================================================
Reset alone     Effect inside the block
==============  ==============================================================
Core            Queue state, free-row counter and lists, frame-builder state,
                configuration and status registers are reset. The store and
                frame list are not initialized. Port 0 clears the terminal
                map, one row a cycle, for 1,024 cycles. Until then
                ``tm_ready`` and ``fr_valid`` stay low, ACM updates are
                ignored and ``core_ready`` is low.
Ring            The ring node is reset and drops its request. The held buses
                keep their value. Scheduling runs on, and after the release
                the node waits for the acknowledge to fall before its first
                request.
==============  ==============================================================

Flops on pure data paths (the ingress data, the catching registers, the skid
data and the held buses) have no reset.

9.3 Crossings
-------------

The ring node reaches ``cfg_regs`` and the terminal map over a four-phase
request and acknowledge handshake. The signals that cross are listed below.

=================================  ==============  ==============  ==========================================
Signal                             From            To              Method
=================================  ==============  ==============  ==========================================
Request                            ``ring_clk``    ``clk``         ``sync_2ff``
Address, write data, kind          ``ring_clk``    ``clk``         Held from before the request until the
                                                                   acknowledge, no reset
Acknowledge                        ``clk``         ``ring_clk``    ``sync_2ff``
Read data, status                  ``clk``         ``ring_clk``    Held from before the acknowledge until
                                                                   the request falls
``core_ready``                     ``clk``         ``ring_clk``    ``sync_2ff``, level
=================================  ==============  ==============  ==========================================

``core_ready`` is high when the core is out of reset and the clear has
ended. The ring node answers not ready without a request while it is low,
and abandons a request under way when it falls. The held buses must settle
before the synchronized request or acknowledge samples them at least two
destination cycles later. All paths between the two clocks are bounded at
one core period (12.8 ns) without clock latency, which keeps that margin,
and have no hold check.

9.4 Timing exceptions
---------------------

Both modes share eight path exceptions, and each mode sets two constants.
The path exceptions bound the crossings of section 9.3 and the two raw
resets without clock latency, at one period of the capturing clock, and
remove their hold and removal checks. No multicycle path, minimum delay,
clock group or disabled arc is used. The path exceptions are listed below
with the endpoints that each reaches on the layout of run signoff-closing
(the 1.0 closing layout, ``make exception-report`` at ss_100C_1v60). An
endpoint is counted for the check that the exception changes, setup for a
delay limit and hold for a false path.

==================================================  =====  ==================================  ==================================
Exception                                           Check  ``func``                            ``shift``
==================================================  =====  ==================================  ==================================
``set_max_delay -from clk -to ring_clk``            setup  36 register data                    36 register data
``set_false_path -hold -from clk -to ring_clk``     hold   36 register data                    36 register data
``set_max_delay -from ring_clk -to clk``            setup  50 register data                    50 register data
``set_false_path -hold -from ring_clk -to clk``     hold   50 register data                    50 register data
``set_max_delay -from rst_n``                       setup  2 asynchronous reset,               1,825 asynchronous reset or set,
                                                           1 bypass mux input                  110 clock-gate enable
``set_false_path -hold -from rst_n``                hold   2 asynchronous reset                1,825 asynchronous reset or set,
                                                                                               110 clock-gate enable
``set_max_delay -from ring_rst_n``                  setup  2 asynchronous reset,               18 asynchronous reset
                                                           1 bypass mux input
``set_false_path -hold -from ring_rst_n``           hold   2 asynchronous reset                18 asynchronous reset
Sum                                                        182                                 4,078
==================================================  =====  ==================================  ==================================

No path exception reaches a scan pin, a macro pin or an output port. The
delay limits are 12.8 ns in ``func`` and 50 ns in ``shift``, except the
ring reset's, which is 100 ns in ``func``. From ``clk`` the crossings end at
34 flops of the ring node that load the held read data and status, and at
the first stages of its acknowledge and ready synchronizers. From
``ring_clk`` they end at the 49 core flops that take the held address, data
and write flag, and at the first stage of the request synchronizer. With ``test_mode`` low a bypass mux
blocks each raw reset, and the timer ends the delay limit's path at the mux
input. The reason for each group and where it is proven or checked are given
below.

===========  ==================================================  ==================================================
Group        Reason                                              Proof or bench check
===========  ==================================================  ==================================================
Crossings    The request, acknowledge and ready level pass       The paths run between two clocks. The sign-off
             two-flop synchronizers, and the held buses settle   crossing check found 90 crossings in run
             before the synchronized request or acknowledge      signoff-closing, each of a scheme listed in the
             samples them at least two destination cycles        sign-off configuration. The ring_ratios run of the
             later (section 9.3).                                testbench test plan (section 2) steps ``ring_clk``
                                                                 through 14.3, 4.7 and 500 ns.
Core reset   ``rst_n`` is asserted asynchronously. In ``func``   Inside ``clk``. In ``func`` the reset fanout proof
             it reaches only the two flops of its synchronizer,  (``make reset-fanout``) follows ``rst_n`` through
             and in ``shift`` ``test_mode`` bypasses the         buffers and inverters on the placed and final
             synchronizer, so it reaches every reset pin of the  netlists to the two reset pins of ``u_core_reset``
             core and the clock gates that the reset opens       and its bypass mux, which ``test_mode`` at 0
             (section 9.2).                                      closes, and to nothing else. The release check in
                                                                 ``reset_sync`` fails a synchronized reset that
                                                                 rises other than at a rising edge of ``clk``. It
                                                                 runs in every testbench run, in the four-state
                                                                 reset check and in ``make reset-release``. The
                                                                 sign-off crossing check requires the synchronizer
                                                                 (scheme reset). The testbench checks the outputs 1
                                                                 ps after ``rst_n`` falls and the first
                                                                 ``tm_ready`` at cycle count 1025 (testbench test
                                                                 plan, section 3). In ``shift`` the tester must
                                                                 hold ``rst_n`` high while ``scan_en`` is high
                                                                 (Valance-SCHED ports and registers, section 8).
                                                                 The scan shift simulation fails a low level at a
                                                                 rising shift edge and any fall in between.
Ring reset   ``ring_rst_n`` likewise reaches the two flops of    Inside ``ring_clk``. The same proof finds only the
             its synchronizer in ``func`` and the 18 reset pins  two reset pins of ``u_ring_reset`` and its bypass
             of the ring node in ``shift``.                      mux, and the same release check covers the release
                                                                 at ``ring_clk``. In ``func`` the sign-off crossing
                                                                 check requires the synchronizer. The testbench
                                                                 checks ``ring_out_valid`` low during a ring reset
                                                                 (testbench test plan, section 3), and the resets
                                                                 run sends the first request at the third rising
                                                                 edge after the release (section 2). In ``shift``
                                                                 the tester must hold ``ring_rst_n`` high as it
                                                                 holds ``rst_n``, and the scan shift simulation
                                                                 checks both.
===========  ==================================================  ==================================================

The constants that set the modes are listed below with the checked pins in
the fanout of each port. ``test_mode`` only chooses which source the reset
pins are timed from. ``scan_en`` holds every scan enable and clock-gate test
enable constant in both modes, so its own paths are timed in neither, and
the interface gives both ports as static.

==================================  =========  ==========================================  ==========================
Constant                            Mode       Checked pins in the fanout                  Effect on them
==================================  =========  ==========================================  ==========================
``set_case_analysis 0 test_mode``   ``func``   1,839 asynchronous reset or set,            Timed from the
                                               110 clock-gate enable                       synchronizers
``set_case_analysis 0 scan_en``     ``func``   9,046 scan enable, 310 clock-gate enable    Held at 0
``set_case_analysis 1 test_mode``   ``shift``  1,839 asynchronous reset or set,            Timed from the reset ports
                                               110 clock-gate enable
``set_case_analysis 1 scan_en``     ``shift``  9,046 scan enable, 310 clock-gate enable    Held at 1
==================================  =========  ==========================================  ==========================

The sign-off record of run signoff-closing gives 4,262 excepted endpoints of
43,506 timed ones. Sign-off counts, for each path exception in each mode,
the endpoints of the setup and the hold paths that it selects, and adds the
modes (184 in ``func`` and 4,078 in ``shift``). This counts the two bypass
mux inputs under the false paths of the resets as well, which the table
above leaves out, so the table sums to 4,260. Every endpoint is counted
once for its delay limit and once for its false path, and the crossings are
counted in both modes, so 92 distinct endpoints are excepted in ``func``
and 2,039 in ``shift``. The 43,506 timed endpoints are likewise the sum of
both modes (21,754 and 21,752). ``make exception-report`` fails unless both
sums equal the sign-off figures, and it fails on an exception that matches
no endpoint.

10. Floorplan and clocking
==========================

10.1 Arrangement
----------------

The floorplan follows the data flow from west to east, with the descriptor
banks above and below a central band.

::

                    north pins: clk, rst_n, ring_* in the central gap
        +-----------------------------------------------------------------------+
        |  [B0 W0]  [B0 W1]         gap         [B1 W0]  [B1 W1]                |  MX
        |     catching registers 0                catching registers 1          |
      W |  [TM] ingress, cost   queue state, selector, V   frame builder [FL]   |  E
        |     catching registers 2                catching registers 3          |
        |  [B2 W0]  [B2 W1]         gap         [B3 W0]  [B3 W1]                |  R0
        +-----------------------------------------------------------------------+
                    south pins: test_mode, scan_en, scan_in, scan_out

The placement of each part is given below.

=========================  ==============================  ===========  =====================================
Part                       Place                           Orientation  Reason
=========================  ==============================  ===========  =====================================
Banks 0 and 1              Top row, west and east halves   MX           Port 1 faces the band
Banks 2 and 3              Bottom row                      R0           Port 1 faces the band
Terminal map (TM)          West end of the band            R0           Port-0 controls face the west pins
Frame list (FL)            East end of the band            R0           Port-1 address faces the east pins
Catching registers         In the band against the                      Short run from ``dout1``
                           port-1 edge of each bank
Head tags, selector, V     Die centre                                   Equal runs to the four banks
Skid register              East edge                                    ``fr_ready`` reaches it directly
=========================  ==============================  ===========  =====================================

Port 0 of each descriptor macro faces the die edge, and the pick address
enters at the right end of that edge and on the right face. A channel with
rows therefore runs between each macro row and the die edge and is reached
through the gaps between macros. The longest P2 run, from the die centre to
``addr1[7:4]`` of the W0 macro of bank 0, is about 1.3 mm Manhattan, against
the 4.4 ns left at P2.

10.2 Channels and pins
----------------------

Each macro has signal pins on both side faces (``addr0[7:1]``, ``csb0`` and
``web0`` on the left and ``addr1[3:1]`` and ``csb1`` on the right of the
32x256, ``clk0`` on the left of the 8x1024). No macro may touch the core edge
or another macro. Each macro has a placement halo of 20 um, and the spaces
below leave rows beside the halos wide enough for taps, which rows under
14 um do not get.

=====================================================  ============  ==============
Space                                                  Minimum (um)  Rows left (um)
=====================================================  ============  ==============
Macro to core edge, and at row ends                    50            30
Between two macros of a row                            70            30
Between a macro row and the terminal map in the band   55            15
=====================================================  ============  ==============

The traffic manager and ACM ports are on the west edge, the framer ports on
the east edge, the clocks, resets and ring ports in the centre of the north
edge and the test ports on the south edge. Each input and output is
registered within a short run of its pin.

Each input enters through one buffer, and each output leaves through one
buffer, placed within a few microns of its pin and fixed before global
placement. The scan port buffers are placed the same way when the chains
are stitched, and the root buffer of each clock is moved to its pin once its
tree is built. The repairs neither size nor move these cells, so a hold
delay on an input goes behind its buffer. The timing views of the block then
see one cell and a short wire at each port, which they model exactly. The
registers behind the port buffers are fixed beside them through global
placement and released for detailed placement, where they move only a few
microns. The project's check (``make port-wires``) requires every port's
cell within 50 um of its pin, both in distance and in routed wire.

Each register whose data input an SRAM output drives (the 276 catching
registers of the descriptor store, the terminal map and the frame list) is
placed 30 um out from its pin, just past the halo, and held there through
global placement in the same way. The SRAM models drive their read data
undefined from each rising edge, and the workload's two-state simulation
counts that as a toggle of every read data pin at every edge. With the
catching registers 500 to 1,000 um away, the buffers on these nets took
3.6 mW in release 1.1 (runs/power_1_2.rst). Beside their pins the nets are
a few microns long and carry no buffer, and the registers' outputs, which
change only after a read, cross the die instead.

10.3 Power grid
---------------

Met1 rails, met4 vertical straps and met5 horizontal straps form the grid.
Only met5 runs over the macros, joined to the met4 supply ring of each macro.
Signals route on met1 to met4, and met5 carries only the grid. Signals were
planned on met1 to met5, but nets into the SRAM pins that crossed the macros
on met5 broke the antenna rule with no row below for a diode
(runs/route_first.rst). The static drop must stay within 3% of the
supply on each rail with 5 mW added for each accessed macro, and the strap
pitch is set from the drop analysis. The block is one level and takes the
whole 3%.

10.4 Clock tree
---------------

One tree serves ``clk`` from the north pin, and a small tree serves
``ring_clk`` inside the ring node. The root buffer of each stands at its
pin. The SRAM clock pins join the register
tree and are balanced with the registers. A later SRAM clock would move
margin from P3 (4.8 ns) to P2 (4.4 ns) and is used only if the placement run
shows P2 short. Clock gates (``sky130_fd_sc_hd__sdlclkp``) sit behind
``clock_gate`` with ``scan_en`` as test enable. Port delays are counted from
the mean clock arrival at the registers. Skew and insertion delay are
measured by the project's own script (``scripts/clock_report.tcl``), midway
between the early and the late arrival.

The tree of release 1.2 is listed below for the registers of ``clk``
(ns), from the project's clock report of its final layout (run signoff-1.2),
with that of run signoff-1.1 beside it. Gated registers are those behind a
clock gate, and the far ends are the registers within 300 um of the west
or east core edge.

==============  ===============  ===============  ===============  ===============  ==============
Corner          Insertion        Skew, all        Skew, gated      Skew, ungated    Port registers
                (mean), 1.2/1.1  1.2/1.1          (7,724)          (1,209)          from the mean
==============  ===============  ===============  ===============  ===============  ==============
ss_100C_1v60    3.555 / 3.534    0.572 / 0.339    0.525            0.492            0.214
tt_025C_1v80    1.959 / 1.956    0.329 / 0.220    0.329            0.289            0.150
ff_n40C_1v95    1.299 / 1.304    0.228 / 0.159    0.228            0.185            0.092
==============  ===============  ===============  ===============  ===============  ==============

The registers count the 66 spare flops. ``ring_clk`` has 0.034 ns of skew at
ss_100C_1v60 around 0.913 ns (0.081 ns around 1.080 ns in release 1.1).

The skew rose from 0.339 to 0.572 ns at ss_100C_1v60. In release 1.2 the
clock gates stand before 7,724 of the 8,933 registers, against 6,455 in
release 1.1, and the tree builder balances each gated branch against the
rest of the tree. The latest arrivals are the catching registers of the
east word-1 macro, which stand along its pins on one gated clock with two
pairs of spare flops (3.84 to 3.85 ns), and the earliest are registers of
the ingress and the selector in the middle of the band (3.28 ns). The port
registers stay within 0.214 ns of the mean, where sign-off allows 0.5 ns,
and setup and hold are met at every corner (run signoff-1.2).

In release 1.1 the tree missed the 0.2 ns skew and the 3.0 ns insertion
that were aimed at for it. The tree builder alone builds it, from a root that is moved
to the north pin once the tree is built. The port registers now stand at the
west and east edges beside their pins, where the band's far ends arrive
late, and they raised the skew from 0.277 to 0.347 ns at ss_100C_1v60 on the
first layout with port cells (run route-ports). With the spare flops and the
hold margins of section 11.5 it came out at 0.339 ns. The ungated registers
spread 0.339 ns and the gated ones 0.278 ns, and the latest arrivals are at
the east end.

A designed top of the tree was built and measured on the routed layout (run
clock-top, runs/clock_top.rst). A trunk on met4 and met5 under a wide rule
runs from the north pin to the middle of the band, branches there feed a
spine buffer in each of ten columns, and each spine feeds tap buffers over
the band and the edge channels. The builder then makes only the local trees
below the taps, and delay cells trim the early taps. It cut the mean
insertion at ss_100C_1v60 to 3.200 ns but left 0.386 ns of skew, with twice
the tree's cells and 40% more clock power. The wires to the edge-channel
spines detour round the terminal map and the frame list and came about
0.15 ns late, the builder's trees below a tap spread 0.1 to 0.2 ns, and
estimates from the placement and from the global routes missed the slow
edges of the long trunk wires by 0.15 to 0.3 ns of skew. The designed top is
kept as the setting ``clock_top``, and the builder alone is used.

10.5 Scan
---------

Every flop of the logic is a scan flop. The core flops form nine chains of about 1,070
flops on ``scan_in[8:0]``, and the ring node has chain 9 of about 130 flops,
so no chain crosses clocks. Chains are stitched by location after the first
global placement, and ``scan_en`` is buffered as a tree. At 20 MHz a core
chain shifts in about 54 us.

10.6 Spare cells
----------------

Spare cells are placed for changes in metal alone. They stand in 33 groups
of 13 cells, 429 cells in all or about 1% of the placed cells. The groups are
spread evenly over the rows of the core, across the band, the channels
beside the macros and the edge channels. Each group is placed around a
point of a 40 um grid on the rows, and the points are taken one by one,
each the farthest from those already taken. Every group holds the cells
listed below.

===================================  =====  ==========================================
Cell                                 Count  Use
===================================  =====  ==========================================
``sky130_fd_sc_hd__nand2_1``         2      Two-input NAND
``sky130_fd_sc_hd__nor2_1``          2      Two-input NOR
``sky130_fd_sc_hd__inv_2``           2      Inverter
``sky130_fd_sc_hd__buf_2``           2      Buffer
``sky130_fd_sc_hd__mux2_1``          1      2:1 multiplexer
``sky130_fd_sc_hd__a21o_1``          1      AND-OR, (A1 and A2) or B1
``sky130_fd_sc_hd__dfrtp_1``         2      Flop with asynchronous reset
``sky130_fd_sc_hd__conb_1``          1      Tie cell whose low output holds every input
===================================  =====  ==========================================

The cells are named ``spare_<group>_<kind>_<n>`` and the tie cell
``spare_<group>_tie`` (for example ``spare_07_mux2_0``). They are placed and
fixed before global placement and marked so that no repair sizes, moves or
removes them. Every input is held low by the group's tie cell, the flops'
reset included, and every output is left open. Before the tree is built,
each spare flop is moved to the gated clock of the nearest register whose
clock is gated (listed in the tree stage's report, ``9_cts.rpt.spares``),
and it hangs on that clock's tree like any register. A gated clock runs in
a few cycles in a thousand on the workload, where the core clock cost the
66 flops about 0.78 mW in release 1.1. A change that uses a spare flop
joins its clock pin to the clock that it needs, in the same metal change.
The spare flops are not on the scan chains. A flop on a
chain shifts with it, so wiring it into new logic would change the chains
and the test patterns in the same metal change. Where
each group lies is given in the integration notes, and ``make spare-cells``
requires every group complete and fixed on the latest layout.

11. Sizes and margins
=====================

11.1 Flops
----------

The flops of each unit at 64 queues are estimated below from the state that
the unit holds.

==========================  =========================================================  =====
Unit                        Main state                                                 Flops
==========================  =========================================================  =====
Queue manager               64 queues x 45, catching registers 4 x 57, four free       3,280
                            rows, counter, list head, reservations, write staging
Selector                    Mask 64, P0 16 x 41, P1 4 x 41, winner 41, V 24, scrubber  960
Ingress and terminal map    Input register 43, six stages of about 45, ACM buffer      440
                            4 x 14, read-modify-write and clear
Frame builder               Open frames 16 x 54, closed entries 32 x 46, block links   2,950
                            64 x 6, close order 32 x 5, pick in flight
Frame output                Skid 5 x 48, output register 49, streamer state            320
Registers                   Configuration 16 x (11 + 12 + 16) + 64 x 8 = 1,136,        1,680
                            status 12 x 32 + 16 + 8 + 11 = 419, handshake and
                            measurement
Core total                                                                             9,630
Ring node                   Frame and delay registers, held buses, synchronizers       130
==========================  =========================================================  =====

11.2 Cells
----------

The planned size of each unit at 64 queues, before buffers, is listed below.
Cell counts here exclude tap, fill and decap cells.

=============================================  ======
Unit                                           Cells
=============================================  ======
Queue state and refill                         7,000
Selector tree and scrubber                     7,500
Store control, catching registers, free list   2,500
Ingress, terminal map control, multipliers     4,500
Registers and status counters                  4,500
Frame builder and output                       5,000
Ring node and synchronizers                    1,000
Total before buffers                           32,000
=============================================  ======

Placement and the clock tree are expected to add about 6,000 buffers, for
about 38,000 placed cells. Cells are counted at the first synthesis, and
``CLASSES`` is then set within its range to come nearest 38,000.

11.3 Outline
------------

The core area is the area of the macros and their halos plus the
standard-cell area at the first placement divided by 0.46, at an aspect
ratio of about 3:2. The macro areas are listed below.

=========================  ==================  ==========  ==============  =====  ==============
Macro                      Size (um)           Area (mm2)  With halo       Count  Total with
                                                           (mm2)                  halo (mm2)
=========================  ==================  ==========  ==============  =====  ==============
32x256                     479.78 x 397.5      0.191       0.227           9      2.047
8x1024                     455.3 x 446.46      0.203       0.241           1      0.241
Total                                          1.920                       10     2.288
=========================  ==================  ==========  ==============  =====  ==============

The macro stack sets the smallest core. Its width is four macros with two
end channels and three gaps, 4 x 479.78 + 2 x 50 + 3 x 70 = 2,229 um. Its
height is two macro rows, two edge channels and a band that holds the
terminal map with its channels, 2 x 397.5 + 2 x 50 + 446.46 + 2 x 55 =
1,451 um. That is 3.24 mm2 at an aspect ratio of 1.54.

At exactly 3:2 the width binds, and the core must be at least 2,229 x
1,486 um (3.31 mm2). The 46% rule reaches that with 0.46 x (3.31 - 2.29) =
0.47 mm2 of standard cells. Allowing the aspect ratio up to 1.54, the stack
itself (3.24 mm2) needs 0.44 mm2. The standard-cell area is estimated at
0.42 to 0.53 mm2, from about 9,800 scan flops of 26 to 31 um2 and 28,000
other cells of 6 to 8 um2. The first synthesis decides. If the cells come
out under 0.44 mm2, the arrangement changes and the utilization stays.

11.4 Port budgets
-----------------

The port delays of the specification and the time they leave inside the
block are listed below. An input leaves (12.4 - delay - 0.45) / 1.05 for the
run to its register, and an output leaves (12.4 - delay) / 1.05 for the
clock to output and the run to its pin.

===============  ======  ==============  ===============  ==================
Interface        Edge    Input (ns)      Output (ns)      Left inside (ns)
===============  ======  ==============  ===============  ==================
Traffic manager  West    5.8             5.1              5.9 in, 7.0 out
ACM update       West    5.1                              6.5 in
Framer           East    4.5             3.8              7.1 in, 8.2 out
Register ring    North   50% of 100 ns   50% of 100 ns    46.8 in, 47.2 out
===============  ======  ==============  ===============  ==================

The framer takes 4.5 + 3.8 = 8.3 ns, 65% of the period. Its ready comes from
logic and has 7.1 ns left to reach the 50 enables of the skid register. No
other logic sees it before it is registered. The burst that
the ACM buffer absorbs is given in doc/interface.rst, section 4.1.

11.5 Hold margins
-----------------

Hold is repaired three times, on top of the 50 ps of hold uncertainty in the
constraints. The tree stage and the global route stage repair on estimated
wires, and the stage after detailed routing repairs on the extracted layout,
timed as sign-off times it. Each stage's margin is the sum of the parts
listed below at ff_n40C_1v95. The estimates' misses were measured on the
layout of release 1.0 (``make hold-estimate``), as the estimate's hold slack
less the routed slack at each endpoint within 0.2 ns of failing.

==========================================  ==========  ============  ============
Part                                        Tree stage  Global route  After route
==========================================  ==========  ============  ============
SRAMs' early check factor (section 7.4)     19 ps       19 ps         19 ps
Timing views against flat timing            10 ps       10 ps         10 ps
Chip's clock tree                           0           0             0
Estimate against the routed layout (p99)    64 ps       39 ps         0
Sum, rounded up                             95 ps       70 ps         30 ps
==========================================  ==========  ============  ============

The repair after routing runs in the router's timer, which reads the SRAMs'
early check factor of 1.10 as a hold time of -0.050 ns, 19 ps above the
-0.031 ns of the fast corner's ratio of 0.553 (section 7.4). The 19 ps
bring a repaired macro input to that ratio, and they stand because the
repair is timed by that reading. Sign-off asks -0.062 ns, 31 ps under
-0.031 ns, so its hold check does not show the 19 ps kept, and the path
report does. The hand-off views may differ from flat timing by up to 10 ps
at a port. The chip's tree is common to both ends of every path inside the
block and adds nothing to them. Its effect at the ports falls within the
port budgets. The estimate's miss is taken at its 99th percentile, so that
about one endpoint in a hundred is left to the repair after routing. Release
1.0 repaired to 150 ps at every stage.

11.6 Throughput and latency
---------------------------

The rates and latencies of the plan are listed below against the targets.

===============================  ===============================  ================
Figure                           Plan                             Target
===============================  ===============================  ================
Pick rate                        78.125 MHz / 5 = 15.625 M/s      At least 15.6 M/s
Pick interval                    5 cycles                         At most 5
Enqueue latency                  7 cycles                         At most 9
Input rate                       One descriptor in 2 cycles
Load at 4 Gb/s                   12.5 M/s of 40-byte packets
===============================  ===============================  ================

The pick rate has 25% margin over 40-byte packets at the full carrier rate.
The sustained workload measures the three targets in three phases (backlog
on all MODCODs, backlog on one MODCOD, and every latency bound at zero) and
reports the worst of each. The two latencies are internal events, so
``MAX_PICK`` and ``MAX_ENQUEUE`` measure them in hardware, and the testbench
also checks them at the framer port in the phase with zero bounds.

11.7 Power
----------

The block's standard cells are held to 24.8 mW on the workload at
tt_025C_1v80, with the ``clk`` tree at or below release 1.0's 9.28 mW, and
the power is read from the sign-off power check. Most of it is clock: every
register takes about 3.7 uW at tt_025C_1v80 when its clock runs at every
edge, and about 0.04 uW behind a gate that opens a few times in a thousand
cycles. In release 1.1 the 2,591 registers with a free clock took 9.65 mW
and the 6,455 gated ones 0.27 mW (run signoff-1.1).

Registers are gated where their data change in few cycles and the cycles
that load them are known. The groups gated in release 1.2 are listed below,
with the share of cycles in which their data changed on the workload in
release 1.1 and their power there.

=====================================  =====  ===========  ======  ======================
Registers                              Bits   Data change  Power   Gate enable
                                              (of cycles)  (mW)
=====================================  =====  ===========  ======  ======================
Held tree levels of the selector       561    0.05-0.7%    1.75    P0 (low level), P1
                                                                   (level 2)
Frame builder chain links              384    under 0.1%   1.48    A link write, and the
                                                                   word's select behind it
Catching registers of the store        228    1.8-2.7%     0.80    A read of the bank in
                                                                   the cycle before
Winner, pick interval, candidates      92     0.01-3.8%    0.37    P2, and P0 for the
                                                                   candidates
Picked packet and spare row            57     1.8-3.8%     0.23    P4
Held link                              40     0.7-1.4%     0.16    A link write in P2 or P3
Frame list write                       28     1.8-4.4%     0.11    An append
=====================================  =====  ===========  ======  ======================

Each gate is a ``clock_gate`` with ``scan_en`` as its test enable, so every
register still shifts. The enable registers that became gated ones lost
their enable multiplexer, and are 10 um2 smaller each as plain scan flops.
The registers whose clock still runs at every edge are those whose data
change in most cycles (the ingress pipeline, the counters) and those of the
crossings and the control state. The catching registers of the SRAMs stand
at the SRAM pins (section 10.2), and the spare flops hang on gated clocks
(section 10.6). The design rules (1.0 ns transition, 20% repair margins) and
the margins of section 11.5 are unchanged.

12. Status
==========

The RTL, the testbench and the flow from synthesis to a routed GDS exist.
The figures above are planned ones unless a run is named, and the measured
figures are in runs/ and in the README.

The closing layout of release 1.0 passed sign-off in run signoff-closing and
again with the release bars in run release-1.0, with +0.382 ns of setup at
ss_100C_1v60 and +0.170 ns of hold at ff_n40C_1v95 (runs/signoff_closing.rst).

The layout of release 1.1, with the port cells, spare cells and hold margins
of sections 10.2, 10.6 and 11.5, passed sign-off in run signoff-1.1 and with
the release bars in run release-1.1. Sign-off found +0.365 ns of setup at
ss_100C_1v60 and +0.068 ns of hold at ff_n40C_1v95, the least of both
modes, with the macro pins at 0.239 ns at worst. The pick steps P1 to P4 had
+1.668, +1.364, +3.077 and +4.074 ns at ss_100C_1v60 in the flow's path
report of that layout. The worst path into the registers of P0 is now the
scan input of a head tag flop (+0.709 ns), whose port buffer stands at the
pin (runs/signoff_1_1.rst).

The layout of release 1.2, with the clock gates of section 11.7, the SRAM
catching registers at the SRAM pins (section 10.2) and the spare flops on
gated clocks (section 10.6), passed sign-off in run signoff-1.2. Sign-off
found +0.370 ns of setup at ss_100C_1v60 and +0.056 ns of hold at
ff_n40C_1v95, and the standard cells took 17.82 mW on the workload at
tt_025C_1v80, against 29.19 mW in release 1.1 (runs/signoff_1_2.rst).

The RTL was frozen at commit 478bba6 for releases 1.0 and 1.1. For release
1.2 it changed where the power table of run signoff-1.1 gave the reason
(registers clocked at every edge whose data change in few cycles, section
11.7), in commits 09defae, cc615b4 and 8ad3ee1, and it is frozen again at
commit 8ad3ee1. The bench, coverage, mutants, the equivalence and the
sign-off RTL check ran again on it (run signoff-1.2), and the changes are
listed in the design review (finding U5). The release check added to
``reset_sync`` (section 9.4) is read by the simulator alone. The outline
stays the one derived below from the frozen RTL of release 1.0, whose placed
area is kept in the settings, and the smaller netlist of release 1.2 starts
at 45.35% in it. At the first placement of
the frozen RTL the standard cells covered 411,756 um2 (354,666 um2
synthesized and 57,090 um2 added by the scan flops), and the 46% rule gave a
core of 2,238.4 x 1,493.3 um (3.342 mm2, 1.50:1) around 2,443,694 um2 of
macros and halos (run place-final). A later change of the RTL needs a reason from a report, a
review or a failing test, and is recorded in runs/. Release 1.5 changes the
RTL only by the patch of the ingress hold, built as a copy, and both layouts
only in metal (section 14).

13. Derivative valance_sched_q64
================================

13.1 Build
----------

The derivative ``valance_sched_q64`` carries the function of the
specification at its planned queue count: 16 MODCODs by 4 service classes,
64 head tags of 24 bits in flops and a 64-way tag minimum in the same 5-cycle
pick loop. It is built from the same RTL, constraints and flow as
``valance_sched``, which stays the product release. Each block has the
settings listed below, and everything else is shared.

==========================  =======================  ===============================
Setting                     ``valance_sched``        ``valance_sched_q64``
==========================  =======================  ===============================
Design file                 design.json              design_q64.json
Top file                    rtl/valance_sched.sv     rtl/valance_sched_q64.sv
                                                     (generated)
``CLASSES``                 3                        4
Sign-off configuration      signoff/valance_sched    signoff/valance_sched_q64
                            .toml                    .toml
Build folder                build/                   build_q64/
Hand-off folder             handoff/                 handoff_q64/
Outline's placed area       411,856.3 um2            459,568.3 um2
Make                        ``make TARGET``          ``make BLOCK=valance_sched_q64
                                                     TARGET``
==========================  =======================  ===============================

The derivative's top file is generated from the 48-queue top by
``make rtl-q64``, which changes only the module's name and the default of
``CLASSES``, and CI checks that it is up to date. Every unit below the top is
the same file in both blocks, so the instance paths inside them are the same
and one set of constraints serves both. The design file gives the testbench
the top's name and ``CLASSES`` as defines (``VALANCE_SCHED_TOP`` and
``VALANCE_SCHED_CLASSES``). The sign-off mutant check finds the top by its
module name in the text, so each top file names its module literally. The
netlists, LEF, GDS and Liberty of the derivative name the cell
``valance_sched_q64``, so the two blocks can stand in one library.

13.2 Size
---------

The cells of each unit at the first synthesis are listed below for both
blocks, from a synthesis that keeps every module (``make unit-cells``, runs
units-48 and units-q64). The flow's own synthesis flattens the design and
gives 32,126 and 36,778 standard cells.

=====================================  ==================  ======================
Unit                                   ``valance_sched``   ``valance_sched_q64``
=====================================  ==================  ======================
Queue manager (queue state, refill,    8,079               10,193
store control, catching registers)
Selector (tree, scrubber, virtual      7,750               9,797
time)
Frame builder                          8,767               8,744
Registers and status counters          4,391               4,605
Ingress                                1,721               1,774
Frame output                           808                 830
Ring node                              360                 365
Terminal map control                   326                 330
Top and synchronizers                  86                  57
Total                                  32,288              36,695
=====================================  ==================  ======================

The fourth class adds 4,407 cells, nearly all in the queue manager (16 more
head tags with their state) and the selector. Both trees have 64 leaves, and
the 48-queue tree leaves 16 of them empty, so the fourth class fills those
leaves and the compares above them without adding a level. At the first placement the cells that placement added (design
repair, port and scan-port buffers, setup repair) are listed below by the
unit of the named cell that each one feeds. Tap cells and the 429 spare
cells are left out.

=====================================  ==================  ======================
Unit                                   ``valance_sched``   ``valance_sched_q64``
=====================================  ==================  ======================
Queue manager                          2,652               3,494
Frame builder                          1,349               880
Selector                               915                 939
Ingress                                764                 851
Registers and status counters          712                 788
Frame output                           493                 486
Terminal map control                   144                 192
Ring node                              84                  80
Top                                    6                   7
Total added                            7,119               7,717
Standard cells placed                  38,719              44,293
=====================================  ==================  ======================

With the spare cells the derivative places 44,722 cells, 18% over the
specification's 38,000 and 14% over the 48-queue block's 39,148. The
specification's figure was planned for 64 queues with a unit table of
32,000 cells before buffers (section 11.2), and the derivative's synthesis
has 36,695. The difference is in the queue manager and the selector, planned
at 17,000 cells and synthesized at 19,990: every head tag is a 24-bit
register with its own compare, refill and scrub logic, and every register is
a scan flop whose swap and clock gate come on top. The limits allow 92,000
cells, twice the estimate of 46,000.

13.3 Outline and arrangement
----------------------------

The outline follows the rule of section 11.3 from the derivative's own first
placement. The standard cells took 459,568 um2 with scan flops (395,934 um2
synthesized and 63,635 um2 added by the scan flops), and with 2,443,694 um2 of
macros and halos the 46% rule at 3:2 gives the outline below (run place-q64).

==================  ======================  ======================
Figure              ``valance_sched``       ``valance_sched_q64``
==================  ======================  ======================
Core (um)           2,238.36 x 1,493.28     2,272.86 x 1,515.04
Die (um)            2,258.60 x 1,515.04     2,293.10 x 1,536.80
Die area (um2)      3,421,870               3,524,036
Aspect ratio        1.50                    1.50
Band height (um)    about 558               about 580
==================  ======================  ======================

The arrangement of section 10.1 holds: the descriptor banks in two rows of
four against the core edges, the terminal map at the west end of the band
and the frame list at the east end, and the ports on the same edges. The 46%
rule widens the band by 21.8 um while the queue state and selector grow by a
quarter.

The 1,536 head-tag bits meet the selector in the west half of the band. In
the derivative's final layout the middle 80% of the head-tag flops lie
between x = 587 and 1,027 um, and the level-2 and level-4 held registers of
the tree lie over the same span (575 to 1,139 um), while the winner and the
pick registers stand at the die centre (mean x = 1,224 um). The head tags
take their writes from the ingress at the west end on an enqueue and from the
catching registers of all four banks on a refill, and their bits go only to
the first tree level beside them, so placement pulls them west, towards the
ingress. The winner addresses port 1 of all eight descriptor macros (P2),
which is why the banks stand in two rows of four with their port-1 edges on
the band, equidistant from the centre, and why the catching registers stand
at those edges. The 48-queue layout has its head tags over the same span
(607 to 937 um).

The arrangement was judged at global route, as the plan's review asked. Two
outlines of the same area were placed and routed globally side by side: the
rule's outline at 3:2, and one at the width of the macro stack (2,229.16 x
1,544.96 um, 1.44:1), which moves the macro rows 30 um further apart. The
results are listed below.

=========================  ========================  =====================  ======================
Figure at global route     ``valance_sched``         3:2 (run groute-q64)   1.44:1 (run
                           (run rebuild-1.2-held)                           groute-q64-narrow)
=========================  ========================  =====================  ======================
Overflow                   0                         0                      2 tracks on 2 edges
Tightest area              115%                      118%                   118%
Die above 100%             1.5%                      3.4%                   4.1%
Setup slack, flow (ns)     +0.222                    +0.042                 failed at overflow
=========================  ========================  =====================  ======================

The narrower outline narrows the central gap from 114 to 70 um, and its
overflow and tightest areas lie in the east half of the band (x = 1,380 to
1,449 um), where the frame builder meets the centre. The rule's outline
routed without overflow, with its tightest area among the head tags
(x = 593 to 621 um), so it stands, and the channels between the macro rows
and the die edge keep only taps and spare cells.

13.4 Timing before routing
--------------------------

Placed timing at ss_100C_1v60, with the scan flops, clock gates, OCV
derates and clock uncertainty in and ideal clocks, is listed below for each
step of the pick loop (``make path-report`` on 8_detail_place, runs place-q64
and rebuild-1.2-held). The limit before routing is -0.64 ns, 5% of the period.

===========================  ================  ====================  ================  ====================
Step                         Placed, 48        Placed, 64            Routed, 48        Routed, 64
                             queues (ns)       queues (ns)           queues (ns)       queues (ns)
===========================  ================  ====================  ================  ====================
P0 head tags to level 2      +0.669            -0.048                +1.203            +0.900
P1 level 2 to level 4        +1.183            +0.317                +1.483            +1.062
P2 level 4 to winner, store  +0.070            -0.018                +0.900            +0.330
P3 store read to catching    +4.713            +4.245                +4.477            +4.216
P4 catching to selection     +4.103            +3.712                +3.939            +3.813
Worst of all registers       -0.051            -0.256                +0.589            +0.330
===========================  ================  ====================  ================  ====================

The derivative's placed timing is -0.256 ns at worst, within the limit, so no
path needed a change of the RTL. The 64-way minimum has the depth of the
48-way one, and P0 and P1 lose 0.72 and 0.87 ns at placement to longer runs:
the middle 80% of the head tags spread over 440 um of the band instead of
330 um, and the filled leaves put compares where the 48-queue tree passes
one input through. Repair after the clock tree recovers most of it. The routed figures are the flow's path report on the final
stage of runs rebuild-1.2-held and layout-q64.

13.5 Scan order and clock gates
-------------------------------

Two flow settings of the derivative differ from those of the 48-queue
block, which keeps its release 1.2 settings. Both are chosen by block in
the flow settings.

=====================  ==========================================  ==========================================
Setting                ``valance_sched``                           ``valance_sched_q64``
=====================  ==========================================  ==========================================
Chain order            By location in serpentine bands             By location, with the flops behind each
                                                                   clock gate visited together
Clock gate places      Where placement leaves them                 At the centre of their registers when
                                                                   over 50 um from it, before the tree
=====================  ==========================================  ==========================================

Stitched by location, the derivative's chains changed clock gate at 5,622 of
10,079 shift hops, between branches of the tree that part near its root,
and the hold repairs padded 677 of them with 1,194 buffers. With the flops
of each gate kept together 395 such hops remain, and 78 hold buffers are
placed, 67 of them on input ports. The chains keep their equal stripes of
1,100 or 1,101 flops. The gates moved to their registers shorten the
branches behind them, which set the tree's latest paths, and the mean
insertion at ss_100C_1v60 falls from 4.509 to 3.963 ns. Moving every gate
raised one global-route edge over capacity in the head-tag array, so gates
within 50 um stay put (runs/signoff_q64_closure.rst, sections 2 and 3).

14. Ingress hold, release 1.5
=============================

14.1 Function
-------------

Release 1.5 adds the register ``INGRESS`` at 0x0601 to both blocks
(interface, section 7.3). While its bit ``HOLD`` is 1 no descriptor is
accepted, from the second edge after the write that sets it, and a core
reset sets it, so that the block can be drained before a reset or a rewrite
of the terminal map and brought up again without a drop. Its bit ``EMPTY``
is 1 when no row or block is in use, no descriptor or pick is between two
counts and the output holds no beat. Everything else runs on under the hold.

The change is made in metal alone on the released layouts,
``valance_sched`` at release 1.2 and ``valance_sched_q64`` at release 1.3,
with the 33 spare groups of section 10.6. The RTL, bench, constraints and
flow of both blocks stay frozen. The RTL change is eco/hold/rtl.patch, which
is applied to a copy in the build folder, and the faults that shaped it are
findings E1 to E5 of the design review.

14.2 Logic
----------

The patched logic is listed below as the RTL patch gives it. The registers
hold the flop, the decode and the read, and the ingress, the frame builder
and the output each give one term of ``EMPTY``.

================  =============  ============================================================
Signal            Unit           Logic
================  =============  ============================================================
``is_ingress``    Registers      Address of the access is 0x0601
``ingress_open``  Registers      Flop on ``clk`` with asynchronous reset to 0 by the core
                                 reset. D is ``!access_data[0]`` in a write of ``INGRESS``
                                 (``write_strobe`` and ``is_ingress``), else ``ingress_open``
``ingress_hold``  Registers      ``!ingress_open & !test_mode``
``tm_ready``      Ingress        The released D, AND ``!ingress_hold``
``ingress_idle``  Ingress        ``!s0_valid``
``frames_empty``  Frame builder  ``free_blocks[6] & !pick_valid``
``output_empty``  Frame output   ``!memory_valid & !catch_valid & !fr_valid`` and
                                 ``skid_count`` 0
``drain_empty``   Registers      ``free_rows[10] & ingress_idle & frames_empty &
                                 output_empty``
Response          Registers      In the decode cycle of an ``INGRESS`` access: status done, and
                                 {``drain_empty``, ``ingress_hold``} in a read or bits [1:0]
                                 of the data in a write, with 0 in bits [31:2]
================  =============  ============================================================

The flop holds the inverse of ``HOLD``, so that the spare flop's reset to 0
sets ``HOLD``. It takes every edge of ``clk``, unlike the gated clock that a
spare flop hangs on. It is on no chain, and its next value is decoded from
scan flops of the register access, so a shift can load it. ``test_mode``
keeps its value out of the scan flops of ``tm_ready`` and the read data
during shift. Capture runs in mode ``func`` with ``test_mode`` low, where the
value reaches both, so in capture the flop must be treated as unknown
(integration notes, section 15.4).

The released decode is left as it is. ``INGRESS`` is not decoded for it, so
the old terms of the response give status not decoded and read data 0 at
0x0601, and the change forces the status to done and gives bits [1:0] their
value. Decoding ``INGRESS`` in the released decode instead would put the
INGRESS compare into the path of every read data bit, which has 2.2 to 3.4
ns of setup slack at ss_100C_1v60 in release 1.2, and the compare from spare
cells 80 to 400 um from the registers took more than that in the first
mappings (runs eco-hold-48 and eco-hold-q64, section 3). The price is that a write of ``INGRESS`` is answered with bits
[1:0] of its data alone (interface, section 7.3).

The hold term belongs to the D input of ``u_ingress.tm_ready``, whose path
from ``tm_valid`` is the traffic manager's worst input path (1.686 ns of
setup slack at ss_100C_1v60 in release 1.1, integration notes section 4.2).
The change therefore puts it at the input of that logic which
``clear_busy`` drives: a 1 there forces ``tm_ready`` low, and ``tm_valid``
does not reach it.

14.3 Spare-cell mapping
-----------------------

flow/eco_hold_map.py maps the patched logic onto the spares of each block,
taking each role's gates from the group nearest the nets that they join. The
roles and their gates are listed below.

=================  =====================================================================
Role               Gates
=================  =====================================================================
Select             The ``INGRESS`` compare and the decode cycle as a tree of nand2,
                   nor2 and inv, from the released decode nets of the fewest, shallowest
                   address cubes clear of met4 (five at 48 queues, three at 64) and the
                   released decode-cycle net, in the group nearest the registers
Read data          Per bit an a21o, or a mux2 with the group's tie high, behind the old
                   term at the flop, with the select and the bit's value as its other
                   terms; the value is a mux2 of HOLD or EMPTY and the written bit
Status             A nor2 that forces the not-decoded bit low under the select
``HOLD`` flop      A dfrtp, a mux2 on the select and a mux2 on the write direction
``tm_ready``       A nand2 in place of the input that ``clear_busy`` drives, which forces
                   ``tm_ready`` low and which ``tm_valid`` does not reach
EMPTY              The output stages joined beside them (nor2, nand2, a21o), fr_valid
                   beside its flop (a21o), and the free counts, ``s0_valid`` and
                   ``pick_valid`` in one group (nor2, nand2, inv)
Repeaters          A chain of spare buffers on each net over its driver's budget of
                   estimated wire, the first beside the driver
=================  =====================================================================

The groups used at 48 queues (run eco-hold-48) are listed below, with the
cells used and left, generated by scripts/spare_usage.py.

=====  ==========  ================================================  ================================================
Group  Place (um)  Used                                              Left
=====  ==========  ================================================  ================================================
08     1829, 1012  1 buf                                             1 a21o 1 buf 2 dfrtp 2 inv 1 mux2 2 nand2 2 nor2
10     2083, 530   1 a21o 2 buf 1 nand2 2 nor2                       2 dfrtp 2 inv 1 mux2 1 nand2
13     749, 1012   2 buf 2 inv 1 mux2 2 nand2 2 nor2                 1 a21o 2 dfrtp
15     2230, 1009  1 a21o 1 buf                                      1 buf 2 dfrtp 2 inv 1 mux2 2 nand2 2 nor2
17     1429, 1012  2 buf 1 mux2                                      1 a21o 2 dfrtp 2 inv 2 nand2 2 nor2
20     883, 530    1 buf                                             1 a21o 1 buf 2 dfrtp 2 inv 1 mux2 2 nand2 2 nor2
24     1029, 1012  1 a21o 2 buf 1 dfrtp 2 inv 1 mux2 1 nand2 2 nor2  1 dfrtp 1 nand2
25     1283, 530   2 buf                                             1 a21o 2 dfrtp 2 inv 1 mux2 2 nand2 2 nor2
26     803, 770    1 buf                                             1 a21o 1 buf 2 dfrtp 2 inv 1 mux2 2 nand2 2 nor2
28     1403, 770   1 buf 1 mux2                                      1 a21o 1 buf 2 dfrtp 2 inv 2 nand2 2 nor2
31     1243, 930   1 a21o 2 buf 2 inv 1 mux2 2 nand2 2 nor2          2 dfrtp
=====  ==========  ================================================  ================================================

47 cells in 11 of 33 groups; the other groups are whole.

The groups used at 64 queues (run eco-hold-q64) are listed below in the same
way. Groups 26 and 17 and cell ``spare_14_inv_0`` of that layout are left out
of the mapping, because the router could not reach their pins
(eco/hold/unreachable_valance_sched_q64.txt).

=====  ==========  =========================================  ================================================
Group  Place (um)  Used                                       Left
=====  ==========  =========================================  ================================================
02     2123, 1012  1 a21o 2 buf                               2 dfrtp 2 inv 1 mux2 2 nand2 2 nor2
06     563, 1012   2 buf 1 dfrtp 2 inv 1 mux2 1 nand2 1 nor2  1 a21o 1 dfrtp 1 nand2 1 nor2
08     1603, 1012  2 buf                                      1 a21o 2 dfrtp 2 inv 1 mux2 2 nand2 2 nor2
10     2243, 530   1 a21o 1 buf 1 nand2 2 nor2                1 buf 2 dfrtp 2 inv 1 mux2 1 nand2
13     1138, 1132  2 buf 1 inv 1 mux2 2 nand2 2 nor2          1 a21o 2 dfrtp 1 inv
19     1403, 811   2 buf 1 mux2                               1 a21o 2 dfrtp 2 inv 2 nand2 2 nor2
21     603, 770    1 buf                                      1 a21o 1 buf 2 dfrtp 2 inv 1 mux2 2 nand2 2 nor2
22     1883, 1012  1 buf                                      1 a21o 1 buf 2 dfrtp 2 inv 1 mux2 2 nand2 2 nor2
24     1323, 1012  2 buf 2 inv 1 mux2 1 nor2                  1 a21o 2 dfrtp 2 nand2 1 nor2
25     1203, 571   1 buf                                      1 a21o 1 buf 2 dfrtp 2 inv 1 mux2 2 nand2 2 nor2
29     1563, 612   1 buf                                      1 a21o 1 buf 2 dfrtp 2 inv 1 mux2 2 nand2 2 nor2
30     763, 1012   2 buf                                      1 a21o 2 dfrtp 2 inv 1 mux2 2 nand2 2 nor2
32     1123, 930   1 a21o 2 buf 2 inv 1 mux2 2 nand2 2 nor2   2 dfrtp
=====  ==========  =========================================  ================================================

51 cells in 13 of 33 groups; the other groups are whole.

14.4 Flow
---------

Each block's change is made in the steps below.

1. The released routed database is rebuilt from its release, release 1.2 of
   ``valance_sched`` and release 1.3 of ``valance_sched_q64``, and first
   shown to give that release's hand-off manifest exactly. The change starts
   from this database alone.
2. A scripted stage finds the nets and cells it needs in the database by
   query, registers by name and decodes by function, and maps the patched
   logic onto spare cells alone, taking the nearest groups first.
3. The spare flop's clock pin leaves its gated clock for the leaf of the
   ungated ``clk`` tree nearest it, and its reset pin joins the net of the
   core reset's tree nearest it, in the reset's polarity. Each net over its
   driver's budget of estimated wire drives its far loads through a chain
   of spare buffers, the first beside the driver. Every
   spare input that the change leaves unused stays on its group's tie net.
4. No cell is added, moved or removed, and the filler cells stay as they
   are.
5. Only the changed nets are routed, in a session in which every other net
   is held as special wiring, patches included, and the new wires are spliced into the
   released database. An ordinary change route would reroute neighbouring
   nets and the clock trunks on met5 whatever their wire type.
6. Antennas are mended by jumpers below met4, because a diode is a cell.
7. Each block is signed off with its own configuration, listed below.

==============  ========================================  ==============================================
Setting         ``valance_sched``                         ``valance_sched_q64``
==============  ========================================  ==============================================
Configuration   signoff/valance_sched_hold.toml           signoff/valance_sched_q64_hold.toml
Name            valance_sched-hold                        valance_sched_q64-hold
Limits          signoff/valance_sched.limits.toml,        signoff/valance_sched_q64.limits.toml,
                unchanged                                 unchanged
Design file     design_hold.json                          design_q64_hold.json
Synthesis       build/hold/flow/synth/valance_sched.v     build_q64/hold/flow/synth/valance_sched_q64.v
Frozen start    build/flow/12_final.def, release 1.2      build_q64/flow/12_final.def, release 1.3
Rebuilt views   handoff/ against build/hold/flow/handoff  handoff_q64/ against
                                                          build_q64/hold/flow/handoff
==============  ========================================  ==============================================

Each configuration includes the block's locked limits unchanged and names
the patched copy's design file. Its ``files.synth`` is the patched RTL
synthesised again, so the equivalence check compares the change's netlist
with the patched RTL, ``test_mode`` term included. Its frozen table starts from the released
routed database and keeps the base layers, the placement, the pins, the
outline and the ports, with met4, via4 and met5 frozen. The router routes a
changed net anew in whole, below met4, so a changed net that had wiring on
met4 loses it, and such nets are the exceptions of that check, each with its
reason: at 48 queues bit 10 of the free-row count and the data net of read
data bit 1, at 64 queues none (run eco-hold-48, section 4). The two clock
nets whose sinks change, the gated clock that the spare flop leaves and the
leaf of the ``clk`` tree that it joins, had no wiring on met4 at either size
and need no exception. Its rebuilt entries compare the change's hand-off
views with those committed.

