=====================================
Valance-SCHED ports and registers
=====================================

1. Design
=========

Valance-SCHED takes packet descriptors from the traffic manager, stamps each
with a weighted-fair-queuing finish tag, keeps them in 16 x ``CLASSES`` linked
queues, picks the smallest eligible head tag once every 5 cycles, packs the
picked packets into one open DVB-S2X short frame per MODCOD and streams closed
frames to the framer. This document gives what is seen at the ports and in
the registers, with the outcome wherever requests meet on one address or
resource. The internal structure is given in the block plan.

This document describes release 1.5 of both blocks, ``valance_sched`` with
48 queues and ``valance_sched_q64`` with 64. Release 1.5 adds the register
``INGRESS``, which holds the traffic manager port and shows when the block
has drained (section 7.3). Everything else is as in release 1.4.

Time at the core ports is counted in ``clk`` cycles. A transfer on a
valid/ready port completes at a rising edge at which both are high. The
*cycle count* is a free-running 16-bit counter that is 0 in the first cycle in
which the synchronized core reset is released and then wraps. It is the time
base of the pick times in frame headers. Cycle a is the cycle whose cycle
count is a. It begins at rising edge a, and a transfer in cycle a completes
at edge a + 1, which ends it.

2. Ports
========

The ports are listed below. Every input and output is registered within a
short run of its pin.

==================  ===  =====  ============  =====  =================================================
Port                Dir  Width  Clock         Edge   Use
==================  ===  =====  ============  =====  =================================================
``clk``             in   1                    north  Core clock, 12.8 ns
``rst_n``           in   1      async         north  Core reset, active low
``tm_valid``        in   1      ``clk``       west   Descriptor valid
``tm_desc``         in   64     ``clk``       west   Descriptor (section 3)
``tm_ready``        out  1      ``clk``       west   Descriptor ready, from a flip-flop
``acm_valid``       in   1      ``clk``       west   ACM update valid
``acm_update``      in   16     ``clk``       west   ACM update (section 4)
``fr_valid``        out  1      ``clk``       east   Frame beat valid
``fr_data``         out  48     ``clk``       east   Header or handle beat (section 5)
``fr_ready``        in   1      ``clk``       east   Framer ready
``ring_clk``        in   1                    north  Ring clock, 100 ns, asynchronous to ``clk``
``ring_rst_n``      in   1      async         north  Ring reset, active low
``ring_in_valid``   in   1      ``ring_clk``  north  Ring byte valid
``ring_in_data``    in   8      ``ring_clk``  north  Ring byte
``ring_out_valid``  out  1      ``ring_clk``  north  Ring byte valid
``ring_out_data``   out  8      ``ring_clk``  north  Ring byte
``test_mode``       in   1      static        south  Bypass of reset synchronizers and hold, for scan
``scan_en``         in   1      static        south  Scan shift enable and clock-gate test enable
``scan_in``         in   10     both          south  Chains 0 to 8 on ``clk``, chain 9 on ``ring_clk``
``scan_out``        out  10     both          south  Chain outputs
==================  ===  =====  ============  =====  =================================================

In functional operation ``test_mode`` and ``scan_en`` are low. Chains 0 to 8
hold the core flip-flops and chain 9 the ring node's. The chains are stitched
after placement, so the RTL ties ``scan_out`` low.

3. Traffic manager port
=======================

3.1 Descriptor
--------------

The descriptor fields are listed below.

===========  ========  =====================================================
Bits         Field     Meaning
===========  ========  =====================================================
[15:0]       handle    Buffer handle, returned to the framer unchanged
[31:16]      length    Packet length in bytes
[41:32]      terminal  Terminal number, 0 to 1023
[63:42]                Ignored
===========  ========  =====================================================

3.2 Handshake and rate
----------------------

``tm_ready`` comes from a flip-flop. A descriptor is accepted at a rising
edge at which ``tm_valid`` and ``tm_ready`` are both high. The traffic manager
may hold ``tm_valid`` high for any time, may change the descriptor while it
is not accepted and may lower ``tm_valid`` before the descriptor is
accepted. ``tm_ready`` is low in the cycle after each acceptance. While
``HOLD`` is 0 and the store has a free row, ``tm_ready`` is never low in two
cycles running, so the port accepts at least one descriptor every two cycles.

While ``HOLD`` (section 7.3) is 1, ``tm_ready`` is low and no descriptor is
accepted, and the rule of two cycles does not apply. A write of ``INGRESS``
takes effect at its edge W (section 6.3), and the port follows it as listed
below.

===========  ==============================================================
Write        At the traffic manager port
===========  ==============================================================
Sets HOLD    A descriptor can still be accepted at edge W+1, because
             ``tm_ready`` may be high in the cycle before it, and it is
             scheduled as usual. ``tm_ready`` is low from edge W+1, and
             W+2 is the first edge at which no descriptor can be accepted.
Clears HOLD  ``tm_ready`` can rise at edge W+1 by the rules above, and the
             first descriptor can be accepted at edge W+2.
===========  ==============================================================

A row of the descriptor store is reserved at acceptance and released if the
descriptor is dropped. ``tm_ready`` falls early enough that a descriptor that
can still arrive after it falls always finds a row, so no accepted descriptor
is ever lost for want of a row. With all 1,024 rows in queues or reserved,
``tm_ready`` stays low until a pick frees a row.

3.3 Checks and drops
--------------------

For a descriptor accepted in cycle a (section 3.5), the terminal map entry
of its terminal is read in cycle a + 1 and includes every port-0 write made
in that cycle or earlier. The checks and the cost use ``PAYLOAD``,
``SYMBOLS`` and ``WEIGHT`` as they stand in cycle a + 3. The entry's MODCOD
and class select the queue
(queue = MODCOD x ``CLASSES`` + class). The descriptor is dropped and counted
for the first reason that applies, in the order below.

=====  ===========================================  =======================
Order  Reason                                       Counter
=====  ===========================================  =======================
1      Length is zero                               ``DROP_ZERO``
2      Length is above the MODCOD's payload         ``DROP_LENGTH``
3      Terminal is disabled                         ``DROP_DISABLED``
4      Class is ``CLASSES`` or more                 ``DROP_CLASS``
=====  ===========================================  =======================

A length of 2,048 or more is above every payload. A dropped descriptor leaves
no trace at the framer port.

3.4 Finish tag
--------------

Tags are 24 bits and wrap. Tag a is earlier than tag b when
(a - b) mod 2^24 is 2^23 or more. The cost of a packet is

    air time = (length x symbols per byte of its MODCOD) >> 6

    cost = min(air time x inverse weight of its queue, 2^20 - 1)

A packet that arrives at an empty queue gets the tag V + cost, where V is the
virtual time as it stands in cycle a + 7 for a descriptor accepted in cycle a
(section 3.5), which includes every pick whose pick time is a + 6 or
earlier. A packet behind another gets the tag of the packet ahead plus
its own cost. V is the tag of the last picked packet, and a pick sets it to
the later of V and the winner's tag. A head tag that lies behind V is raised
to V within ``CLASSES`` x 4 cycles (16 at 64 queues). The selector takes the
earliest head tag among the eligible queues, and equal tags go to the lower
queue number.

3.5 Enqueue latency
-------------------

A descriptor accepted in the cycle with cycle count a into an empty queue has
its head tag registered for the selector at the seventh rising edge after
acceptance (enqueue latency 7). It can be picked from the next cycle, and the
pick time of a pick is the cycle count two cycles after its selection starts,
so an isolated descriptor has pick time a + 7 + 3 = a + 10. The longest
enqueue latency since the counters were cleared is kept in ``MAX_ENQUEUE``.

4. ACM update port
==================

An update is taken at each rising edge at which ``acm_valid`` is high. It
holds the terminal in bits [9:0] and the new MODCOD in bits [13:10]. Bits
[15:14] are ignored. The update rewrites the MODCOD of the terminal map entry
and leaves its class and enable as they are, by a read-modify-write on port 0
of the terminal map.

The port has no ready. Updates wait in a four-entry buffer, and one whose
buffer entry is not free is dropped and counted in ``ACM_OVERFLOW``. The
burst that the buffer absorbs and the sustained rate are given in section
4.1. A descriptor that is looked up in the same cycle as the write of its
terminal sees the new entry. Two updates of one terminal are applied in order,
and the second sees the first's MODCOD.

While the core is in reset or clearing the terminal map, updates are ignored
and not counted.

4.1 ACM burst
-------------

The read-modify-write takes port 0 for one read and one write, two cycles
apart, and a new update starts every three cycles. Updates on consecutive
cycles are all taken up to the burst below, and the next is dropped.

=====================================================  ========
Figure                                                 Value
=====================================================  ========
Sustained rate                                         1 per 3 cycles
Longest burst on consecutive cycles with no overflow   6
=====================================================  ========

The rules below decide which update of any other pattern overflows. An
update taken at edge e enters the buffer at edge e + 1 if, in cycle e, an
entry is free or an update starts. An update starts, by reading port 0, in
cycle e + 1 at the earliest and in a cycle in which port 0 is idle and no
ring access waits. It writes two cycles after its start and frees its entry
at its start, so starts are at least three cycles apart.

5. Framer port
==============

5.1 Beats
---------

Each closed frame is sent as one header beat followed by its handle beats, two
handles to a beat, in the order in which the packets were picked. A frame of n
packets takes 1 + ceil(n / 2) beats. Frames are sent in the order in which
they were closed. The header beat is laid out below.

===========  =====================================================
Bits         Header beat field
===========  =====================================================
[47]         1, marks a header beat
[46:45]      Close reason
[44:41]      MODCOD
[40:31]      Packet count, 1 to 505
[30:20]      Data field length in bytes
[19:16]      0
[15:0]       Pick time of the frame's first packet
===========  =====================================================

A handle beat has bit 47 clear, bits [46:32] zero, the earlier handle in
bits [15:0] and the later one in bits [31:16]. The last beat of a frame with an
odd packet count has 0 in bits [31:16]. The data field length is the sum of the
packet lengths. The pick time is the cycle count at the pick of the frame's
first packet. The close reasons are listed below.

=====  ============  ===========================================================
Code   Reason        Cause
=====  ============  ===========================================================
0      Full          The data field length equals the MODCOD's payload
1      Padded        The next picked packet of the MODCOD did not fit
2      Latency       The first packet reached the MODCOD's latency bound
3      List full     The frame list had no free block while a queue waited
=====  ============  ===========================================================

5.2 Handshake
-------------

A beat transfers at a rising edge at which ``fr_valid`` and ``fr_ready`` are
both high. Once ``fr_valid`` is high it stays high, with ``fr_data`` unchanged,
until the beat transfers. ``fr_ready`` may stay low for any time. A header beat
(bit 47 set) always starts a new frame, and the framer must discard any frame
that it has not received whole when a header beat arrives. This is what keeps
the framer in step after a core reset (section 8.1).

5.3 Frame rules
---------------

Each MODCOD has one open frame, filled to that MODCOD's payload. The packet
of a pick with pick time T is appended in cycle T + 3, if it fits. Otherwise
the open frame closes padded and the packet opens the next frame. A frame
whose data field length reaches the payload closes full.

The age of an open frame is the cycle count minus the pick time of its first
packet. It is compared with the MODCOD's latency bound in every cycle from
the one after the append of the first packet (age 4). A frame is late once a
comparison finds the age at or above the bound, and this is remembered, so a
frame that waits longer than 2^16 cycles still counts as late. A late frame
closes for latency at the next pick of its MODCOD, before that packet is
appended, or else within 12 cycles of becoming late while it has a free
entry. With a bound of zero every frame holds exactly one packet. A closed
frame's header is valid on ``fr_data`` at most 7 cycles after its close when
no earlier frame waits or is being sent. A packet whose length is above its
MODCOD's payload when it is appended is dropped and counted in
``DROP_APPEND``.

The frame list holds 512 handles in 64 blocks of eight, and every frame starts
on a block. A closed frame returns each of its blocks to the free list once
the output has read that block's handles from the frame list, which can be
before those beats transfer to the framer. When
no block is free, no pick is in flight, no closed frame waits or is being
sent and a queue is not empty, the open frame that holds the most blocks
closes with reason list full (the lowest MODCOD on a tie).

Each MODCOD has two closed-frame entries waiting for the output, and an entry
is free again once the output has taken the frame's header, which can be
before the header transfers to the framer. A MODCOD can be picked only while
it has a free entry and a block is free, with the pick in flight counted as
taking one of each, so a frame holds at most 505 packets. A close that finds
no free entry waits, and its MODCOD cannot be picked until it has closed. No
packet and no frame is ever lost or reordered within its MODCOD.

6. Register ring
================

6.1 Frames
----------

The register ring carries frames of exactly seven bytes on ``ring_in_data``,
with ``ring_in_valid`` high for seven consecutive ``ring_clk`` cycles and low
for at least one cycle between frames. A run of valid bytes of any other
length is discarded. The frame layout is listed below.

=====  =====================================================================
Byte   Content
=====  =====================================================================
0      [7:6] kind, [5:0] hop count (requests) or status (responses)
1      Address [15:8]
2      Address [7:0]
3..6   Data [31:24], [23:16], [15:8], [7:0]
=====  =====================================================================

The kinds are 1 (read request), 2 (write request) and 3 (response). A request
whose hop count is not zero is passed on with the hop count less one. A
request with a hop count of zero is taken by this block, which answers it with
a response frame of the same address. Responses and frames of kind 0 are passed
on unchanged. A frame that is passed on leaves the block starting in the third
ring cycle after its last byte arrives, because the end of a run is known
only once ``ring_in_valid`` has been seen low.
The response of a read holds the register's value, and that of a write holds
the data written, except for ``INGRESS`` (section 7.3).

6.2 Status
----------

A response gives one of the status codes below in byte 0, bits [5:0].

======  ================  ==================================================
Code    Name              Meaning
======  ================  ==================================================
0       Done              The access took effect
1       Not ready         The core is in reset or clearing the terminal map
2       Not decoded       No register at this address for this access
======  ================  ==================================================

A response with a status other than done carries data 0 and had no effect.

6.3 Timing and ordering
-----------------------

The ring master keeps one request outstanding on the ring. A frame arrives
in the ring cycle after its last byte, when ``ring_in_valid`` is low and the
run is known to be seven bytes long. A frame that arrives while the block
holds an access of its own, from the request's arrival up to the ring cycle
in which the last byte of the response is on ``ring_out_data``, is discarded.
A frame that arrives in that cycle or later is taken or passed on as usual.

The request crosses into the core domain through two flip-flops of ``clk``.
If S is the rising edge at which the second of them first holds it, the
core decodes the access in the cycle from edge S+1 to edge S+2, its decode
cycle, and S+2 is called the access's edge W. W lies after the request's
last byte and before the first byte of its response. At most 12 ring cycles
lie between the request's last byte and the response's first byte at a
100 ns ``ring_clk``. At other periods the bound is 12 ring cycles plus 16
``clk`` cycles, rounded up to whole ring cycles. A register write
takes effect at W, as the clear of ``CONTROL`` does, and a read returns the
value that the register holds in the decode cycle. A ``TERMINAL`` access is
made on port 0 of the terminal map in cycle W + 1, W + 2 or W + 3. Ring
accesses reach port 0 of the terminal map only while no ACM update is between its read and
its write, so neither write is lost (hazard 9). While a ring access waits, no
new ACM update starts, and the buffer goes on taking updates, so a ring access
waits at most one update. A ring write and an ACM update of one terminal are
applied in the order in which they reach port 0.

``ring_clk`` may stop, or change its period, while the ring is idle. Its
period must be 6.4 ns or longer, so that two ring cycles cover the 12.8 ns
bound of the crossing paths.

7. Register map
===============

Registers are 32 bits wide and read back as written, with unused bits
reading 0, except ``INGRESS`` (section 7.3). Writes to read-only registers
are answered not decoded.

7.1 Configuration
-----------------

The configuration registers are listed below. m is a MODCOD (0 to 15) and c a
class.

====================  ============  ======  ==========================================
Address               Name          Bits    Reset value and meaning
====================  ============  ======  ==========================================
0x0000 + terminal     ``TERMINAL``  [7:0]   0. [3:0] MODCOD, [6:4] class, [7] enable
0x0400 + m            ``PAYLOAD``   [10:0]  Payload in bytes, table below
0x0410 + m            ``SYMBOLS``   [11:0]  Symbols per byte, 6 fraction bits, table below
0x0420 + m            ``BOUND``     [15:0]  7,813. Latency bound in cycles (100 us)
0x0500 + 8 m + c      ``WEIGHT``    [7:0]   2^c. Inverse weight of queue (m, c)
0x0600                ``CONTROL``   [0]     0. Each write with bit 0 set clears status
0x0601                ``INGRESS``   [1:0]   3 (HOLD 1, and EMPTY 1 in an empty block).
                                            [0] HOLD, [1] EMPTY (section 7.3)
====================  ============  ======  ==========================================

``WEIGHT`` addresses with c of ``CLASSES`` or more are not decoded. The
terminal map is cleared to 0 (disabled) after every core reset. The reset
values of ``PAYLOAD`` follow the DVB-S2X short frame (16,200 coded bits, data
field = Kbch - 80 bits). ``SYMBOLS`` is 64 x symbols per frame / ``PAYLOAD``,
rounded to the nearest integer, except for MODCOD 11, whose 211.51 is rounded
down to 211. Both are listed below.

=====  ==============  ============  ==========
m      Modulation      ``PAYLOAD``   ``SYMBOLS``
=====  ==============  ============  ==========
0      QPSK 1/4        374           1386
1      QPSK 1/3        644           805
2      QPSK 2/5        779           665
3      QPSK 1/2        869           597
4      QPSK 3/5        1184          438
5      QPSK 2/3        1319          393
6      QPSK 3/4        1454          357
7      QPSK 5/6        1634          317
8      8PSK 3/5        1184          292
9      8PSK 2/3        1319          262
10     8PSK 3/4        1454          238
11     8PSK 5/6        1634          211
12     16APSK 2/3      1319          197
13     16APSK 3/4      1454          178
14     16APSK 5/6      1634          159
15     16APSK 8/9      1769          147
=====  ==============  ============  ==========

A write of ``PAYLOAD`` or ``BOUND`` takes effect for the next check that reads
it. A frame already as full as a reduced payload, or fuller, closes padded at
the next pick of its MODCOD that is not dropped at the append, or for latency.

7.2 Status
----------

The status registers are read-only. Counters are 32 bits and wrap. Each write
to ``CONTROL`` with bit 0 set sets every counter and maximum to 0 once, and
``CONTROL`` reads back the value last written. The drain status ``EMPTY`` is
bit 1 of ``INGRESS`` (section 7.3) and no status register of its own, so a
write of ``CONTROL`` leaves it as it is. The status registers are listed
below.

=======  ====================  ==============================================
Address  Name                  Content
=======  ====================  ==============================================
0x0700   ``PICKS``             Packets picked
0x0701   ``ACCEPTED``          Descriptors accepted
0x0702   ``DROP_ZERO``         Dropped at the ingress, length zero
0x0703   ``DROP_LENGTH``       Dropped at the ingress, length above payload
0x0704   ``DROP_DISABLED``     Dropped at the ingress, terminal disabled
0x0705   ``DROP_CLASS``        Dropped at the ingress, class out of range
0x0706   ``DROP_APPEND``       Dropped at the append, longer than the payload
0x0707   ``ACM_OVERFLOW``      ACM updates lost to a full buffer
0x0708   ``CLOSED_FULL``       Frames closed full
0x0709   ``CLOSED_PADDED``     Frames closed padded
0x070A   ``CLOSED_LATENCY``    Frames closed at the latency bound
0x070B   ``CLOSED_LIST``       Frames closed with the frame list full
0x070C   ``MAX_PICK``          Longest pick interval in cycles, [15:0]
0x070D   ``MAX_ENQUEUE``       Longest enqueue latency in cycles, [7:0]
0x070E   ``FREE_ROWS``         Rows neither queued nor reserved, [10:0]
=======  ====================  ==============================================

For a pick with pick time T and an ACM update taken at edge e, the counters
count at the edges given here. ``ACCEPTED`` counts at the edge after the
acceptance, a drop at the ingress at the fourth edge after it, ``PICKS`` at
edge T + 2, ``DROP_APPEND`` at edge T + 5 and ``ACM_OVERFLOW`` at edge e + 2.
A ``CLOSED`` counter counts no later than the end of the first cycle in which
the frame's header is valid on ``fr_data``.

``MAX_PICK`` holds the longest interval between the pick times of two
successive picks in which, in every cycle, some queue was eligible or a pick
was in flight. It is 5 for backlogged 40-byte packets with ``fr_ready`` high.
Packets of a few bytes spread over many MODCODs fill the frame list, and its
list-full closes lengthen the pick interval. ``MAX_ENQUEUE`` holds the longest
enqueue latency of a descriptor that arrived at an empty queue.

7.3 Ingress hold and drain status
---------------------------------

Release 1.5 adds ``INGRESS`` at 0x0601 to both blocks, an address that
earlier releases answer not decoded. It holds the traffic manager port and
shows when the block has drained, so that no descriptor or frame needs to
be lost to a core reset or a rewrite of the terminal map. It has an address
of its own, so that no write or read-modify-write of ``CONTROL`` can change
the hold. Its bits are listed below.

=======  =========  ==========  =====  ====================================================
Bits     Field      Access      Reset  Meaning
=======  =========  ==========  =====  ====================================================
[0]      ``HOLD``   Read/write  1      While 1, ``tm_ready`` is low and no descriptor is
                                       accepted (section 3.2)
[1]      ``EMPTY``  Read only          1 when the block holds no descriptor, frame or beat
[31:2]                                 0
=======  =========  ==========  =====  ====================================================

A read returns {``EMPTY``, ``HOLD``} in bits [1:0] and 0 above them. A write
sets ``HOLD`` to bit 0 of its data and ignores every other bit, bit 1
included. Unlike the response of any other write, that of a write of
``INGRESS`` holds bits [1:0] of the data written and 0 in bits [31:2]. The
register is added to the released layouts on spare cells, and routing the
upper bits of the data into the response would lengthen the decode path of
every read. A core reset sets ``HOLD`` (section 8.1), and a ring reset leaves
it (section 8.2).

While ``HOLD`` is 1 only the traffic manager port is held. Queued
descriptors are picked, frames close and are sent, ACM updates are taken
and ring accesses are answered as at any other time.

With ``test_mode`` high, ``HOLD`` is taken out of ``tm_ready`` and bit 0
reads 0. ``EMPTY`` reads the same in both modes. The flip-flop that keeps
``HOLD`` is on no scan chain, and its next value is decoded from scan flops
of the register access, so a shift can load it. Scan capture runs with
``test_mode`` low (integration notes, section 8), where the flop's value
reaches the D input of ``tm_ready`` and bit 0 of the read data. In capture
the flop must therefore be treated as unknown, and the faults seen only
through those two points are not covered by the scan patterns (integration
notes, section 15.4).

``EMPTY`` is 1 exactly when all of the following hold in the decode cycle of
the read (section 6.3):

* all 1,024 rows of the descriptor store are free, as ``FREE_ROWS`` counts
  them,
* no descriptor was accepted at the edge that begins the cycle,
* all 64 blocks of the frame list are free,
* no pick is between the release of its row and the append of its packet,
* no beat is in the output, inside the block or on ``fr_data`` with
  ``fr_valid`` high.

``EMPTY`` therefore never reads 1 while a descriptor is queued, reserved or
in flight, a frame is open or closed and waiting, or a beat is in the
output. A descriptor holds a row from the edge after its acceptance until it
is dropped at the ingress or its pick releases the row, and the second and
fourth terms cover the cycle before the row is counted and the cycle between
its release and the append. Every open frame holds at least one block, and
so does every closed frame until the output has read its last handles from
the frame list. A beat that has been read stays in the output until it
transfers. The count of free blocks rises at the edge after a block's last
read, while the beat of that read is still in the output, so that edge is
covered as well.

``EMPTY`` reads 1 from the cycle that begins at the edge at which the last
of these ends: the transfer of the last beat, the append of the last pick
when its packet is dropped there, or the return of the row of the last
descriptor dropped at the ingress. Only the last lags the block's state. A
descriptor dropped at the ingress gives its row back at the fourth edge
after its acceptance, the edge at which its drop is counted and one edge
after the checks of section 3.3 have decided it, so ``EMPTY`` can read 0 for
one cycle after the block holds nothing.

``EMPTY`` looks at one cycle, and a descriptor can still be accepted at the
edge W that ends it. It marks a drained block only while ``HOLD`` is 1,
from edge W+2 of the write that set it.

8. Resets
=========

``rst_n`` resets the core domain and ``ring_rst_n`` the ring domain. Each is
asserted asynchronously and released through two flip-flops of its own
clock. With ``test_mode`` high both synchronizers are bypassed, and ``HOLD``
is taken out of ``tm_ready`` (section 7.3).

While ``scan_en`` is high the tester must hold ``rst_n`` and ``ring_rst_n``
high. With ``test_mode`` high both pins reach the flip-flops' resets directly,
so a low level at a shift edge or between edges clears the chains.

8.1 Core reset alone
--------------------

When ``rst_n`` falls, ``tm_ready`` and ``fr_valid`` fall at once, so no
transfer completes at either port at any edge while ``rst_n`` is low. Every
descriptor accepted before, queued or in flight, every open and closed frame,
and the configuration and status registers are lost. ``HOLD`` is set. A frame
whose beats had partly transferred stays unfinished at the framer, and the
next beat after the reset is a header beat.

After the release the terminal map is cleared, one row a cycle, in cycles 0 to
1023 of the cycle count. Until then ``tm_ready`` and ``fr_valid`` stay low,
ACM updates are ignored and ring accesses are answered not ready, and a
request that arrives up to four ring cycles after the clear ends may still be
answered not ready. An ACM update is taken from the cycle with cycle count
1024. ``tm_ready`` stays low after the clear while ``HOLD`` is 1. A ring write
is answered not ready during the clear, so the edge W of the write that clears
``HOLD`` comes after the clear. ``tm_ready`` first rises at that write's edge
W+1, and the first descriptor can be accepted at W+2. The ring node keeps
running. An access that is cut by the core reset is answered not ready, or
done if the core acknowledged it before the reset. The reset undoes whatever
it wrote.

8.2 Ring reset alone
--------------------

While ``ring_rst_n`` is low, ``ring_out_valid`` is low and ring input is
ignored. Scheduling goes on unchanged, and ``HOLD`` keeps its value. An access
cut by the ring reset gets no response and may or may not have taken effect.
After the release the node waits for the core to settle the cut access, so the
first request may be answered up to 12 ring cycles later than usual. The first
byte of the first frame may be sampled at the third rising edge of
``ring_clk`` after ``ring_rst_n`` rises.

9. Requests that meet
=====================

The outcome of each case in which requests meet on one address or resource is
listed below. The hazard numbers are those of the block plan.

======  ===========================================================  ===========================================
Hazard  Case                                                         Outcome
======  ===========================================================  ===========================================
1       Enqueue to a queue whose only packet is being picked         The new descriptor becomes the head in the
                                                                     same refill and is never lost
2       Two enqueues to one queue back to back                       The second follows the first
3       Lookup and write (ACM, ring or clear) of one terminal in     The lookup returns the new entry
        one cycle
4       Two ACM updates of one terminal in the pipeline              Applied in order, the second sees the first
5       Link write and free-list push to one macro in one cycle      One waits, and no data is lost
6       Pick in flight and eligibility of the next pick              The pick in flight counts as a close and a
                                                                     block taken, so no packet or frame is lost
7       Scrubber and refill or enqueue of one queue in one cycle     The refill or enqueue wins
8       Ring access while the core is in reset, ring reset during    Answered not ready. A cut access may or may
        an access                                                    not take effect, and neither side hangs
9       Ring write of a terminal inside an ACM update of it          Ring waits until the update has written, so
                                                                     both take effect in order
10      Ring write of the terminal map during the clear              Answered not ready, with no effect
11      Two closes of one MODCOD from one pick (padded, then full)   The full frame waits for an entry, and both
                                                                     frames reach the framer
======  ===========================================================  ===========================================
