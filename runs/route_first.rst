==========================================
Runs route-c3 and route-final: routing
==========================================

1. First route
==============

The clock trees, global routing and detailed routing were first run on the
placement of the 64-queue trial (run place-c4). The tree stage closed with
setup +0.057 ns and hold +0.110 ns, but global routing stopped over capacity
by 7 tracks, and by 5 after repair. The overflow lay at the lower right
corner of the terminal map and along the west edge channel, which the router
could fill only to 126 to 132% of its capacity.

::

    Error: global_route.tcl, 78 global_route: gcell edges over capacity by 1 tracks
    wire length 5.17 M um, tightest area 132% of what detailed routing can fill

2. Cause and fix
================

The placer had filled the 50 um edge channels with logic of the band: 2,464
cells stood in the south channel alone, among them the terminal map's ring
registers under bank 2 and the weight registers, and their nets climbed the
west channel back to the band. Selector cells in the channel below the
terminal map sent wires round its corner. Soft placement blockages now keep
global placement out of the edge channels beside the macro rows and out of
the channels between the band-end macros and the rows (flow/place.tcl);
legalization and repair may still use their rows.

The routing stages also changed on what their reports showed. Seven nets
into the SRAM ``addr1`` pins crossed the macros on met5, where no row lies
below a via4 for a diode, so signals now route on met1 to met4 and met5 is
left to the grid. This departs from the plan's signal layers. Estimates at
global route use the slow corner's extraction rules, after setup on the
scrubber-to-clock-gate paths read 0.6 ns worse once extracted. ``and2_0`` and
``conb_1`` get a free site on each side at legalization, after one npc.2
marker where ``and2_0`` abutted ``buf_1``.

3. Results
==========

Run route-final is the whole flow at commit acd75b2 from a clean checkout.
The figures before and after the blockages are listed below.

==============================  ====================  ====================
Figure                          Before (place-c4)     After (route-final)
==============================  ====================  ====================
Global-route overflow           5 tracks, stopped     0
Global-route wire length        5.17 M um             3.20 M um
Tightest area                   132%                  115%
Router violations               not run               0
Antenna nets                    not run               0
Setup at ss_100C_1v60           not run               +0.518 ns
Hold, worst of ss and ff        not run               +0.130 ns (ff)
Placed standard cells           46,222                40,766
Equivalence, final netlist      not run               proved
==============================  ====================  ====================

The lines below are from the final timing report and the project's clock
report of run route-final.

::

    setup_wns_ss_100C_1v60 0.518    hold_wns_ss_100C_1v60 0.429
    setup_wns_ff_n40C_1v95 1.753    hold_wns_ff_n40C_1v95 0.130
    p2_slack_ns 1.027               p3_slack_ns 2.964
    clk ss_100C_1v60 registers 8859  mean 3.392  skew 0.397  slew_max 0.180
    clk ss_100C_1v60 macro clock pins +0.039 ns from the mean of the registers
    ring_clk ss_100C_1v60 registers 187  mean 1.193  skew 0.010

The SRAM clock pins are sinks of the register tree, balanced with the flops.
After repair the pick address (P2) has 1.0 ns and the catching registers
(P3) 3.0 ns, and neither is the worst path of the block. A later macro clock
would move slack from P3 to P2 but take the same from the hold of every macro
input, which has about 0.2 ns at ff.

.. image:: img/route-final.png
   :width: 640
   :alt: Routed layout of run route-final

4. Not checked
==============

Power and static IR drop have not been run. Fill is fill cells only, with no
decap and no metal fill, and density was not checked. The tree builder
reports 0.37 to 0.40 ns of register skew at the slow corner against the
0.2 ns it was given. The slack figures rest on the typical-only SRAM views
with a 10% derate, so they are estimates.
