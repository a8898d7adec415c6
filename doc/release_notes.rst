=================================
Valance-SCHED release notes
=================================

1. Release 1.0
==============

Release 1.0 is the block ``valance_sched`` as handed to the chip: the
frozen RTL of commit 478bba6, the routed layout rebuilt from an empty build
folder at commit e7e0b2b, and the hand-off views of that layout under
``handoff/``. The views are the merged GDS, the final netlist with and
without supply pins, the abstract, a timing view for each mode and corner,
the SPEF of each corner, the constraints of each mode, the scan chains and
the set-up script (handoff/README.rst). The integration notes are
doc/integration.rst.

The layout passed the whole sign-off command in run signoff-closing
(runs/signoff_closing.rst). The release run of the command on the same
layout, ``signoff run signoff/valance_sched.toml --release`` at commit
0cad6d9, gave ``SIGNOFF PASS`` with 32 checks passed and nothing open, its
record check equal to the figures of run signoff-closing (runs/release.rst).
``make signoff`` rebuilds every result from a clean checkout, as section 4
describes.

2. Figures against the specification
====================================

The targets of the specification and the results of the release layout are
listed below, each with the run that gave it.

===============================================  =====================  ==================  ===============
Target                                           Specification          Measured            Run
===============================================  =====================  ==================  ===============
Clock                                            78.125 MHz (12.8 ns)   met at every        signoff-closing
                                                                        corner
Setup after routing, ss_100C_1v60                not negative           +0.382 ns           signoff-closing
Hold after routing, ff_n40C_1v95                 not negative           +0.170 ns           signoff-closing
Throughput                                       at least 15.6 M/s      15.625 M/s          signoff-closing
Pick to next pick                                at most 5 cycles       5                   signoff-closing
Descriptor to eligible head tag                  at most 9 cycles       7                   signoff-closing
Die area                                         3,355,000 to           3,421,869 um2       signoff-closing
                                                 3,430,000 um2
Placed cells                                     about 38,000           43,113              signoff-closing
Static IR drop                                   within 3% per rail     0.040% VDD,         signoff-closing
                                                                        0.035% VSS
Power on the workload, tt_025C_1v80              (no bound)             108.4 mW            signoff-closing
DRC and LVS of the merged GDS                    clean                  clean               signoff-closing
Mutants caught (sign-off bar)                    85% all, 70% control   29 of 30, 19 of 20  signoff-closing
Coverage of lines and branches (sign-off bar)    90% each               100%, 99.1%         signoff-closing
No 512x32 in any netlist, LEF or GDS             none                   none found          signoff-closing
===============================================  =====================  ==================  ===============

3. What is closed and what stays open
=====================================

Closed since the first sign-off pass are the following.

- Sign-off reads the kit's SRAM views as shipped, with the 201 address and
  mask pins listed as macro pins and driven to 0.3 ns by the flow (worst
  0.254 ns).
- The SRAM arcs carry corner derates from the kit's standard cells (late
  2.20 at ss_100C_1v60, early 0.553 at ff_n40C_1v95), and every macro path
  closes with them.
- The flow's final timing equals sign-off's in both modes at all three
  corners, and hold is repaired after routing on that basis, from 0.113 to
  0.170 ns at the fast corner.
- The reference model frees entries and blocks at the specified times, and
  the bench compares a model run with it.
- Four of six mutant survivors are caught, including the ring handshake at
  ring clocks of 14.3, 4.7 and 500 ns.
- The hand-off views are committed, repeat byte for byte, and are compared
  by the sign-off command.

The items that stay open are listed below, each with its reason.

- The ``clk`` tree has 0.277 ns of register skew at ss_100C_1v60, over the
  0.2 ns aim. The far ends of the band arrive 0.1 ns after the mean, and
  three changes to the tree made it worse (doc/plan.rst, section 10.4).
- The check of the timing views misses by 1 to 3 ps on ``fr_ready`` input
  hold, where the view is 11 to 13 ps pessimistic (runs/views_check.rst,
  section 5).
- Two mutants survive: a reset of ``memory_valid`` that only a reset with
  no clock edge could show, and a terminal-map acknowledge one core cycle
  later, which the specification allows (doc/test_plan.rst, section 7).
- The SRAMs have typical-only views, so macro timing, power and IR drop are
  estimates.
- The block has no metal fill and no density check, and its static drop is
  fed at its met5 pins with ideal supplies. Fill, density and the chip's own
  drop are left to the chip.
- Port buffers of some traffic manager inputs stand far from their pins
  (about 400 um of wire for ``tm_valid``). A top that drives these ports
  with the specification's ``buf_4`` reads up to 37 ps more hold slack at
  ff_n40C_1v95 from the views than flat timing gives, against at least
  0.226 ns of hold there, so it should keep 40 ps of hold margin at the
  block's inputs (runs/views_check.rst, section 6).

4. Rebuilding
=============

From a clean checkout, with the tools of ``tools/README.rst`` and the
sign-off command installed, ``make signoff`` runs synthesis, the layout,
the final equivalence, the project's own checks and their failing cases,
the hand-off views and their checks, the sign-off command in full, and the
check of the timing views, into an empty ``build/``. On a clean clone of
commit dce9c28 it took 44 minutes 21 seconds at eight threads, rebuilt the
same GDS and views, and gave ``SIGNOFF PASS``. It then ended with an error
from the check of the timing views, on its listed miss at ``fr_ready``
input hold (section 3).
