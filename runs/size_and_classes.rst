=============================================
Runs synth-c3, synth-c4, place-c4, place-c3
=============================================

1. Cell count and CLASSES
=========================

The first synthesis at full size was made with ``CLASSES`` = 4 (64 queues),
then repeated with 3, to set the queue count nearest the planned 38,000
placed cells. The cells of each unit at ``CLASSES`` = 4 are listed below,
from a synthesis that kept the hierarchy. Each count includes the unit's
macros.

===============  ======
Unit             Cells
===============  ======
selector         10,158
queue_mgr        9,995
frame_builder    8,223
cfg_regs         4,560
ingress          1,755
frame_out        831
ring_node        366
term_map         333
top              57
Total            36,278
===============  ======

The selector, queue manager, ingress and terminal map together took 17,365,
21,599 and 26,787 cells at 48, 64 and 80 queues in a synthesis of those units
alone, so the queue count moves about 2,300 cells for each service class.
The figures of the whole block are listed below.

=========  =======  ============  ===========  ==============  ============
Run        CLASSES  Synth cells   Registers    Cell area um2   Placed cells
=========  =======  ============  ===========  ==============  ============
synth-c4   4        35,958        10,089       451,624         n/a
synth-c3   3        31,350        9,054        406,273         n/a
place-c4   4        n/a           n/a          458,166         46,222
place-c3   3        n/a           n/a          455,569         39,414
=========  =======  ============  ===========  ==============  ============

Placed cells exclude the 11,556 to 13,050 tap cells and the macros. Placement
adds about a quarter to the synthesized count, in buffers from design repair,
the ``scan_en`` tree and setup repair. At 64 queues the block would place
46,222 cells, 22% over the plan. At 48 queues it places 39,414, 3.7% over.
Five classes would add a seventh tree level (R10) and move further away.
``CLASSES`` is therefore set to 3.

2. Outline at 48 queues
=======================

The outline comes from the rule of the plan: the area of the macros and
their halos plus the standard-cell area at the first placement over 0.46. At
48 queues the cells cover 0.406 mm2 with scan flops, and with a 25 um halo the
rule gives 3.268 mm2, less than the 3.30 mm2 that the macro stack needs
(2,229.1 x 1,481.5 um). The halo was raised to 28 um, which leaves rows of
14 um in the 70 um gaps between macros, the least that takes taps. The rule
then gives a core of 2,234.2 x 1,490.6 um (3.330 mm2, 1.50:1) around the same
arrangement, and the utilization stays at 46%.

::

    floorplan: cell area 406273 um2 (57136 of it scan), macros and halos 2443694 um2,
               core 2234.2 x 1490.6 um (3.330 mm2, 1.50:1), stack 2229.1 x 1481.5 um

3. Placement
============

Setup slack after global placement was -2.855 ns (TNS -92.3 ns) at 48 queues
and -4.040 ns at 64. In both the worst paths ran through the selector tree
between P0 and P1 (``u_selector.g_tree``), spread by the placer. Setup repair
at placement and legalization brought both inside the target of -0.64 ns.
The worst paths of run place-c3 after detailed placement are below.

::

    0.866 u_frame_builder.next_block[15][3]  -> scan_out[8]
    0.984 u_queue_mgr.g_queue[5].tag[12]     -> scan_out[1]
    0.990 u_ingress.s3_length[3]             -> u_ingress.s4_air_time[16]

The worst register-to-register path is the air-time multiplier of the ingress
at +0.990 ns. The worst path overall ends on a scan output, whose budget is
the project's own 10 ns. Hold at placement is +0.215 ns with ideal clocks.

4. Not checked
==============

The placement runs have no clock tree and no routing. Congestion was read
only from a trial global route of run place-c4, which overflowed at the band
centre and at the channel mouths. Soft placement blockages over the gaps
between macros cut the overflowing cells of the routing grid from 6,229 to
4,379 there, and the routing runs take that further. The slack figures rest on the typical-only SRAM views with a
10% derate, so they are estimates.
