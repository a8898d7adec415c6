# ===========================================================================
# route.tcl
# Detailed routing on a global route without overflow
# ===========================================================================
# ROUTE_CONGESTION_REPORT may name another congestion report to check.

source flow/route_common.tcl

# ---------------------------------------------------------------------------
# Overflow
# ---------------------------------------------------------------------------
set congestion_file [report_file 10_groute].congestion
if {[info exists ::env(ROUTE_CONGESTION_REPORT)]} { set congestion_file $::env(ROUTE_CONGESTION_REPORT) }
set overflow [congestion_overflow $congestion_file]
if {$overflow > 0} { error "route: the global route is over capacity by $overflow tracks, see $congestion_file" }

set ::clock_tree_built 1
read_corners 10_groute
free_test_ports
set_placement_padding -masters $npc_padded_cells -left $place_padding -right $place_padding

# ---------------------------------------------------------------------------
# Detailed route
# ---------------------------------------------------------------------------
set_routing_layers -signal $min_route_layer-$max_signal_layer -clock $min_clock_layer-$max_route_layer
set violations_file [report_file 11_route].drc
detailed_route -output_drc $violations_file -droute_end_iter $route_iterations -verbose 1

# Nets that still break an antenna rule get diodes, and the route is run again around them.
set antenna_file [report_file 11_route].antenna
set antenna_nets [check_antennas -report_file $antenna_file]
if {$antenna_nets > 0} {
    repair_antennas $antenna_diode -ratio_margin $antenna_margin
    detailed_route -output_drc $violations_file -droute_end_iter $route_iterations -verbose 1
    set antenna_nets [check_antennas -report_file $antenna_file]
}

set channel [open $violations_file]
set violations [regexp -all {violation type:} [read $channel]]
close $channel

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------
report_wire_length -summary -detailed_route
write_lines [report_file 11_route] [list \
    "router_violations $violations" \
    "antenna_nets      $antenna_nets"]

# A route with faults left is kept under its own name for a look, and the stage writes no database.
if {$violations > 0 || $antenna_nets > 0} {
    write_def $build_dir/11_route.faults.def
    error "route: $violations router violations and $antenna_nets antenna nets left, see $violations_file and $antenna_file"
}

write_stage 11_route
write_def $build_dir/11_route.def
