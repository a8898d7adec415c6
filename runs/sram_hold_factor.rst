=========================================================
Runs rebuild-1.5-48 and rebuild-1.5-q64: SRAM hold check
=========================================================

1. What was run
===============

Both released layouts were rebuilt at commit 7e136c2 into empty build
folders, ``make layout`` and then ``make handoff`` for each block, at eight
threads. Their final timing repeats that of releases 1.2 and 1.3 (setup
+0.370 and +0.440 ns at ss_100C_1v60, hold +0.056 and +0.060 ns at
ff_n40C_1v95), and the start check of the change stage (``make ECO=hold
layout``) found their views equal to the release manifests, 7 of 7 at each
size. ``make views-check`` ran on the 48-queue block. At commit 5c18ccd,
whose constraints and route settings differ in comments alone, both layouts
were built again from synthesis, and their views again equal the release
manifests (``make ECO=hold eco-start``, 7 of 7 at each size).

On each rebuilt layout the worst hold path into a macro input was then timed
at ff_n40C_1v95, mode ``func``, with three early check factors on the SRAM
cells, once in the router's timer on the final database and once in
OpenROAD on the final DEF with the SPEF of the corner, as the flow's final
timing reads it, whose figures equal the sign-off's (runs/flow_signoff.rst). The session read the layout as
scripts/path_report.tcl and flow/route_common.tcl (``read_routed``) do, and
then ran the lines below for each factor.

.. code-block:: tcl

   set_timing_derate -cell_check -early $factor [get_lib_cells */sky130_sram_*]
   set path [lindex [find_timing_paths -path_delay min -group_path_count 1 \
       -sort_by_slack -to $macro_inputs] 0]
   report_checks -path_delay min -to [get_property $path endpoint] -format full -digits 4

2. Results
==========

The hold time that each timer took from the view (-0.056 ns) and the worst
slack into a macro input are listed below. The endpoint is
``u_frame_builder.u_frame_list.u_ram/csb0`` at 48 queues and ``wmask0[1]``
of the same macro at 64.

==============  ===========  ==============  ============  ==============  ============
Timer           Factor       Hold time, 48   Slack, 48     Hold time, 64   Slack, 64
==============  ===========  ==============  ============  ==============  ============
Router          1.0          -0.0560 ns      0.196 ns      -0.0560 ns      0.212 ns
Router          1.10         -0.0504 ns      0.191 ns      -0.0504 ns      0.206 ns
Router          0.553        -0.0310 ns      0.171 ns      -0.0310 ns      0.187 ns
OpenROAD        1.0          -0.0560 ns      0.196 ns      -0.0560 ns      0.212 ns
OpenROAD        1.10         -0.0616 ns      0.201 ns      -0.0616 ns      0.217 ns
OpenROAD        0.553        -0.0310 ns      0.171 ns      -0.0310 ns      0.187 ns
==============  ===========  ==============  ============  ==============  ============

The path report of each rebuilt layout gives the same slacks as the
router's rows for 1.10 and 0.553 (0.191 and 0.171 ns at 48 queues, 0.206
and 0.187 ns at 64).

``make views-check`` failed at 48 queues on ``fr_ready`` input hold alone,
as in release 1.2, with these lines of its report:

.. code-block:: text

   fr_ready          input_hold      1 ports  worst   -77.0 ps  (fr_ready)
   FAIL fr_ready input_hold: flat 0.983, top 0.906 ns, over tolerance
   check_views: FAIL 6 slacks with ideal drivers differ by more than 10 ps, or have a path on one side only

The six are that input in both modes at the three corners (77.0 ps at
ss_100C_1v60, 51.1 ps at tt_025C_1v80 and 19.9 ps at ff_n40C_1v95).

3. Diagnosis
============

OpenROAD multiplies the negative hold time by the factor, so the early
check factor of 1.10 in the constraints makes it ask -0.062 ns, 10% under
the view. The router's timer reads the same factor as -0.050 ns, 10% over
the view. The constraints, plan section 7.4 and the README had given the
router's figure as the sign-off's, so the sign-off's hold check at the SRAM
inputs is about 12 ps looser than they claimed. Nothing fails: every macro
input keeps 0.171 ns or more with the fast corner's 0.553.

The hold repair after routing runs in the router's timer, so its 19 ps for
the factor, the distance from -0.050 to -0.031 ns, is the true figure for
the repair. It does not show in the sign-off's check, which is 31 ps from
-0.031 ns.

4. What followed
================

The factor stays at 1.10 and the looser check is listed as a miss in
signoff/pending (key ``sram-hold-check``) and in the README. The constraints'
comment, plan sections 7.4 and 11.5, integration notes section 11 and the
route settings' comment now say what each timer asks. Setting the factor
under one would have changed the constraints of both released blocks and of
the layouts that release 1.5 is built on, and the sign-off reads such a
factor as easing (constraints at commit 02ea9b6), so it was not tried again
and the layouts were not changed.

5. What was not run
===================

No sign-off run was made on these layouts, and no run set the factor under
one. The factors were timed at ff_n40C_1v95 alone, and the SRAM figures rest
on the typical-only view, so they remain estimates.
