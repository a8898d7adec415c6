# ===========================================================================
# global_route.tcl
# Global route, repair and antenna repair
# ===========================================================================

source flow/route_common.tcl

set ::clock_tree_built 1
read_corners 9_cts
free_test_ports
set_placement_padding -masters $npc_padded_cells -left $place_padding -right $place_padding

# ---------------------------------------------------------------------------
# Global route
# ---------------------------------------------------------------------------
set_routing_layers -signal $min_route_layer-$max_signal_layer -clock $min_clock_layer-$max_route_layer
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# The router writes its congestion report only while gcell edges are over capacity, so a report left
# from an earlier run is removed first.
set congestion_file [report_file 10_groute].congestion
file delete -force $congestion_file $build_dir/10_groute.overflow.def
global_route -congestion_report_file $congestion_file -congestion_iterations 100 -allow_congestion -verbose

estimate_parasitics -global_routing
read_constraints $func_sdc
free_test_ports
report_timing_summary [report_file 10_groute].routes

# ---------------------------------------------------------------------------
# Repair
# ---------------------------------------------------------------------------
# Limits are repaired with their margins on every net that the routes lengthened. Setup is repaired only
# where it misses, on as few cells as the router allows, since the tree stage left a margin. A setup repair
# that resized 2,000 cells left gcell edges of the head-tag array over capacity. Hold is repaired again
# with its margin, because the routed clock nets moved hold at the fast corner by 0.1 ns from the tree
# stage's estimate. The design is then routed again from the start.
set setup_miss [expr {[worst_slack -max] < 0}]
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
if {$setup_miss} { repair_timing -setup -setup_margin $setup_margin {*}$route_repair_options }
estimate_for hold global_routing
set hold_short [expr {[worst_slack -min] < $route_hold_margin}]
if {$hold_short} { repair_timing -hold -hold_margin $route_hold_margin }
puts "global_route: ports buffered again after repair: [buffer_bare_ports]"
detailed_placement

file delete -force $congestion_file
global_route -congestion_report_file $congestion_file -congestion_iterations 100 -allow_congestion -verbose

# ---------------------------------------------------------------------------
# Antennas
# ---------------------------------------------------------------------------
repair_antennas $antenna_diode -ratio_margin $antenna_margin
set antenna_nets [check_antennas -report_file [report_file 10_groute].antenna]

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------
estimate_for setup global_routing
report_timing_summary [report_file 10_groute]
set overflow [congestion_overflow $congestion_file]
set report [open [report_file 10_groute] a]
foreach corner [list $slow_corner $fast_corner] {
    puts $report [format "setup_wns_%-11s %.3f" $corner [worst_slack -max -corner $corner]]
    puts $report [format "hold_wns_%-12s %.3f" $corner [worst_slack -min -corner $corner]]
}
puts $report "setup_repaired   $setup_miss"
puts $report "hold_repaired    $hold_short"
puts $report "limit_violations [limit_violations]"
puts $report "antenna_nets     $antenna_nets"
puts $report "overflow_tracks  $overflow"
close $report
report_wire_length -summary -global_route
report_design_area

# An overflowing route is kept as a DEF for the pictures, and the stage writes no database.
if {$overflow > 0} {
    write_def $build_dir/10_groute.overflow.def
    error "global_route: gcell edges over capacity by $overflow tracks, see $congestion_file"
}

write_stage 10_groute
write_def $build_dir/10_groute.def
