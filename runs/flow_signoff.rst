==================================================
Runs route-derates to route-eco: flow and sign-off
==================================================

1. Cause
========

Run signoff-first read hold at +0.079 ns at ff_n40C_1v95 and +0.262 ns at
ss_100C_1v60, where the flow's final report read +0.130 and +0.429 ns. The
flow's repairs therefore aimed at figures that sign-off did not find. On
the layout of signoff-first, with the flow's SPEF and constraints, the gap
was taken apart one input at a time.

- Both corners were loaded in one session. Timed alone, hold at the fast
  corner fell from 0.130 to 0.088 ns.
- The constraints were read before the SPEF, so the reference pin of the
  port budgets (the register nearest the mean clock arrival) was chosen on
  wires without parasitics. With the SPEF read first, sign-off's own SPEF
  gave exactly its 0.079 and 0.262 ns of hold.
- The technology LEF gives the vias no resistance, and sign-off gives them
  the kit's figures (9.3 ohm a contact, 4.5 for via, 3.41 for via2 and
  via3, 0.38 for via4). With the flow's SPEF, hold at the fast corner was
  still 45 ps over sign-off's.

Three more causes were found on the layouts of this closure, listed below.

- The router's own extraction gave small nets about 17% more capacitance
  than sign-off's extraction, on the same layout and rules (median of
  41,219 nets), and clock nets a different share. None of its engine
  versions matched OpenROAD's.
- When the constraints are read a second time on new wires, a port budget
  with another reference pin is added to the first, and the worse binds.
- The router's timer read 42 ps less hold than sign-off at the output ports
  at tt_025C_1v80, from another reference pin and the other edge of its
  arrival, with the same SPEF and constraints.

2. Fix
======

The flow now writes the DEF of the routed and of the final stage, extracts
each corner's SPEF in OpenROAD with the same cut resistances and rules as
sign-off (``flow/extract.tcl``), and times the final layout in OpenROAD,
one mode and one corner a session, with the constraints read after the SPEF
and the SPEF read again after them (``flow/final_timing.tcl``). Stages that
read the constraints again clear the port budgets first. ``make
timing-compare`` sets the six sessions beside the figures of the last
sign-off run and fails on a gap over 25 ps, and ``make
timing-compare-negative`` shows it failing on a case 30 ps apart.

Hold is then repaired on that basis. A stage after detailed routing
(``flow/eco.tcl``) times the routed layout on the OpenROAD SPEF of both
corners, and where hold is under 0.15 ns it adds buffers with every other
cell locked, reroutes the nets that changed and checks the router and the
antennas again.

3. Runs
=======

Each run is the whole flow from synthesis at the commit named, set beside
``signoff run --only slack,electrical,clocks,sdc`` on the same layout. The
table gives the largest gap over the sessions of the flow's final report
(flow less sign-off, ns). Run signoff-first had a report of two corners in
one session, and the full sign-off run.

==============  =======  =======  =========================================  ======  ======
Run             Layout   Timing   Flow's final timing                        Setup   Hold
==============  =======  =======  =========================================  ======  ======
signoff-first   b2efa55  b2efa55  Two corners in one session, own SPEF       +0.000  +0.167
route-derates   7d12d5f  7d12d5f  One corner a session, own SPEF             +0.066  +0.047
route-extract   02ea9b6  3dc555e  OpenROAD SPEF, router's timer              -0.000  +0.001
route-eco       43881a6  43881a6  Hold repaired after routing, router timer  +0.001  -0.042
route-eco       43881a6  e98b1b8  OpenROAD SPEF and timer                    +0.000  +0.000
==============  =======  =======  =========================================  ======  ======

The sessions of run route-eco timed by the scripts of commit e98b1b8 are
listed below (ns).

======  ============  =======  =======  ========  ========
Mode    Corner        Setup    Hold     Sign-off  Sign-off
                                        setup     hold
======  ============  =======  =======  ========  ========
func    ss_100C_1v60  0.382    0.681    0.382     0.681
func    tt_025C_1v80  1.360    0.313    1.360     0.313
func    ff_n40C_1v95  1.734    0.170    1.734     0.170
shift   ss_100C_1v60  21.297   0.689    21.297    0.689
shift   tt_025C_1v80  22.874   0.313    22.874    0.313
shift   ff_n40C_1v95  23.349   0.170    23.349    0.170
======  ============  =======  =======  ========  ========

In run route-eco the repair after routing found 0.113 ns of hold at the
fast corner, under its 0.15 ns, and added 2,485 buffers. Hold at that corner
rose to 0.170 ns at sign-off, and setup at the slow corner stayed at 0.382
ns. The router's timer still drives that repair, and it reads the output
ports' hold up to 42 ps lower than sign-off, so the repair errs on the safe
side there.

4. Open
=======

The pre-route stages still estimate with the router's own models, whose
slack differed from the extracted figures by up to 0.27 ns of clock arrival
at the slow corner. The repair after routing covers hold, and setup is met
with 0.38 ns at the slow corner, so no setup repair runs after routing.
