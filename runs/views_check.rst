===================================================
Run views-check: hand-off views and their timing
===================================================

1. What was run
===============

The hand-off views were written from the routed layout of commit b2efa55,
the layout of runs signoff-first and signoff-second, with the scripts of
commit 6994505. Neither synthesis nor layout was run again. The targets
below ran at four threads, with the wall time of each.

==========================  ==========  ===============================================
Target                      Wall time   Result
==========================  ==========  ===============================================
``make handoff``            96 s        19 files in ``build/flow/handoff``
``make handoff-repeat``     235 s       every view written and the GDS merged a second
                                        time, 19 of 19 files equal byte for byte
``make views-check``        589 s       PASS, every compared slack within 10 ps (23 s
                                        when the flat results are kept)
``make handoff-tests``      7 s         each check fails on its bad input
==========================  ==========  ===============================================

The sign-off command compared the views too, with ``handoff/`` filled by
``make handoff-update`` for the run and emptied again, since the views are
committed only from the final layout:

::

    signoff run signoff/valance_sched.toml --only rebuilt --out build/signoff_rebuilt
    PASS  rebuilt      19 of 19 items passed, 3 s
            pass handoff/valance_sched.func.ff_n40C_1v95.lib: 0 entries differ from build/flow/handoff/valance_sched.func.ff_n40C_1v95.lib
            pass handoff/valance_sched.gds.gz: equals build/flow/handoff/valance_sched.gds.gz

2. Views
========

The files of ``build/flow/handoff`` are listed below. Those over 2 MB are
compressed, so the folder holds 85 MB, of which 70 MB are SPEF.

=============================================  ========  ============================================
File                                           Size      Contents
=============================================  ========  ============================================
``valance_sched.MODE.CORNER.lib`` (6 files)    0.37 to   Timing view, one session for each mode and
                                               0.42 MB   corner, without the driving cell
``valance_sched.MODE.sdc`` (2 files)           76 kB     Constraints of the mode as read with the
                                                         parasitics of all three corners
``valance_sched.lef.gz``                       1.0 MB    Abstract
``valance_sched.v.gz``, ``.pg.v.gz``           1.0 MB    Final netlist, without and with supply pins
                                               each
``valance_sched.scan_chains.txt``              0.7 MB    Ports, clock, length and flop order of the
                                                         10 chains
``valance_sched.CORNER.spef.gz`` (3 files)     23 to     Parasitics of the final stage
                                               24 MB
``valance_sched.gds.gz``, ``.gds.sha256``      11.8 MB   Merged GDS and its checksum
``setup_kit.sh``, ``README.rst``               small     Set-up script, and the list of files
=============================================  ========  ============================================

The abstract has what the top needs from it. Every input that reaches a gate
carries ``ANTENNAGATEAREA``, every output ``ANTENNADIFFAREA``, and the 25
inputs with a repair diode carry both. The 24 unread inputs carry none, as
they reach no gate. VDD and VSS lie on met5 alone, and obstructions cover
li1 to met5 and the wells. ``scripts/check_abstract.py`` checks this on every
build, so no antenna figure had to be added.

The ``func`` and ``shift`` views differ only in the recovery arcs of
``rst_n`` and ``ring_rst_n`` (that of ``ring_rst_n`` by 0.41 ns at
tt_025C_1v80), since shift mode bypasses the reset synchronizers. Both are
kept. The scan chain file traces each chain from its scan_in port through
buffers and inverters to its scan_out port, and agrees with the stitch
report in length (984 or 985 flops on ``clk`` in chains 0 to 8, 187 on
``ring_clk`` in chain 9). No chain inverts, and no falling-edge flop was
found.

3. Repeatability
================

Written twice, the views differed only in the GDS, whose library and cell
records carry the time of writing. The merged GDS of the second run
differed from the first in 3,204 bytes. ``flow/handoff.py`` sets those
dates to zero, replaces each writer's stamp with a header of the project,
clears the program and version fields of the SPEF, and compresses with
gzip without a name or a time. The sessions were also seen to give the same
Liberty, LEF, constraints and netlist at two and at four threads.

4. Timing check
===============

Each Liberty view is timed in a top that holds the block as one cell, with
the budgets of the constraints as the flat timer read them. A budget that
counts from the block's reference register counts from the clock edge in
the top, moved by that register's late arrival for ``-max`` and its early
arrival for ``-min``. The routed block is timed flat with its netlist and the
flow's SPEF, one corner a session. Both sides report the worst setup and
hold slack from every input and to every output, which gives clock to
output, and from ``fr_ready`` through to any output.

The views were written without the driving cell, so they are judged with
ideal drivers on both sides, within 10 ps. The tables are interpolated in
the top where flat timing calculates each arc, and a port path crosses a
clock arc and a data arc of the view. The bound stays below the delay of the
clock port's driving cell, which a view written with it would count into
every arc. That delay is 36 ps at ff_n40C_1v95 and 103 ps at ss_100C_1v60,
from the mean clock arrival at the registers with and without it. With the ``buf_4`` driver
of the constraints, the differences are reported only.

The bound of the resets (a maximum delay that leaves out clock latency)
cannot be held by a view, whose recovery arc includes the latency. They are
timed once more against their clocks with that bound taken off, on both
sides, and compared as reset recovery.

The worst differences at each corner are given in the tables below, as top
minus flat, so a positive figure means the view gives more slack. Both
modes give the same figures except for reset recovery. 78 inputs and 69
outputs have paths, 2 reset recoveries are compared, and ``fr_ready`` has no
path to any output in either.

The figures at ss_100C_1v60 are these.

===========================  ========================  ========================
Check                        Ideal drivers             Driver of the
                             (judged)                  constraints
===========================  ========================  ========================
Input setup                  +1.3 ps acm_update[0]     -54.2 ps tm_valid
Input hold                   -1.5 ps acm_update[10]    +64.7 ps tm_valid
Clock to output, setup       -7.4 ps fr_data[32]       -7.5 ps fr_data[32]
Clock to output, hold        -3.1 ps ring_out_valid    +2.1 ps scan_out[0]
Reset recovery, func         +0.7 ps rst_n             +1.0 ps rst_n
Reset recovery, shift        -1.8 ps rst_n             -1.5 ps rst_n
===========================  ========================  ========================

The figures at tt_025C_1v80 are these.

===========================  ========================  ========================
Check                        Ideal drivers             Driver of the
                             (judged)                  constraints
===========================  ========================  ========================
Input setup                  +0.5 ps scan_in[0]        -30.0 ps tm_valid
Input hold                   -0.6 ps tm_desc[25]       +39.7 ps tm_valid
Clock to output, setup       -1.5 ps fr_data[18]       -2.7 ps fr_data[18]
Clock to output, hold        -2.3 ps fr_data[13]       -1.3 ps fr_data[13]
Reset recovery, func         +0.6 ps rst_n             +0.7 ps rst_n
Reset recovery, shift        -0.5 ps rst_n             -0.5 ps rst_n
===========================  ========================  ========================

The figures at ff_n40C_1v95 are these.

===========================  ========================  ========================
Check                        Ideal drivers             Driver of the
                             (judged)                  constraints
===========================  ========================  ========================
Input setup                  +0.4 ps tm_desc[25]       -12.7 ps tm_valid
Input hold                   -0.4 ps tm_desc[25]       +12.0 ps tm_desc[18]
Clock to output, setup       -1.6 ps scan_out[3]       -1.9 ps scan_out[3]
Clock to output, hold        -1.8 ps fr_valid          -1.5 ps fr_valid
Reset recovery, func         +0.1 ps ring_rst_n        +0.2 ps ring_rst_n
Reset recovery, shift        +0.1 ps ring_rst_n        +0.2 ps ring_rst_n
===========================  ========================  ========================

The check failed as it should on its bad inputs (``make handoff-tests``).
A view that times ``fr_ready`` against the falling edge
(``tests/cases/view_wrong_edge.sed``) and the slow view given at the fast
corner, as a session with both corners loaded would write it, gave:

::

    FAIL fr_ready input_hold: flat 0.273, top 6.673 ns, over tolerance
    FAIL fr_ready input_setup: flat 5.257, top -1.143 ns, over tolerance
    FAIL tm_ready output_hold: flat 0.497, top 3.643 ns, over tolerance
    check_views: FAIL 295 slacks with ideal drivers differ by more than 10 ps, or have a path on one side only

The abstract check failed on ``tests/cases/abstract_spoilt.sed``, which
drops the gate area of ``fr_ready`` and moves VDD to met4.

5. The closing layout
=====================

The views committed in ``handoff/`` were written from the layout of run
signoff-closing (commit e7e0b2b), whose SPEF comes from the same extraction
as sign-off's. ``make handoff-repeat`` again found 19 of 19 files equal
byte for byte, and ``make handoff-tests`` saw each check fail on its bad
input. ``make views-check`` failed on one port at two corners, in both modes,
as listed below (top less flat, ns).

=============  =============  ==========  =======  =======  ==========
Mode           Corner         Slack       Flat     Top      Difference
=============  =============  ==========  =======  =======  ==========
func, shift    ss_100C_1v60   fr_ready    0.921    0.908    -0.013
                              input hold
func, shift    ff_n40C_1v95   fr_ready    0.203    0.192    -0.011
                              input hold
=============  =============  ==========  =======  =======  ==========

Every other slack lies within 10 ps with ideal drivers (at most 2.9 ps at
tt_025C_1v80, on ``fr_data`` output hold). The view is pessimistic here,
giving the top 11 to 13 ps less hold than flat timing. Since run
views-check, the repair after routing put a hold buffer on ``fr_ready``
ahead of its 57 loads. This is a listed miss of the check, which stays at
10 ps. A top that holds the view times ``fr_ready`` hold 13 ps short of the
block's own timing, which costs margin and is never optimistic.

6. What stays open
==================

- With the driver of the constraints, the top reads up to 54 ps less setup
  slack and up to 65 ps more hold slack than flat timing at ss_100C_1v60 (12
  inputs over 10 ps), and up to 12 ps more hold slack at ff_n40C_1v95 (3
  inputs), on inputs with long nets from pin to port buffer. The view gives
  each input one capacitance, so the top's driver sees the whole wire
  without its resistance. The buffer of ``tm_valid`` stands 548 um from its
  pin. On the closing layout the same comparison (reported only) gives up
  to 129 ps less setup and 94 ps more hold slack at ss_100C_1v60, and up to
  41 ps less setup and 37 ps more hold slack at ff_n40C_1v95, all worst on
  ``tm_desc[22]``. The least hold slack of a traffic manager input in flat
  timing at ff_n40C_1v95 is 0.226 ns (``tm_desc[25]``, run
  signoff-closing). Until the flow places port buffers nearer their pins, a
  top should keep 40 ps of hold margin at the block's inputs.
- ``fr_ready`` input hold in the view is 11 to 13 ps under flat timing on
  the closing layout, over the 10 ps bound (section 5).
- On the layout of run views-check the views and the SPEF came from the
  router's extraction, which read hold at ff_n40C_1v95 on ``scan_in[0]`` as
  0.124 ns where sign-off found 0.079 ns. The committed views come from the
  OpenROAD extraction, which equals sign-off's.
- The view check leaves out the resets' own bound, as above, and the SRAMs
  inside the block keep their typical-only views.
- ``valance_sched.v`` is a copy of the final stage's netlist, which was not
  written a second time, as that would rerun the layout.
- The SRAM derates inside the views are the constraints' bounds over all
  corners (0.553 early, 2.20 late), since the view sessions name no corner
  to the constraints. No port path passes through a macro.
