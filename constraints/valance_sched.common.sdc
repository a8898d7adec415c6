# ===========================================================================
# valance_sched.common.sdc
# Clock, port and crossing constraints of both modes
# ===========================================================================

# ---------------------------------------------------------------------------
# Clock margins
# ---------------------------------------------------------------------------
set_clock_uncertainty -setup 0.40 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ---------------------------------------------------------------------------
# Environment
# ---------------------------------------------------------------------------
# Every input, clocks included, is driven by a buf_4 and every output drives 10 fF (loads in pF).
# The hand-off timing views are written without the driving cell, which would
# otherwise be counted into every arc of the timing model
if {![info exists ::views_without_driver]} {
    set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
}
set_load 0.010 [all_outputs]

set_timing_derate -cell_delay -early 0.95
set_timing_derate -cell_delay -late  1.05
set_timing_derate -net_delay  -early 0.95
set_timing_derate -net_delay  -late  1.05

# The SRAMs have a typical view only. Their delay and check arcs are scaled to the corner by the largest
# ss/tt and the smallest ff/tt delay ratio of a set of standard cells, with the 5% of the cells on top,
# and never by less than 10%. A session that loads several corners, or names none in SIGNOFF_CORNER,
# takes the slow late and the fast early derate, which bounds every corner.
set sram_derates [dict create \
    ss_100C_1v60 {0.900 2.200} \
    tt_025C_1v80 {0.900 1.100} \
    ff_n40C_1v95 {0.553 1.100} \
    bounds       {0.553 2.200}]
set sram_corner bounds
foreach name {::SIGNOFF_CORNER ::env(SIGNOFF_CORNER)} {
    if {[info exists $name] && [dict exists $sram_derates [set $name]]} { set sram_corner [set $name] }
}
lassign [dict get $sram_derates $sram_corner] sram_early sram_late
set sram_cells [get_lib_cells */sky130_sram_*]
set_timing_derate -cell_delay -early $sram_early $sram_cells
set_timing_derate -cell_delay -late  $sram_late  $sram_cells
set_timing_derate -cell_check -late  $sram_late  $sram_cells

# The SRAMs' hold times are negative (-0.056 ns), and sign-off multiplies them by the early check factor.
# With 1.10 it asks -0.062 ns, 10% under the view, where the fast corner's 0.553 would ask -0.031 ns, so
# its hold check at the macro inputs is looser than the view. Sign-off reads an early check factor under
# one as easing, so 1.10 stands here as a listed miss, and hold at the macro inputs is judged by the path
# report, which times them at the fast corner with 0.553.
set_timing_derate -cell_check -early 1.10 $sram_cells

# The kit's 0.04 ns limit on the SRAM address and mask pins is met by no cell. The timer takes no slew
# limit on pins, so these pins are held to the design's 1.0 ns here, and the flow's own copy of the SRAM
# views sets 0.3 ns on them in place of 0.04 ns.
set_max_transition 1.0 [current_design]

# ---------------------------------------------------------------------------
# Port budgets
# ---------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set ring_outside [at_mean_arrival ring_clk]

# Read and ignored bits of the descriptor and the ACM update
set tm_read   {tm_valid}
set tm_unread {}
for {set bit 0} {$bit < 64} {incr bit} {
    if {$bit < 42} { lappend tm_read "tm_desc\[$bit\]" } else { lappend tm_unread "tm_desc\[$bit\]" }
}
set acm_read   {acm_valid}
set acm_unread {}
for {set bit 0} {$bit < 16} {incr bit} {
    if {$bit < 14} { lappend acm_read "acm_update\[$bit\]" } else { lappend acm_unread "acm_update\[$bit\]" }
}

# Traffic manager, west
set_input_delay  {*}$core_outside -max 5.8 [get_ports $tm_read]
set_input_delay  {*}$core_outside -min 0.0 [get_ports $tm_read]
set_output_delay {*}$core_outside -max 5.1 [get_ports tm_ready]
set_output_delay {*}$core_outside -min 0.0 [get_ports tm_ready]

# ACM update, west
set_input_delay  {*}$core_outside -max 5.1 [get_ports $acm_read]
set_input_delay  {*}$core_outside -min 0.0 [get_ports $acm_read]

# The ignored bits drive nothing. They get their budgets without a reference pin, because with one the
# timer takes each such port for an endpoint that no check covers once the tree is built.
set_input_delay  -clock clk -max 5.8 [get_ports $tm_unread]
set_input_delay  -clock clk -min 0.0 [get_ports $tm_unread]
set_input_delay  -clock clk -max 5.1 [get_ports $acm_unread]
set_input_delay  -clock clk -min 0.0 [get_ports $acm_unread]

# Framer, east
set_input_delay  {*}$core_outside -max 4.5 [get_ports fr_ready]
set_input_delay  {*}$core_outside -min 0.0 [get_ports fr_ready]
set_output_delay {*}$core_outside -max 3.8 [get_ports {fr_valid fr_data[*]}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {fr_valid fr_data[*]}]

# Register ring, north
set ring_budget [expr {0.5 * $ring_period}]
set_input_delay  {*}$ring_outside -max $ring_budget [get_ports {ring_in_valid ring_in_data[*]}]
set_input_delay  {*}$ring_outside -min 0.0          [get_ports {ring_in_valid ring_in_data[*]}]
set_output_delay {*}$ring_outside -max $ring_budget [get_ports {ring_out_valid ring_out_data[*]}]
set_output_delay {*}$ring_outside -min 0.0          [get_ports {ring_out_valid ring_out_data[*]}]

# ---------------------------------------------------------------------------
# Crossings and asynchronous resets
# ---------------------------------------------------------------------------
# The ring handshake and its held address and data cross between clk and ring_clk through two-flop
# synchronizers. The data is held until acknowledged, so these paths are bounded at one core period from
# launch to capture and are never hold-checked.
set crossing_bound $core_period
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk] $crossing_bound
# Held data needs no hold check across the asynchronous clocks.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
# As above, from the ring domain into the core.
set_max_delay -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk] $crossing_bound
# Held data needs no hold check across the asynchronous clocks.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# rst_n and ring_rst_n are asserted asynchronously and released through their own domain's synchronizer.
# Each is given to its own clock so that no input is left without a delay, then bounded at one period of
# that clock and left without a hold check.
set_input_delay {*}$core_outside 0.0 [get_ports rst_n]
set_input_delay {*}$ring_outside 0.0 [get_ports ring_rst_n]
# The core reset is asynchronous, so its own bound replaces the clock's.
set_max_delay -ignore_clock_latency -from [get_ports rst_n] $core_period
# The raw core reset has no hold requirement against the clock.
set_false_path -hold -from [get_ports rst_n]
# As above, for the ring domain.
set_max_delay -ignore_clock_latency -from [get_ports ring_rst_n] $ring_period
# The raw ring reset has no hold requirement against the clock.
set_false_path -hold -from [get_ports ring_rst_n]
