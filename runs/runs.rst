=====================
Valance-SCHED runs
=====================

The table below lists every run that decided something, with the stage it
reached and its figures. Slack is at ss_100C_1v60 with 5% derates, 0.4 ns
setup and 0.05 ns hold uncertainty, and ideal clocks before the clock tree.
Area is the standard-cell area with scan flops: at synthesis the synthesized
cells, after placement every placed standard cell, buffers and taps
included. Each run has a short record
beside this file.

.. csv-table:: Runs
   :file: runs.csv
   :header-rows: 1

The synthesis slack is the synthesis tool's own estimate with a layout
model. Run place-final is the CI flow on the RTL with the single-cycle close
and the tied-off queue tables, from a clean checkout. Run place-c3 was made
with ``CLASSES`` = 3 and a macro halo of 28 um
on top of commit 1c67f9a, the change that the next commit makes.
