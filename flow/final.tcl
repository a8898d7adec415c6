# ===========================================================================
# final.tcl
# Fill, final views, parasitics and final timing
# ===========================================================================

source flow/route_common.tcl

set ::clock_tree_built 1
read_corners 11_eco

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
# The SPEF of each corner is extracted from the DEF by extract.tcl.
write_stage 12_final
write_def $build_dir/12_final.def
write_verilog $build_dir/12_final.v

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------
# Timing is reported by final_timing.tcl, one corner and mode a session.
write_lines [report_file 12_final] [list "open_supply_pins $open_pins"]
report_wire_length -summary -detailed_route
report_design_area
