=================================
Valance-SCHED integration notes
=================================

1. Design
=========

Valance-SCHED (``valance_sched``) is the forward-link packet scheduler of the
gateway chip. It is hardened flat as one block in sky130hd, with ten SRAM
macros, and runs on the core clock ``clk`` at 78.125 MHz (12.8 ns) and the
ring clock ``ring_clk`` at 10 MHz (100 ns) from one supply pair, ``VDD`` and
``VSS``. What is seen at its ports and in its registers is specified in
doc/interface.rst, and its structure, floorplan and clocking in doc/plan.rst.

The layout is that of release 1.2 (run signoff-1.2), rebuilt from an empty
build folder at commit 95425eb, in which the sign-off command passed in both
modes and at all three corners. Its outline, pins, grid and macro places are
those of release 1.1. The clock, power, drop, hold and spare cell figures
below are from run signoff-1.2, read from the sign-off reports unless the
flow's own reports are named. Figures that were not measured again name run
signoff-1.1, and where a figure of release 1.0 (run signoff-closing) is
given for comparison, it is named so.

The 64-queue derivative ``valance_sched_q64`` has the same ports, clocks,
modes and interface budgets in an outline of its own (doc/plan.rst, section
13). Its views in ``handoff_q64/`` are those of its closure layout (run
signoff-q64-closure), on which the sign-off command gave ``SIGNOFF PASS``
with 31 checks passed and found the committed views equal to those written
from the layout, 13 of 13. These notes cover both blocks. Sections 2 to 13
describe ``valance_sched``, and section 14 gives what differs for the
derivative, so that an integrator can choose between the two.

Release 1.5 adds the ingress hold and drain status to both blocks, made on
each released layout in metal alone, on the spare cells of section 12.
Section 15 gives its use, its drain time and what it changed. The figures of
sections 2 to 14 are those of the released layouts.

The views of this layout are written by ``make handoff`` from the final
database to ``build/flow/handoff``, where handoff/README.rst lists every
file. The timing views, the constraints, the abstract, the scan chains and
the set-up script are committed under ``handoff/``, where
``make handoff-update`` copies them. The GDS, the netlists and the
parasitics are built and not committed, and the committed manifest
``valance_sched.manifest`` gives the size in bytes and the SHA-256 checksum
of each. In run signoff-1.2 the sign-off compared the committed views and
the manifest with those written from the layout (its ``rebuilt`` check) and
found them equal, 13 of 13, and ``make handoff-manifest-check`` found every
built view equal to the manifest. Release 1.1 committed every view (commit
8967efe), 19 files, all equal in run signoff-1.1. The views are listed
below.

===========  ==========================================  =========  ===============================================
View         Files                                       Kept       Content
===========  ==========================================  =========  ===============================================
Layout       ``valance_sched.gds.gz``,                   Built      Merged GDS with the SRAM macros, no metal fill,
             ``valance_sched.gds.sha256``                           and its checksum
Abstract     ``valance_sched.lef.gz``                    Committed  Outline, pins with antenna data, obstructions
Timing       ``valance_sched.<mode>.<corner>.lib``       Committed  One view for each mode and corner, each written
                                                                    in a session of its own from the extracted
                                                                    parasitics, without the driving cell of the
                                                                    constraints
Netlist      ``valance_sched.v.gz``,                     Built      Final netlist with clock trees and scan chains,
             ``valance_sched.pg.v.gz``                              without and with supply pins
Parasitics   ``valance_sched.<corner>.spef.gz``          Built      Extracted in OpenROAD at each of the three
                                                                    corners, as the sign-off extracts them
Constraints  ``valance_sched.func.sdc``,                 Committed  The block's constraints of each mode, as read
             ``valance_sched.shift.sdc``                            with all three corners loaded
Scan         ``valance_sched.scan_chains.txt``           Committed  Ports, clock, length and flop order of each
                                                                    chain
Set-up       ``setup_kit.sh``                            Committed  Set-up script of the SRAM views
Manifest     ``valance_sched.manifest``                  Committed  Name, size and SHA-256 checksum of each built
                                                                    view
===========  ==========================================  =========  ===============================================

The views of a release are rebuilt from its commit in four steps:

1. The commit is checked out with an empty ``build/``.
2. ``make layout`` builds the routed layout and its GDS.
3. ``make handoff`` writes every view and the manifest of the built views
   into ``build/flow/handoff``.
4. ``make handoff-manifest-check`` compares each built view with the
   committed manifest in name, size and SHA-256. A view that differs, is
   missing or is not listed fails the check.

The sign-off command compares the committed views and the manifest with
those just built. Note that the checksums are those of the compressed files,
and a zlib of another version can compress the same view into other bytes.
A release whose commit holds every view, as release 1.1 does, has no
manifest, and its views are compared by the sign-off command alone.

Because the flow extracts the parasitics as the sign-off does, its final
timing equals the sign-off's at every corner and in both modes.

2. Outline and pins
===================

2.1 Outline
-----------

The outline and the layers that the block uses are listed below. The sizes
and the length of met5 wire are from run signoff-1.1.

=======================  ==================================================
Item                     Value
=======================  ==================================================
Die                      2,258.60 x 1,515.04 um (3.422 mm2)
Core                     2,238.36 x 1,493.28 um, lower left corner at
                         (10.12, 10.88) um
Signal routing           met1 to met4, with 2,862 um of met5 wire, a
                         layer that only the clock may use
Power grid               met1 rails, met4 and met5 straps
Signal pins              met3 on the west and east edges, met2 on the
                         north and south edges
Supply pins              met5
=======================  ==================================================

The abstract carries the block's routing as obstructions on met1 to met4 and
obstructs met5 over the whole core (x from 10.12 to 2,248.48 um, y from 23.68
to 1,494.08 um). The chip must route no wire across the block.

2.2 Pin map
-----------

The 177 signal pins are placed on the die edge inside regions that follow
the data flow. West and east pins lie in the band between the macro rows
(y from 463.10 to 1,052.30 um), north and south pins in the gap between the
banks (x from 1,090.20 to 1,168.40 um), and ``clk`` and ``rst_n`` within
10 um of the middle of the north edge. The pin placer orders the pins inside
each region, so the bits of a bus are not in order, and a later layout may
move a pin within its region. The hand-off LEF gives every position.

The pins are listed below by edge, with the span of their centres in the final
DEF of release 1.2 (run signoff-1.2, rebuilt in run make-signoff-1.3-48). The x
positions are measured from the west edge and the y positions from the south
edge of the die. Each pin stayed in its region from release 1.1, but the pin
placer moved pins within it: in run signoff-1.1 the east pins began at
y 911.54 um and ``clk`` stood at x 1,120.79 um. The hand-off LEF of the
release is the reference.

=====  =====  ============================================================  =====  ========================
Edge   Layer  Pins                                                          Count  Span of centres (um)
=====  =====  ============================================================  =====  ========================
West   met3   ``tm_valid``, ``tm_desc[63:0]``, ``tm_ready``,                83     y 464.78 to 1,052.30
              ``acm_valid``, ``acm_update[15:0]``
East   met3   ``fr_valid``, ``fr_data[47:0]``, ``fr_ready``                 50     y 944.18 to 1,050.26
North  met2   ``clk`` (x 1,134.59), ``rst_n`` (x 1,132.29)                  2      x 1,132.29 to 1,134.59
North  met2   ``ring_clk`` (x 1,136.89), ``ring_rst_n``,                    20     x 1,090.89 to 1,166.79
              ``ring_in_valid``, ``ring_in_data[7:0]``,
              ``ring_out_valid``, ``ring_out_data[7:0]``
South  met2   ``test_mode``, ``scan_en``, ``scan_in[9:0]``,                 22     x 1,090.89 to 1,166.79
              ``scan_out[9:0]``
=====  =====  ============================================================  =====  ========================

A met3 pin is 0.80 x 0.30 um and the met3 pins stand 2.04 um apart. A met2
pin is 0.14 x 0.485 um and the met2 pins stand 2.30 um apart. Descriptor bits
``tm_desc[63:42]`` and ACM bits ``acm_update[15:14]`` drive nothing inside the
block and may be tied. Every other input and output meets a port buffer
before any logic (signoff-1.1, electrical check).

Each data, reset and mode port has one ``sky130_fd_sc_hd__buf_1`` as its
port buffer, and each scan port one ``sky130_fd_sc_hd__buf_2``. These cells
are placed at their pins and fixed, and no repair sizes or moves them, so a
hold delay on an input stands behind its buffer. In run signoff-1.1 every
input's first cell and every output's driving cell stands within 50 um of
its pin, both in distance and in routed wire (``make port-wires``). The
worst distance is 21.9 um, that of the root buffer of ``ring_clk``, and the
root buffer of ``clk`` stands 18.5 um from its pin. The worst port buffer
stands 15.3 um from its pin (``scan_in[5]``).

3. Supplies
===========

3.1 Pins and grid
-----------------

``VDD`` is 1.8 V nominal (1.60 V at ss_100C_1v60 and 1.95 V at
ff_n40C_1v95), and ``VSS`` is its return. The supplies of the SRAM macros are
joined to them inside the block, and there is no other supply or domain. The
grid is made of met1 rails 0.48 um wide along the rows, vertical met4 straps
1.6 um wide at a pitch of 27.14 um and horizontal met5 straps 1.6 um wide at
a pitch of 27.2 um. Only met5 runs over the macros, where it lands on the
met4 ring of each macro. The met5 straps are the supply pins.

The supply pins are listed below, from the final DEF of run signoff-1.1. They
are the same as in release 1.0 (run signoff-closing).

=======  =====  ======  ==========  ==================  ====================  ==========
Net      Layer  Shapes  Width (um)  x (um)              Centres in y (um)     Pitch (um)
=======  =====  ======  ==========  ==================  ====================  ==========
``VDD``  met5   54      1.6         10.12 to 2,248.48   38.08 to 1,479.68     27.2
``VSS``  met5   55      1.6         10.12 to 2,248.48   24.48 to 1,493.28     27.2
=======  =====  ======  ==========  ==================  ====================  ==========

``VDD`` and ``VSS`` straps alternate, 13.6 um apart.

3.2 Joining the chip's grid
---------------------------

Met5 is the top metal of the PDK, and the abstract obstructs it over the
core, so the chip's grid can meet the block's straps only in met5 at their
west and east ends. The ends stop 10.12 um inside the die edge. Chip straps
of met5 on the same rows join them by abutment. The block has no supply pin
on any other layer. How the drop was analysed at these pins is given in
section 9.2.

4. Clocks
=========

4.1 Insertion delay and skew
----------------------------

``clk`` enters at the middle of the north edge and drives one tree to 8,933
registers, the 66 spare flops among them (section 12), and the 20 clock pins
of the ten macros, which are balanced with the registers. 7,724 of the
registers stand behind clock gates. ``ring_clk`` drives a small tree of 187
registers in the ring node. The root buffer of each tree stands at its pin.
The project's clock report takes the arrival at each clock pin midway
between its early and late derated values.

The insertion delays from each clock pin to its sinks are listed below, from
the project's clock report of run signoff-1.2 with extracted parasitics.

============  ============  ==========  =====  ========  =========  ========  =========  ===============
Clock         Corner        Sinks       Count  Min (ns)  Mean (ns)  Max (ns)  Skew (ns)  Worst slew (ns)
============  ============  ==========  =====  ========  =========  ========  =========  ===============
``clk``       ss_100C_1v60  Registers   8,933  3.276     3.555      3.848     0.572      0.181
``clk``       ss_100C_1v60  Macros      20     3.366     3.515      3.835     0.470      0.178
``clk``       tt_025C_1v80  Registers   8,933  1.812     1.959      2.140     0.329      0.114
``clk``       tt_025C_1v80  Macros      20     1.857     1.951      2.101     0.245      0.109
``clk``       ff_n40C_1v95  Registers   8,933  1.190     1.299      1.419     0.228      0.083
``clk``       ff_n40C_1v95  Macros      20     1.221     1.292      1.378     0.157      0.076
``ring_clk``  ss_100C_1v60  Registers   187    0.887     0.913      0.921     0.034      0.122
``ring_clk``  tt_025C_1v80  Registers   187    0.499     0.521      0.527     0.028      0.079
``ring_clk``  ff_n40C_1v95  Registers   187    0.335     0.352      0.357     0.022      0.060
============  ============  ==========  =====  ========  =========  ========  =========  ===============

The mean arrival at the macro clock pins is 0.041 ns (ss_100C_1v60),
0.008 ns (tt_025C_1v80) and 0.007 ns (ff_n40C_1v95) earlier than that of the
registers. At ss_100C_1v60 the register skew of ``clk`` is 0.572 ns, against
0.339 ns in release 1.1 (run signoff-1.1) and the 0.2 ns that was aimed at.
The latest registers are the catching registers beside the east SRAMs on
their gated clocks (3.85 ns), and the earliest are registers in the middle
of the band (3.28 ns). The cause is given in doc/plan.rst, section 10.4.

The chip's tree must treat each clock pin as a sink with the insertion
delays above at each corner, and the flops that exchange data with the block
must see the edge when the block's registers see it on average. The timing
views carry each tree as the minimum and maximum clock-tree path of its
clock pin.

The sign-off times the same trees with parasitics extracted the same way,
and its mean arrivals at the registers lie within 1 ps of the clock report.
Its mean arrival at the registers is the reference of the port budgets
(section 4.2). The port registers are the 134 registers of ``clk`` and the
20 of ``ring_clk`` on paths to or from the data ports, and the sign-off
allows them 0.5 ns from the mean in mode ``func``. The figures of the
sign-off are listed below, from run signoff-1.2, with the port registers'
spread from the clock report of the same layout.

============  ============  =========  ===========================
Clock         Corner        Mean (ns)  Port registers, most from
                                       the mean (ns)
============  ============  =========  ===========================
``clk``       ss_100C_1v60  3.555      0.215
``clk``       tt_025C_1v80  1.959      0.150
``clk``       ff_n40C_1v95  1.299      0.092
``ring_clk``  ss_100C_1v60  0.913      0.026
``ring_clk``  tt_025C_1v80  0.521      0.021
``ring_clk``  ff_n40C_1v95  0.352      0.017
============  ============  =========  ===========================

The worst slew at a register clock pin is 113.6 ps at tt_025C_1v80, against
the 150 ps that the sign-off allows (signoff-1.2).

4.2 Port budgets
----------------

The port delays of the block implementation specification (section Clocks,
modes and interfaces) are applied against the mean clock arrival at the
block's registers. Each delay names a register clock pin at that arrival as
its reference pin, so a budget counts from the edge at the registers and not
at the clock pin. At ss_100C_1v60, for instance, a traffic manager input
must arrive within 5.8 + 3.555 = 9.355 ns of the edge at the ``clk`` pin
(signoff-1.2).

The block's constraints find the reference pin with a procedure
(``at_mean_arrival``) that they source from the sign-off installation, at
the corner of the session. The hand-off constraints were written with all
three corners loaded and name the pins found there. In release 1.2 these are
``u_queue_mgr.g_queue[39].tail[4]$_DFF_P_/CLK`` for ``clk`` and
``u_ring_node.byte_count[1]$_DFFE_PP0P_/CLK`` for ``ring_clk``, and in run signoff-1.1 they
were ``u_frame_builder.g_entry[14].record[6]$_DFF_P_/CLK`` and
``u_ring_node.ring_write_data[11]$_DFFE_PP_/CLK``. In run signoff-1.1 their
arrivals lie within 1 ps of the sign-off's own reference
at each corner, and
a chip flow can read the hand-off constraints without that installation.

The budgets and the worst slack of the paths between each interface and its
registers are listed below, in mode ``func`` from run signoff-1.1, and were
not tabulated again for release 1.2, whose port cells and port registers
stand where they stood. Setup
is at ss_100C_1v60 and hold at ff_n40C_1v95, where each is worst. The ring
budget is 50% of the ring period each way, and the slacks are in ns.

===============  =====  =======  ========  ==========  ==========  ==========  ==========
Interface        Edge   In (ns)  Out (ns)  Setup in    Setup out   Hold in     Hold out
===============  =====  =======  ========  ==========  ==========  ==========  ==========
Traffic manager  West   5.8      5.1       1.686       6.203       0.189       0.284
ACM update       West   5.1                5.161                   0.175
Framer           East   4.5      3.8       2.837       6.836       0.432       0.257
Register ring    North  50.0     50.0      48.221      48.314      0.092       0.249
Scan             South  10.0     10.0      0.533       0.365       0.114       0.341
===============  =====  =======  ========  ==========  ==========  ==========  ==========

Every budget has a minimum delay of 0 ns, and the hold slacks above are the
margins at that minimum. An input from the chip may therefore change at most
that much before the edge reaches the block's registers on average.

The traffic manager inputs are limited by ``tm_valid``, which reaches
``u_ingress.tm_ready`` through gates of the ingress logic. The scan inputs
and outputs in mode ``func`` are limited by wire. Each scan port buffer
stands at its pin on the south edge, and the run from ``scan_in[0]``'s
buffer to the chain's first flop (``u_ingress.s1_handle[5]``) takes two
repair inverters, and the run from the last flop of chain 8
(``u_frame_out.skid_write_select[0]``) takes three repair drivers to the
buffer of ``scan_out[8]`` (final timing report, func, ss_100C_1v60).

Each stage repairs hold to a margin made of parts (doc/plan.rst, section
11.5), 30 ps after routing. In release 1.2 the repair after routing found a
least hold slack of 0.056 ns and added no cell (flow report of the repair,
run signoff-1.2). The least hold slack of the block is 0.056 ns at
ff_n40C_1v95 in both modes, from a held level register of the selector on
its gated clock to a queue index register, against 0.068 ns in release 1.1
(run signoff-1.1). In mode ``shift`` the scan paths have at least 23.0 ns
of setup slack at ss_100C_1v60 (signoff-1.2). The resets are bounded at one
period of their own clock from the pin and have no hold check. ``test_mode``
and ``scan_en`` are constant in each mode and are not timed.

The block was closed to these budgets. The timing views carry the block's
own arcs from its clock pins (setup and hold of each input, clock to output
of each output, and the clock-tree paths), and the chip times its side of
each interface against them. Every port path starts or ends at a register
with no macro on the way, so no arc of the views passes through a macro.

5. Resets
=========

``rst_n`` resets the core and ``ring_rst_n`` the ring node. Each is asserted
asynchronously and released through two flip-flops of its own clock, so its
clock must run for the release to take effect. Either may be released first.
``test_mode`` bypasses both synchronizers and must be low in operation.

When ``rst_n`` falls, ``tm_ready`` and ``fr_valid`` fall at once, and a frame
that was partly sent stays unfinished at the framer. After the release the
core clears the terminal map. The events below are counted in cycles of the
cycle count, which is 0 in the first cycle after the synchronizer releases
the core (doc/interface.rst, section 8.1).

=============================================================  ===================
Event                                                          Cycle count
=============================================================  ===================
Terminal map cleared, one row a cycle                          0 to 1,023
Ring accesses answered not ready (status 1), with no effect    From the reset to
                                                               the end of the
                                                               clear, and for a
                                                               request up to four
                                                               ring cycles after
                                                               it
ACM updates ignored and not counted                            up to 1,023
First ACM update taken                                         1,024
``tm_ready`` first high (section 15.1)                         Edge W+1 of the
                                                               write that
                                                               clears ``HOLD``
=============================================================  ===================

The clear takes about 13.1 us at 12.8 ns. ``fr_valid`` stays low until it
ends. The cleared map leaves every terminal disabled, and a descriptor of a
disabled terminal is dropped and counted in ``DROP_DISABLED``. A core reset
sets ``HOLD``, so ``tm_ready`` stays low after the clear until the ring
master has written the terminal map and cleared ``HOLD`` (section 15.1). A
ring write sent during the clear is answered not ready and has no effect.
The ring master should therefore read a register until the response is done
and only then write the configuration. The configuration and status
registers return to their reset values (interface, section 7) at every core
reset.

A ring reset alone leaves scheduling running and ``HOLD`` as it was. While
``ring_rst_n`` is low, ``ring_out_valid`` is low and ring input is ignored.
The first byte of the first frame may be sampled at the third rising edge of
``ring_clk`` after the release, and the first response may come up to 12
ring cycles later than usual. An access cut by a ring reset may or may not
have taken effect. One cut by a core reset is answered not ready, or done if
the core acknowledged it before the reset, and the reset undoes whatever it
wrote.

6. Framer port
==============

``fr_ready`` comes from logic in the framer and arrives 4.5 ns after the
edge. Inside the block it meets its port buffer first, fixed 11.8 um from
its pin, and from there 24 gates, buffers and inverters carry it to the
output stage at the east edge, where the hold delays stand too. The 57 flops
that it reaches are the enables of the 48 ``fr_data`` flops, ``fr_valid``,
and the three skid count and five skid read select flops (the same as in
release 1.0). They were counted by a trace of the final netlist of run
signoff-1.1 from the pin through every combinational cell to the flops. Its
worst setup slack and hold slack are given in section 4.2, and the load of
the pin is in the timing views. ``fr_valid`` and ``fr_data`` come from flops
with an output budget of 3.8 ns, so the framer's side of the port takes 4.5
+ 3.8 = 8.3 ns, 65% of the period.

Bit 47 of ``fr_data`` marks a header beat. A header always starts a new
frame, and the framer must discard any frame that it has not received whole
when a header arrives. This keeps the framer in step after a core reset, after
which the first beat is always a header. Once ``fr_valid`` is high it stays
high with ``fr_data`` unchanged until the beat transfers, and ``fr_ready``
may stay low for any time. The beat layout is given in doc/interface.rst,
section 5.1.

7. Register ring
================

The ring ports run on ``ring_clk``, which needs no phase relation to
``clk`` at the chip level. Frames are seven bytes. A request
whose hop count is zero on arrival is taken by this block, and others are
passed on with the count less one, starting in the third ring cycle after
their last byte. At most 12 ring cycles lie between the request's last byte
and the response's first byte at a 100 ns ``ring_clk``. At other periods the
bound is 12 ring cycles plus 16 ``clk`` cycles, rounded up to whole ring
cycles. The ring master keeps one request outstanding (doc/interface.rst,
section 6).

Inside the block the ring node reaches the registers and the terminal map
over a four-phase request and acknowledge handshake. The request, the
acknowledge and the core's ready level each cross through two flip-flops of
the receiving clock, and the address, data and status buses are held stable
while they are sampled. Paths between the two clocks are bounded at 12.8 ns
without clock latency and have no hold check. The sign-off found 90
crossings, each of a listed scheme (4 of the core reset, 3 synchronizers and
83 bits of held buses qualified by the handshake), in run signoff-1.1 as in
release 1.0 (run signoff-closing).
The chip needs no constraint for them. When ``ring_clk`` may stop or change
its period, and how short the period may be, is given in doc/interface.rst,
section 6.3. The testbench runs the ring at 100 ns and, in one run, at 14.3,
4.7 and 500 ns with the ring idle across each change (doc/test_plan.rst,
section 2), always with ``clk`` at 12.8 ns. The step at 4.7 ns lies below
the shortest period of the interface and shows the function only, with no
timing behind it.

8. Scan
=======

Every flop of the logic is a scan flop. The 66 spare flops (section 12) are
not, because a flop on a chain shifts with it, so wiring a spare flop into
new logic would change the chains and the test patterns in the same metal
change. In release 1.5 a spare flop keeps ``HOLD``, and what the patterns
therefore leave out is given in section 15.4. ``scan_en`` is the shift
enable of every scan flop and the test enable of every clock gate, and it is
buffered as a tree. ``test_mode`` bypasses both reset synchronizers, so the
tester must hold ``rst_n`` and ``ring_rst_n`` high while ``scan_en`` is high.
The modes are listed below.

=========  =============  ===========  ===============  ===============  ======================
Mode       ``test_mode``  ``scan_en``  ``clk`` period   ``ring_clk``     Use
                                                        period
=========  =============  ===========  ===============  ===============  ======================
``func``   0              0            12.8 ns          100 ns           Operation and capture,
                                                                         with the ``HOLD`` flop
                                                                         unknown in capture
                                                                         (section 15.4)
``shift``  1              1            50 ns            50 ns            Shift
=========  =============  ===========  ===============  ===============  ======================

The chains are stitched by placement, and no chain crosses between the
clocks, so both clocks can shift together. Synchronizer first stages are
kept off the chain ends.
Each capture pulses one clock only, because the paths between the two
clocks are not timed in any mode. Each chain starts at the buffer of its
``scan_in`` port and ends at the buffer of its ``scan_out`` port, both fixed
at their pins on the south edge. The scan port budgets (section 4.2) are a
fifth of the shift period and count from the mean arrival of the chain's own
clock.

The chains are listed below, from the hand-off scan chains of release 1.2.
Run signoff-1.1 had 984 or 985 flops in each core chain, 8,859 in all.

=======  ============  ===============================  ================================
Chain    Clock         Flops                            Ports
=======  ============  ===============================  ================================
0 to 8   ``clk``       985 or 986 each, 8,867 in all    ``scan_in[8:0]``, ``scan_out[8:0]``
9        ``ring_clk``  187                              ``scan_in[9]``, ``scan_out[9]``
=======  ============  ===============================  ================================

One load of the core chains takes 986 cycles, 49.3 us at 20 MHz. On the
final netlist of release 1.1, rebuilt for run signoff-1.1, the project's
scan shift simulation (``make own-checks``) delivered the sequence of every
chain with a delay equal to its flop count. The RTL ties ``scan_out`` low,
and only a netlist drives it.

9. Power and IR drop
====================

9.1 Power on the workload
-------------------------

Power is taken from the testbench's sustained workload (run ``workload``,
513.6 us of simulated time) in mode ``func`` at tt_025C_1v80. The groups are
listed below, from run signoff-1.2, with those of release 1.1 (run
signoff-1.1) beside them.

=====================  ===============  ===============
Group                  signoff-1.2      signoff-1.1
                       (mW)             (mW)
=====================  ===============  ===============
SRAM macros            80.2             80.3
Clock tree             7.2              10.5
Sequential             6.2              10.1
Combinational          4.4              8.6
Total                  98.0             109.5
=====================  ===============  ===============

The macros' share holds 50.0 mW that the sign-off configuration adds, 5 mW
for each of the ten macros, all of which are accessed in normal operation.
The remaining 30.2 mW comes from their typical Liberty views. The standard
cells take 17.8 mW, against 29.2 mW in release 1.1, since clock gates stand
before 7,724 of the 8,933 registers of ``clk`` and the registers that catch
SRAM outputs stand at the SRAM pins (doc/plan.rst, sections 10.2 and
11.7). Leakage is 0.095 mW of the total. At 1.8 V the total of run
signoff-1.2 is a mean current of 54.5 mA. The activity comes from a
simulation without cell delays, so glitch power is left out.

9.2 Static IR drop
------------------

The static drop was analysed at 1.8 V with the power above and with every
one of the 54 ``VDD`` and 55 ``VSS`` pin shapes held at the ideal supply over
its whole length. The worst drop on each rail is listed below, from run
signoff-1.2.

=======  ==========  ==============  ================================================
Rail     Drop (mV)   Drop (% of      Place
                     1.8 V)
=======  ==========  ==============  ================================================
``VDD``  0.714       0.040           Frame list macro, at (1,958.45, 761.15) um
``VSS``  0.625       0.035           Descriptor bank 2, word 0 macro, at
                                     (300.15, 264.35) um
=======  ==========  ==============  ================================================

In release 1.1 (run signoff-1.1) the worst drops were 0.715 mV on
``VDD``, at the same place, and 0.627 mV on ``VSS``, at the bank 2 word 1
macro.

The specification allows 3% on each rail (block implementation specification,
section Targets), and the block, as one level, was held to the whole of it
(doc/plan.rst, section 10.3). The chip's own drop up to the pin shapes adds to
the figures above. That includes the drop along the straps where the chip
feeds them only at their ends, which no run has analysed. No dynamic drop was
analysed, and the block contains no decap cells, since its rows are filled
with filler cells only.

10. Metal fill and density
==========================

The block's GDS holds no metal fill, and the sign-off DRC deck ran without
density rules, so the block's density was not checked (signoff-1.1). Fill
and the density check are left to the chip and must cover the block's area.
Fill inside the block adds coupling to its nets that neither its SPEF nor
its timing views include, and no run has timed the block with fill.

11. SRAM views and derates
==========================

The kit gives the macros typical Liberty views only (tt, 1.8 V, 25 C). Every
timing run of the block, the sign-off and the hand-off views included, reads
that view at every corner and scales its delay and check arcs by derates
taken from the kit's standard cells (doc/plan.rst, section 7.4). The
standard cells and nets take 0.95 early and 1.05 late at every corner. The
derates of the macros are listed below.

===============================  ===========  ==========  ===========  ==========
Corner of the session            Delay early  Delay late  Check early  Check late
===============================  ===========  ==========  ===========  ==========
ss_100C_1v60                     0.90         2.20        1.10         2.20
tt_025C_1v80                     0.90         1.10        1.10         1.10
ff_n40C_1v95                     0.553        1.10        1.10         1.10
Several corners, or none named   0.553        2.20        1.10         2.20
===============================  ===========  ==========  ===========  ==========

The constraints take the corner from ``SIGNOFF_CORNER``, and a session that
loads several corners or names none gets the bounds of the last row. The
hand-off constraints and timing views were written that way, so a chip top
that reads them times the macros with 0.553 and 2.20 at every corner. That
is pessimistic inside the block and changes no port arc, since no port path
passes through a macro. The early check factor stays at 1.10, because the
sign-off reads a factor under one as easing. The sign-off timer multiplies
the SRAMs' negative hold times (-0.056 ns) by it and asks -0.062 ns, 10%
under the view, so its hold check at the macro inputs is looser than the
view (plan section 7.4). The path report therefore gives the hold slack into
every macro at ff_n40C_1v95 with a factor of 0.553. The least is 0.171 ns
(``u_frame_builder.u_frame_list.u_ram/csb0``, run rebuild-1.5-48) and
0.187 ns at 64 queues (``wmask0[1]`` of the same macro, run
rebuild-1.5-q64).

The minimum period at the macro clock pins reads 1.881 ns at all three
corners, because the one view is read at each and the derates do not scale
it (signoff-1.1). The pick loop's two steps at the macros have 1.499 ns
(P2, pick address to the macro) and 3.076 ns (P3, macro read to the catching
register) of setup slack at ss_100C_1v60 with the derates of that corner
(final timing report of run signoff-1.1), and both rest on the typical view.

The kit's views characterize input transitions only up to 0.04 ns and also set
that as the limit on the 201 address and mask pins, which no cell meets. The
sign-off configuration lists these pins as macro pins, which holds them to the
constraints' design-wide 1.0 ns. The flow's copies of the views set 0.3 ns on
them in place of 0.04 ns, so repair places a driver near each pin. The worst
transition at these pins is 0.239 ns at ss_100C_1v60
(``u_queue_mgr.u_bank2_w1.u_ram/addr1[1]``, path report of run
signoff-1.1), about six times the tables' end, so setup and hold at the
macro inputs are still extrapolated beyond the tables. The worst macro
output load is 21.54 fF at ss_100C_1v60
(``u_frame_builder.u_frame_list.u_ram/dout1[22]``, signoff-1.1), inside the
27.56 fF of the tables. Timing through the macros, the macros' power and the IR drop are
therefore estimates.

12. Spare cells
===============

The block holds 429 spare cells for changes in metal alone, in 33 groups of
13, placed before global placement and fixed. No repair sizes, moves or
removes them. Every group holds the cells listed below.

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
``sky130_fd_sc_hd__conb_1``          1      Tie cell
===================================  =====  ==========================================

The cells are named ``spare_<group>_<kind>_<n>`` (for example
``spare_07_mux2_0``), and the tie cell of each group ``spare_<group>_tie``.
The tie cell's low output drives the net ``spare_<group>_low``, which holds
every input of the group low, the flops' reset included, and every output is
left open. Each of the 66 spare flops takes the gated clock of the nearest
register behind a clock gate, chosen when the tree is built, and hangs on
that clock's tree like any register (section 4.1). A gated clock runs in a
few cycles in a thousand, so the spare flops cost almost no clock power. A
change that uses a spare flop joins its clock pin to the clock that it
needs, in the same metal change. The spare flops are not scan flops and
stand on no scan chain (section 8).

The groups are spread over the rows of the core, across the band, the
channels beside the macros and the edge channels. The place of each group in
run signoff-1.2 is listed below. The table is generated by
``scripts/spare_cells.py`` from the final DEF, and gives for each group the
mean of its cells' placement origins and the larger of the spans of those
origins in x and y.

=========  ========  ========  =========  =====
Group      x (um)    y (um)    Span (um)  Cells
=========  ========  ========  =========  =====
spare_00     2228.8      13.0        9.2     13
spare_01       28.1      12.8       15.6     13
spare_02     2229.1    1490.6       16.3     13
spare_03       28.5    1489.7       13.6     13
spare_04      828.7      13.0       15.6     13
spare_05     1428.5    1490.6       16.3     13
spare_06     1547.9      12.8       15.6     13
spare_07      708.6    1489.7       13.6     13
spare_08     1828.8    1011.2       13.6     13
spare_09      562.1     570.4       13.6     13
spare_10     2082.6     528.5       10.6     13
spare_11      269.5    1011.8       20.2     13
spare_12     1562.4     530.4       16.3     13
spare_13      748.2    1011.6       13.6     13
spare_14      429.4      12.8        9.7     13
spare_15     2225.2    1010.0       13.8     13
spare_16     1829.3    1490.4       10.9     13
spare_17     1428.3    1011.4       16.6     13
spare_18     1188.2      12.8       15.6     13
spare_19     1068.9    1490.6       10.9     13
spare_20      882.3     529.6       13.6     13
spare_21     1868.6      13.0        9.2     13
spare_22      349.1    1490.6       10.9     13
spare_23     1642.9     810.4       10.9     13
spare_24     1028.0    1011.2       13.6     13
spare_25     1282.3     529.6       13.6     13
spare_26      802.3     769.8       10.9     13
spare_27      562.5     851.4       10.9     13
spare_28     1401.9     769.8       12.4     13
spare_29     1841.7     528.5       15.6     13
spare_30       28.5    1012.3       13.6     13
spare_31     1242.2     929.4       13.6     13
spare_32      228.7      12.3       15.2     13
=========  ========  ========  =========  =====

On the final DEF of run signoff-1.1 the script found 33 complete groups of
the same 13 fixed cells, which ``make spare-cells`` requires of the latest
layout. Release 1.5 wires some of these cells into the ingress hold, and
section 15.5 lists the cells used and those left in each group.

13. Limits of the sign-off
==========================

The sign-off and the runs before it leave out or estimate the items below.
Each is a limit of the work done so far and not a failure, except the
misses of the timing view check.

* Paths through the macros, their power and the drop rest on the typical
  views, scaled to each corner by derates (section 11).
* The drop is static and stops at the block's pins (section 9.2).
* There is no metal fill and no density check (section 10).
* The DRC takes the SRAM macros as black boxes from the kit. The router's
  own checker skips some LEF58_ENCLOSURE rules and holds nets with a
  non-default rule to the LEF's spacing. The KLayout deck ran on the whole
  GDS and found nothing.
* The register skew of ``clk`` at ss_100C_1v60 is 0.572 ns in release 1.2
  (run signoff-1.2), above release 1.1's 0.339 ns and the 0.2 ns that was
  aimed at (section 4.1). The port registers stay within the limit of the
  sign-off, at most 0.215 ns from the mean.
* The check of the timing views misses its 10 ps bound on ``fr_ready``
  input hold at all three corners, in both modes. In release 1.2 the view
  gives a top 77.0 ps (ss_100C_1v60), 51.1 ps (tt_025C_1v80) and 19.9 ps
  (ff_n40C_1v95) less hold slack there than flat timing of the block
  (78.7, 56.4 and 33.3 ps in release 1.1). The view costs margin there and
  is never optimistic. The view's hold constraint for a rising ``fr_ready``
  is above the worst that flat timing finds for a rising ``fr_ready``,
  while its constraint for a falling one equals flat timing. The paths of
  ``fr_ready`` pass inverting gates before its registers, and the view
  writer has no option that changes this. This is a listed miss of the
  check (runs/signoff_1_2.rst, section 5).
* Every other slack of the check lies within 10 ps at every corner in
  release 1.2. The output setup of ``fr_data[30]``, 10.2 ps off in release
  1.1, is now within the bound, and the worst output setup is 8.7 ps at
  ``scan_out[2]`` (ss_100C_1v60).
* The crossing check is structural, and mode ``shift`` was not searched for
  crossings.
* Equivalence holds with ``scan_en`` at 0 and leaves the scan outputs out.
  The scan shift simulation covers the chains. Capture with ``test_mode``
  high is not a sign-off mode, the changes of ``scan_en`` and ``test_mode``
  are not timed, and no test patterns or fault coverage were made.
* The testbench runs ``clk`` at 12.8 ns only, and ``ring_clk`` at 100 ns
  except in one run (section 7).
* Two mutants survive the mutant check (29 of 30 caught over all modules
  and 19 of 20 in control logic), with the reason for each in
  doc/test_plan.rst, section 7.
* From release 1.5 the scan patterns do not cover the ``HOLD`` flop and the
  terms of the ingress hold (section 15.4).

14. The 64-queue derivative
===========================

``valance_sched_q64`` is the same scheduler with 64 queues in place of 48,
16 MODCODs by 4 service classes instead of 3, with 64 head tags in flops and
a 64-way tag minimum in the same 5-cycle pick loop (doc/plan.rst, section
13.1). Every unit is the same file in both blocks, and the derivative's top
is generated from the 48-queue top with only the module name and the default
of ``CLASSES`` changed. Every view names the cell ``valance_sched_q64``, so
both blocks can stand in one library. The two abstracts and the two sets of
timing views list the same 177 signal pins and two supply pins, with the
same names and directions, and the clocks, modes, resets and interfaces are
the same. What sections 5 to 7 describe at the ports therefore holds for
both blocks, but the cell counts and distances given there were measured on
``valance_sched`` only.

The derivative's figures below come from its closure layout (run
signoff-q64-closure, runs/signoff_q64_closure.rst), built from an empty
build folder, and those of ``valance_sched`` from the layout of release 1.2
(run signoff-1.2). In the derivative's sign-off run the checks frozen, levels
and record were not applicable. Setup is met with
+0.440 ns at ss_100C_1v60 and hold with +0.060 ns at ff_n40C_1v95 in both
modes, against +0.370 and +0.056 ns for ``valance_sched``. Release 1.3
(commit bf58403) carries these views, and its release run on the derivative
gave ``SIGNOFF PASS`` with 32 checks passed and nothing open (run
release-1.3-q64, runs/release.rst, section 4).

14.1 Outline
------------

The outlines of the two blocks are listed below, from the die area and rows
of each final DEF and the size of each abstract. The derivative's outline
follows the plan's rule from its own first placement (doc/plan.rst, section
13.3).

=======================  ============================  ============================
Item                     ``valance_sched``             ``valance_sched_q64``
=======================  ============================  ============================
Die (um)                 2,258.60 x 1,515.04           2,293.10 x 1,536.80
Die area                 3.422 mm2                     3.524 mm2
Core (um)                2,238.36 x 1,493.28           2,272.86 x 1,515.04
Core lower left (um)     (10.12, 10.88)                (10.12, 10.88)
Met5 obstruction (um)    x 10.12 to 2,248.48,          x 10.12 to 2,282.98,
                         y 23.68 to 1,494.08           y 23.68 to 1,521.28
=======================  ============================  ============================

The derivative is 34.50 um wider and 21.76 um taller. It uses the layers of
section 2.1, with 2,062 um of met5 wire (signoff-q64-closure), and its
abstract obstructs met1 to met4 over its routing and met5 over the whole
core, as that of ``valance_sched`` does.

14.2 Pins
---------

The pins stand on the same edges and layers as in section 2.2, with the same
pin shapes and the same least spacing on each layer. The spans of their
centres are listed below, measured from the pin section of each final DEF,
and each block's hand-off abstract gives the same centres. The x positions
are measured from the west edge and the y positions from the south edge of
the die.

=====  =====  ========================================================  =====  ==========================  ==========================
Edge   Layer  Pins                                                      Count  ``valance_sched`` (um)      ``valance_sched_q64`` (um)
=====  =====  ========================================================  =====  ==========================  ==========================
West   met3   ``tm_valid``, ``tm_desc[63:0]``, ``tm_ready``,            83     y 464.78 to 1,052.30        y 464.78 to 1,072.70
              ``acm_valid``, ``acm_update[15:0]``
East   met3   ``fr_valid``, ``fr_data[47:0]``, ``fr_ready``             50     y 944.18 to 1,050.26        y 968.66 to 1,072.70
North  met2   ``clk``, ``rst_n``                                        2      x 1,132.29 to 1,134.59      x 1,136.89 to 1,143.79
North  met2   ``ring_clk``, ``ring_rst_n``, ``ring_in_valid``,          20     x 1,090.89 to 1,166.79      x 1,113.89 to 1,164.49
              ``ring_in_data[7:0]``, ``ring_out_valid``,
              ``ring_out_data[7:0]``
South  met2   ``test_mode``, ``scan_en``, ``scan_in[9:0]``,             22     x 1,090.89 to 1,166.79      x 1,090.89 to 1,201.29
              ``scan_out[9:0]``
=====  =====  ========================================================  =====  ==========================  ==========================

The regions follow the larger outline. The band between the macro rows, which
holds the west and east pins, runs from y 463.10 to 1,073.00 um in the
derivative against 1,052.30 um, and the gap between the banks, which holds
the north and south pins, from x 1,090.20 to 1,202.90 um against
1,168.40 um. Both are read from the macro places of the final DEFs.

The middle of the derivative's north edge is at x 1,146.55 um. ``clk``
stands 2.76 um west of it (x 1,143.79 um) and ``rst_n`` 9.66 um west of it
(x 1,136.89 um), so both lie within 10 um of the middle, and ``ring_clk`` is
at x 1,129.99 um. In ``valance_sched`` ``clk`` is at x 1,134.59 um,
``rst_n`` at x 1,132.29 um and ``ring_clk`` at x 1,136.89 um, around a
middle at x 1,129.30 um. A chip floorplan drawn for one block must move its
channels on the north, east and south edges for the other. Every port's
cell stands within 21.9 um of its pin, and within 21.7 um of routed wire
(``make port-wires`` in run make-signoff-1.3-q64).

14.3 Supplies
-------------

The derivative has the supply pair and grid of section 3.1. Its final DEF
gives the same widths of met1 rails and met4 and met5 straps and the same
strap pitches, and its met5 straps are again the supply pins. The supply
pins of both blocks are listed below, from the pin sections of the final
DEFs, and the abstracts give the same shapes.

=====================  =======  =====  ======  ==========  ==================  ====================  ==========
Block                  Net      Layer  Shapes  Width (um)  x (um)              Centres in y (um)     Pitch (um)
=====================  =======  =====  ======  ==========  ==================  ====================  ==========
``valance_sched``      ``VDD``  met5   54      1.6         10.12 to 2,248.48   38.08 to 1,479.68     27.2
``valance_sched``      ``VSS``  met5   55      1.6         10.12 to 2,248.48   24.48 to 1,493.28     27.2
``valance_sched_q64``  ``VDD``  met5   55      1.6         10.12 to 2,282.98   38.08 to 1,506.88     27.2
``valance_sched_q64``  ``VSS``  met5   56      1.6         10.12 to 2,282.98   24.48 to 1,520.48     27.2
=====================  =======  =====  ======  ==========  ==================  ====================  ==========

The taller core holds one more strap of each net, and the straps end
10.12 um inside the die edge at the west and east as in ``valance_sched``,
so the chip's grid joins them as section 3.2 describes.

14.4 Clocks and port budgets
----------------------------

In the derivative ``clk`` drives 9,968 registers, the 66 spare flops among
them and 8,743 of them behind clock gates (8,933 and 7,724 in
``valance_sched``), and the same 20 macro clock pins. ``ring_clk`` drives the same 187 registers. The derivative's gates hang
lower in the tree, and each gate that stands over 50 um from the centre of
its registers is moved there before the tree is built
(runs/signoff_q64_closure.rst, section 3). The insertion delays of both
blocks are listed below, from the project's clock report of each final
layout with extracted parasitics. The skew is that of the registers, and the
port spread is the most that a port register stands from the registers'
mean.

============  ============  =====================  =========  =========  ================
Clock         Corner        Block                  Mean (ns)  Skew (ns)  Port spread (ns)
============  ============  =====================  =========  =========  ================
``clk``       ss_100C_1v60  ``valance_sched``      3.555      0.572      0.214
``clk``       ss_100C_1v60  ``valance_sched_q64``  3.963      0.356      0.171
``clk``       tt_025C_1v80  ``valance_sched``      1.959      0.329      0.150
``clk``       tt_025C_1v80  ``valance_sched_q64``  2.184      0.221      0.102
``clk``       ff_n40C_1v95  ``valance_sched``      1.299      0.228      0.092
``clk``       ff_n40C_1v95  ``valance_sched_q64``  1.451      0.152      0.070
``ring_clk``  ss_100C_1v60  ``valance_sched``      0.913      0.034      0.026
``ring_clk``  ss_100C_1v60  ``valance_sched_q64``  1.086      0.046      0.032
``ring_clk``  tt_025C_1v80  ``valance_sched``      0.521      0.028      0.021
``ring_clk``  tt_025C_1v80  ``valance_sched_q64``  0.611      0.030      0.020
``ring_clk``  ff_n40C_1v95  ``valance_sched``      0.352      0.022      0.017
``ring_clk``  ff_n40C_1v95  ``valance_sched_q64``  0.411      0.022      0.013
============  ============  =====================  =========  =========  ================

The derivative's ``clk`` arrives 0.408 ns later at ss_100C_1v60 with less
skew, and every port register of ``clk`` stands within the 0.5 ns that the
sign-off allows. Its macro clock pins arrive 0.039 ns (ss_100C_1v60), 0.004 ns
(tt_025C_1v80) and 0.001 ns (ff_n40C_1v95) earlier on average than its
registers, and the worst slew at a register clock pin is 116.8 ps at
tt_025C_1v80 (a spare flop), against the 150 ps that the sign-off allows.

The port budgets are the same constraints. The hand-off constraints of the
two blocks were compared line by line in both modes, and apart from the
comment at their head and the design name they differ only in the reference
pins of the port delays, which each block finds at its own mean arrival. The
derivative's are ``u_cfg_regs.g_queue[49].weight[6]$_DFF_PP0_/CLK`` for the
255 delays of ``clk`` and ``u_ring_node.out_shift[20]$_DFF_P_/CLK`` for the
41 of ``ring_clk``. Because each budget counts from that mean arrival, it
stands later at the derivative's clock pin. At ss_100C_1v60 a traffic
manager input must arrive within 5.8 + 3.963 = 9.763 ns of the edge at the
``clk`` pin, against 9.355 ns for ``valance_sched``.

The worst setup path of the derivative is the output path to ``scan_out[0]``,
which meets its 10 ns budget with 0.440 ns to spare, and the worst input path
into a register starts at ``scan_in[1]`` with 0.452 ns
(runs/signoff_q64_closure.rst, section 5.2). The slacks of each interface, as
section 4.2 tabulates them, were not tabulated for the derivative.

14.5 Timing views
-----------------

The derivative's views are written the same way as those of
``valance_sched`` (section 1). Each Liberty view is written in a session of
its own mode and corner from the extracted parasitics, without the driving
cell of the constraints, and the constraints of each mode are written with
all three corners loaded. The macros take the derates of section 11 in both
blocks.

The check of the timing views passed for the derivative in both modes at all
three corners, with 296 slacks each. The closest is the output setup of
``scan_out[2]`` at ss_100C_1v60 in mode ``func``, which the views give 9.2 ps
less than flat timing of the block, 0.8 ps inside the 10 ps bound
(runs/signoff_q64_closure.rst, section 4). The cause of that gap was not
removed, and a longer wire behind a port cell in a later layout can take it
over the bound. Unlike ``valance_sched`` (section 13), the derivative has no
miss at ``fr_ready`` input hold.

14.6 Scan
---------

Both blocks have ten chains on the same ports, nine on ``clk`` and one on
``ring_clk``, with no inverter on any chain. The flop counts are listed
below, from the committed chain view of each block.

=======  ============  =================================  =================================  ===================================
Chain    Clock         ``valance_sched``                  ``valance_sched_q64``              Ports
=======  ============  =================================  =================================  ===================================
0 to 8   ``clk``       985 or 986 each, 8,867 in all      1,100 or 1,101 each, 9,902 in all  ``scan_in[8:0]``, ``scan_out[8:0]``
9        ``ring_clk``  187                                187                                ``scan_in[9]``, ``scan_out[9]``
=======  ============  =================================  =================================  ===================================

The derivative orders its chains by clock gate. Within each chain's band the
flops behind one clock gate form one unit, and the chain visits every flop
of a unit before it leaves it. Few shift hops then run between two branches
of the tree, and the closure layout holds 78 hold buffers against 177 in
``valance_sched`` (runs/signoff_q64_closure.rst, section 2). The flop order
therefore differs from that of ``valance_sched``, and test patterns must be
made from the derivative's own chain view. One load of its core chains takes
1,101 cycles, 55.1 us at 20 MHz, against 986 cycles (49.3 us).

14.7 Memories
-------------

The final DEFs of both blocks hold the same ten SRAM macros under the same
instance names. Nine are ``sky130_sram_1kbyte_1rw1r_32x256_8`` (the eight
words of the four descriptor banks and the frame list) and one is
``sky130_sram_1kbyte_1rw1r_8x1024_8`` (the terminal map). The arrangement is
the same, and in the derivative the upper bank row stands 20.70 um higher and
the two east columns 34.50 um further east. The typical-only views, their
derates and the pin limits of section 11 apply to both.

14.8 Power and IR drop
----------------------

Power on the workload in mode ``func`` at tt_025C_1v80 is listed below by
group, from the sign-off's power check of each run. The workload simulates
549.4 us in the derivative and 513.6 us in ``valance_sched``.

=====================  ===============  =====================
Group                  signoff-1.2      signoff-q64-closure
                       (mW)             (mW)
=====================  ===============  =====================
SRAM macros            80.2             80.3
Clock tree             7.2              10.0
Sequential             6.2              6.6
Combinational          4.4              4.9
Total                  98.0             101.8
=====================  ===============  =====================

The macros' share holds the same 50.0 mW that the sign-off configuration adds
for the ten macros. The derivative's standard cells take 21.5 mW against
17.8 mW, and its ``clk`` tree buffers 9.08 mW against 6.49 mW
(``make area-power``, runs/signoff_q64_closure.rst, section 5.3). The clock tree
group of the sign-off holds the tree buffers and the 453 clock gates, which
take 0.84 mW. Leakage is 0.095 mW of the total. At 1.8 V the derivative's
total is a mean current of 56.6 mA, against 54.5 mA.

The static drop was analysed as in section 9.2, with the derivative's 55
``VDD`` and 56 ``VSS`` pin shapes held at the ideal supply. The worst drop on
each rail is listed below.

=======  =====================  ==========  ==============  ================================================
Rail     Block                  Drop (mV)   Drop (% of      Place
                                            1.8 V)
=======  =====================  ==========  ==============  ================================================
``VDD``  ``valance_sched``      0.714       0.040           Frame list macro, at (1,958.45, 761.15) um
``VDD``  ``valance_sched_q64``  0.701       0.039           Descriptor bank 0, word 0 macro, at
                                                            (300.15, 1,271.75) um
``VSS``  ``valance_sched``      0.625       0.035           Descriptor bank 2, word 0 macro, at
                                                            (300.15, 264.35) um
``VSS``  ``valance_sched_q64``  0.713       0.040           Terminal map macro, at (287.91, 771.17) um
=======  =====================  ==========  ==============  ================================================

14.9 Limits of the sign-off
---------------------------

The limits of section 13 apply to the derivative as well, with the
differences below.

* The ``clk`` insertion at ss_100C_1v60 is 3.963 ns, over the derivative's
  aim of 3.555 ns, while its register skew of 0.356 ns meets the aim of
  0.365 ns (runs/signoff_q64_closure.rst, section 3.4).
* The check of the timing views has no listed miss and passes with 0.8 ps
  to spare (section 14.5).
* The mutant check caught 29 of 30 over all modules and 19 of 20 in control
  logic, with ``selector.sv:61`` and ``cfg_regs.sv:181`` surviving
  (doc/test_plan.rst, section 7).
* The project's own checks (equivalence of the final netlist with the RTL,
  scan shift, resets, port cells, spare cells and the absence of the 512x32)
  passed on this layout in run make-signoff-1.3-q64 (runs/release.rst,
  section 4).

15. Ingress hold and drain
==========================

Release 1.5 adds the register ``INGRESS`` to both blocks (interface, section
7.3). Its bit ``HOLD`` keeps ``tm_ready`` low while everything else runs on,
and its bit ``EMPTY`` shows when the block holds no descriptor, frame or
beat. Before it the only way to stop acceptance was to stop the traffic
manager. A core reset loses every queued descriptor and open frame, and in
release 1.4 ``tm_ready`` rose at cycle count 1,025 after the clear with every
terminal disabled, so descriptors offered then were dropped as
``DROP_DISABLED`` until the map had been written again, about 2.2 ms for
1,024 entries over the ring. With ``HOLD`` the block is drained before a
reset or a rewrite of the map and brought up again without a drop.

The change is made in metal alone on the released layouts, ``valance_sched``
at release 1.2 and ``valance_sched_q64`` at release 1.3. Every cell, the
placement, the pins and the outline stay as released, and so do the scan
chains.

15.1 Bring-up after a reset
---------------------------

A core reset sets ``HOLD``, so ``tm_ready`` stays low after the clear until
the ring master clears it. The ring master brings the block up in the order
below.

1. It reads a register until the response is done, which shows that the
   clear has ended.
2. It writes the terminal map, and every configuration register whose reset
   value does not serve.
3. It writes ``INGRESS`` with bit 0 clear. ``tm_ready`` rises at edge W+1 of
   this write, and the first descriptor can be accepted at W+2 (interface,
   section 8.1).

A ring reset leaves ``HOLD`` as it was and needs no bring-up of its own.

15.2 Drain
----------

A drain empties the block without losing a descriptor, before a core reset
or a rewrite of the terminal map. The ring master takes the steps below.

1. It writes ``INGRESS`` with bit 0 set. A descriptor can still be accepted
   at edge W+1 of the write and none from W+2 on, and every descriptor
   already accepted is scheduled and sent as usual.
2. It may write each ``BOUND`` to 0, so that every open frame is late at
   once and closes within 12 cycles while its MODCOD has a free entry.
   Otherwise an open frame whose queues are empty waits for its latency
   bound.
3. It reads ``INGRESS`` until bit 1 (``EMPTY``) is 1. Every access after
   the write of step 1 is decoded well after its edge W+2, because an
   access takes more than 20 ring cycles.
4. It resets the core, or rewrites the terminal map. After a rewrite
   without a reset it writes back any ``BOUND`` that step 2 changed, and
   then clears ``HOLD``.

While ``HOLD`` is 1, picks, closes, the output, ACM updates and ring
accesses go on, so an ACM update during the drain still rewrites the map.

15.3 Drain time
---------------

The drain's time is bounded only while the framer takes beats. ``fr_ready``
may stay low for any time (interface, section 5.2), and while it is low the
drain has no bound. While the framer takes every beat, the drain ends
within the sum of the three parts below, counted from edge W of the write
that sets ``HOLD``.

======  ==========================================  ==================================================
Part    Work left at W                              Time with ``fr_ready`` high
======  ==========================================  ==================================================
Picks   The descriptors in the store, 1,024 less    5 cycles a pick under backlog (``MAX_PICK``,
        ``FREE_ROWS`` and at most 1,024, one of     interface, section 7.2), and 10 cycles from W+1 to
        them possibly accepted at W+1               the pick of a descriptor accepted there, at most
                                                    5,130 cycles (65.7 us)
Closes  Up to 16 open frames                        12 cycles after the last pick with every
                                                    ``BOUND`` at 0. Otherwise the MODCOD's bound after
                                                    the frame's first pick and 12 cycles more, 7,825
                                                    cycles (100.2 us) at the reset value and 65,547
                                                    cycles (839.0 us) at the largest
Beats   The frames in the frame list, at most 16    A frame of n packets takes 1 + ceil(n / 2) beats,
        open, 32 closed and the one being sent      so 49 frames with 512 handles take at most
        with 512 handles between them, and up to    49 + 280 = 329 beats. With the 6 already read,
        6 beats already read into the output        335 beats leave at one a cycle, and the last
                                                    header leaves 5 cycles after its take, 340 cycles
                                                    (4.4 us) in all
======  ==========================================  ==================================================

With all 1,024 rows in use the sum is 5,130 + 12 + 340 = 5,482 cycles
(70.2 us) with every ``BOUND`` at 0 and 5,130 + 7,825 + 340 = 13,295 cycles
(170.2 us) at the reset bounds. The ring master sees the end at its next
read of ``INGRESS``. From the request's first byte to the response's last
that read takes up to 25 ring cycles (2.5 us), because each frame is seven
bytes long and the response's first byte comes at most 12 ring cycles after
the request's last.

The sum holds for traffic that keeps some queue eligible in every cycle,
since only then do picks come every 5 cycles. A pick waits while its MODCOD
has no free closed-frame entry or the frame list no free block, until the
output takes a header or reads a block or a list-full close frees blocks
(interface, section 5.3). With the framer taking every beat each such wait
ends once the output has sent the frames ahead of it, but how often picks
wait depends on the lengths and MODCODs of the queued descriptors and on
the frames open at W, and the interface gives no figure for it. Such waits
add to the sum.

15.4 Scan
---------

The ``HOLD`` flop is a spare flop and stands on no scan chain (section 8).
Its next value is decoded from scan flops of the register access, so a
shift can load it. With ``test_mode`` high the hold is taken out of
``tm_ready`` and of the read data (interface, section 7.3), which keeps the
flop out of every scan flop during shift. Capture runs in mode ``func`` with
``test_mode`` low (section 8), where the flop's value reaches the D input of
``tm_ready`` and bit 0 of the read data. In capture the flop must therefore
be treated as unknown, and the scan patterns do not cover the faults seen
only through those two points: those of ``tm_valid``, the clear, the
free-row compare and the ingress valid at the D input of ``tm_ready``, and
those of bit 0 of the read data, including the decode of ``INGRESS``. Such
a fault can be found only in functional mode, by a test that sets and clears
``HOLD`` with a descriptor offered and reads ``INGRESS`` back. The chains
keep their lengths and flop order, so patterns made for the released chains
load as before. Their expected captures must be simulated again on the
changed netlist, because a pattern that loads a decode of 0x0601 into the
registers' access now captures the response of a decoded register.

15.5 Spare cells used and changed views
---------------------------------------

The change uses 47 spare cells in 11 of the 33 groups of ``valance_sched``
and 51 in 13 groups of ``valance_sched_q64`` (runs eco-hold-48 and
eco-hold-q64, mapping of commit 7162097). The other groups are whole, and the groups used keep the
cells listed below for a later change. The groups of
``valance_sched`` are listed first.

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

The groups of ``valance_sched_q64`` are listed below. Groups 26 and 17 of
that block keep all their cells but are left out of changes, because the
router could not reach their pins past their tie wiring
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

Every hand-off view of section 1 is written again from the changed layout,
and ``handoff/`` and ``handoff_q64/`` hold those of release 1.5 with new
manifests. The pins, the outline and the abstract's blockages are those of
the release, so a top built on the release's LEF needs no change of its
floorplan. The Liberty views are written again from the changed layout, the
netlists have the same cells with new connections, and the GDS keeps its
base layers, met4 and met5 but for the nets of plan section 14.4. The
manifests of release 1.2 and 1.3, which the change's start database must
reproduce, stay in eco/hold/start.
