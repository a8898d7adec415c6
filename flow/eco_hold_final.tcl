# ===========================================================================
# eco_hold_final.tcl
# Final database, netlist and reports of the ingress hold
# ===========================================================================

source flow/route_common.tcl

read_views
read_def $build_dir/12_final.def
source $platform_dir/setRC.tcl

# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------
set start_cells [expr {$::env(ECO_START_CELLS)}]
set cells [llength [[block] getInsts]]
if {$cells != $start_cells} { error "eco_hold_final: $cells cells, the released layout has $start_cells" }

set antenna_nets [check_antennas -report_file [report_file 12_final].antenna]
if {$antenna_nets > 0} { error "eco_hold_final: $antenna_nets nets break an antenna rule" }

write_stage 12_final
write_verilog $build_dir/12_final.v
report_wire_length -summary -detailed_route
