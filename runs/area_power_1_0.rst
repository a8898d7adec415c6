==================================================
Area and power by kind of cell: release 1.0
==================================================

1. What was read
================

The final layout of run signoff-closing, which is release 1.0, holds 117,543
placed instances. Its stage DEFs, its synthesis netlist and the power table
that the sign-off command wrote for it were read by ``scripts/area_power.py``
(``make area-power``), and nothing was built again. The tables in section 3
are that script's output, copied unchanged.

The power table gives each instance's internal, switching and leakage power
on the workload run test=workload, in mode func at corner tt_025C_1v80, with
the typical Liberty of the cells and the SPEF extracted at that corner. The
table adds up to 58.373 mW. The sign-off total of 108.373 mW adds the 5.0 mW
per macro that the sign-off configuration sets for the ten SRAMs, which the
table does not hold.

2. Kinds
========

Each placed instance is put in exactly one kind by the rules below, taken in
order. The stage that added a cell is the first stage DEF that holds its
name. Placement and scan stitching write no DEF, so what they add first shows
in the DEF of detailed placement.

==================  =========================================================================
Kind                Rule
==================  =========================================================================
Fill and decap      LEF class CORE SPACER, not counted in standard-cell area
Macros              LEF class BLOCK, counted and given power only
Taps, antenna       LEF class CORE WELLTAP and CORE ANTENNACELL
Spares              Names that start with ``spare_`` (there are none in 1.0)
Hold repair         Buffers named ``holdN``, which is the name that every hold repair of the
                    router gives, by the stage that added them
Port cells          The first cells of each input port and the driver of each output port,
                    past any hold buffer, from the final DEF's nets; clk and ring_clk excluded
Clock tree          Buffers and inverters reached from a clock port through buffers,
                    inverters and clock gates that are not in the synthesis netlist
Logic               Cells of the synthesis netlist, flops at the area of their plain twin
Scan                The scan flops' area over their plain twin, and added buffers whose loads
                    are all SCD or SCE pins, scan outputs or other such buffers
Other repair        Every other added cell, and the area that resizing added to synthesis
                    cells
==================  =========================================================================

The script fails when an instance fits no kind, when an instance has no row
in the power table or a row names no instance, and when the kinds do not add
up to the DEF's cell count, its standard-cell area and the table's total.
``make area-power-negative`` shows it failing on a power table without the row
of one flop (``tests/cases/power_row_missing.sed``).

3. Results
==========

The cells, area and power of each kind in run signoff-closing are listed
below. Percentages of area are of the standard-cell area, and those of power
are of the table's 58.373 mW.

====================  ======  ==========  ========  ==========  =========
Kind                   Cells  Area (um2)  Area (%)  Power (mW)  Power (%)
====================  ======  ==========  ========  ==========  =========
Logic                  30667   346,071.9      69.0      11.764       20.2
Scan                     782    62,047.0      12.4       0.030        0.1
Clock tree, clk          934    19,479.9       3.9       8.562       14.7
Clock tree, ring_clk      14       350.3       0.1       0.048        0.1
Hold repair             2854    11,267.1       2.2       0.104        0.2
Other repair            7646    46,362.0       9.2       7.403       12.7
Port cells               153     1,222.4       0.2       0.152        0.3
Spares                     0         0.0       0.0       0.000        0.0
Taps                   11738    14,686.6       2.9       0.000        0.0
Antenna diodes            63       157.7       0.0       0.000        0.0
Standard cells         54851   501,644.9     100.0      28.063       48.1
Fill and decap         62682   353,427.7                 0.000        0.0
Macros                    10                            30.309       51.9
Total                 117543                            58.373      100.0
====================  ======  ==========  ========  ==========  =========

The hold buffers of each stage in run signoff-closing are listed below. The
counts equal those that each stage's hold repair reported in its log.

===============  =====  ==========  ==========
Stage            Cells  Area (um2)  Power (mW)
===============  =====  ==========  ==========
before the tree      0         0.0       0.000
9_cts              305     1,177.4       0.008
10_groute           64       241.5       0.002
11_eco            2485     9,848.2       0.093
Total             2854    11,267.1       0.104
===============  =====  ==========  ==========

Other repair in run signoff-closing is split below by stage and by sort.
Logic is the cells of the cones that setup repair rebuilt (named remapN), ties
are the tie cells split off for the macros' constant pins, and the
growth is the net area that resizing gave synthesis cells (5,515.3 um2 up on
1,478 cells, 1,238.7 um2 down on 360).

=========================  =======  =====  ==========  ==========
Stage                         Sort  Cells  Area (um2)  Power (mW)
=========================  =======  =====  ==========  ==========
6_place to 8_detail_place  buffers   5257    28,387.2       6.397
6_place to 8_detail_place    logic    745     4,645.7       0.033
6_place to 8_detail_place     ties     70       262.8       0.000
9_cts                      buffers    984     5,228.8       0.891
9_cts                        logic    552     3,234.4       0.033
10_groute                  buffers     25       251.5       0.041
11_route                   buffers     13        75.1       0.009
resizing                    growth            4,276.6
=========================  =======  =====  ==========  ==========

The clock power of run signoff-closing is split below. The power table gives
each instance's whole power only, so the registers' clock pins cannot be
taken apart from the rest of the register. The registers' 9.922 mW equals the
sign-off figure sequential_power_mw, and the tree buffers and clock gates
together equal clock_power_mw.

========  =========================================  =====  ==========
Clock                                          Part  Cells  Power (mW)
========  =========================================  =====  ==========
clk                                    tree buffers    934       8.562
clk                                     clock gates    310       0.666
clk                          registers (whole cell)   8859       9.834
clk                             macros (whole cell)     10      30.309
ring_clk                               tree buffers     14       0.048
ring_clk                                clock gates      0       0.000
ring_clk                     registers (whole cell)    187       0.088
both      tree buffers, synthesis buffers and gates              9.276
both                        sign-off clock_power_mw              9.276
========  =========================================  =====  ==========

4. What is not clean
====================

The scan line holds 57,089.8 um2 of scan flop area over the plain twins of
the 9,046 flops and 4,957.3 um2 of scan enable and chain buffers. The flops'
power stays with logic, since a cell's power cannot be split, and scan costs
little power on the workload because the workload holds scan_en low.

Port cells are found from the nets alone, so a port's first cell is whatever
stands there: 55 input and 52 output buffers of placement, 12 scan port
buffers of scan stitching, one port buffer added again by the tree stage, and
33 buffers of design and antenna repair that stand where the port buffer
stood or in front of it.
Ports scan_in[1] and scan_in[8] each have two first cells. The placement
port buffers left behind a repair buffer are counted as other repair, or as
scan for scan_en. Input ports acm_update[14:15] and tm_desc[63:42] drive
nothing and have no cell.

The standard-cell area of 501,644.9 um2 includes the taps. The sign-off
figure cell_area_um2 of 486,958.3 um2 leaves them out, and the two differ by
exactly the taps' 14,686.6 um2.

Resized cells that were added after synthesis count at their final size in
their own kind, since only synthesis cells have a size to grow from. Antenna
buffers of the global and detailed routes are counted as other repair.
