# ===========================================================================
# final.tcl
# Fill, final views, parasitics and final timing
# ===========================================================================

source flow/route_common.tcl

set ::clock_tree_built 1
read_corners 11_route

source flow/fill.tcl

# ---------------------------------------------------------------------------
# Supplies
# ---------------------------------------------------------------------------
set open_pins 0
foreach inst [[block] getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} { incr open_pins }
    }
}
if {$open_pins} { error "final: $open_pins supply pins are not connected" }
check_power_grid -net $power_net
check_power_grid -net $ground_net

# ---------------------------------------------------------------------------
# Final views
# ---------------------------------------------------------------------------
# The database and the DEF are written before extraction, which drops the router's patches.
write_stage 12_final
write_def $build_dir/12_final.def
write_verilog $build_dir/12_final.v

# ---------------------------------------------------------------------------
# Parasitics
# ---------------------------------------------------------------------------
foreach corner [list $slow_corner $typical_corner $fast_corner] {
    extract_parasitics -ext_model_file [dict get $corner_rc_rules $corner]
    write_spef $build_dir/12_final.$corner.spef
}
foreach corner [list $slow_corner $fast_corner] {
    read_spef -corner $corner $build_dir/12_final.$corner.spef
}

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------
# Functional mode, as the constraints set it, with extracted wires.
report_timing_summary [report_file 12_final]
set report [open [report_file 12_final] a]
foreach corner [list $slow_corner $fast_corner] {
    puts $report [format "setup_wns_%-11s %.3f" $corner [worst_slack -max -corner $corner]]
    puts $report [format "hold_wns_%-12s %.3f" $corner [worst_slack -min -corner $corner]]
}
lassign [pick_path_slacks $slow_corner] p2_slack p3_slack
puts $report [format "p2_slack_ns      %.3f" $p2_slack]
puts $report [format "p3_slack_ns      %.3f" $p3_slack]

puts $report "limit_violations [limit_violations [report_file 12_final].limits]"
puts $report "open_supply_pins $open_pins"
close $report
report_wire_length -summary -detailed_route
report_design_area
