# ===========================================================================
# detail_place.tcl
# Legal placement, checks and the placed views
# ===========================================================================

source flow/common.tcl

read_stage 7_scan_stitch

# The flow times both modes at once, as in placement.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]

# The port registers were held near their pins through global placement. From here they may be sized and
# legalized like any register, and only the port cells and spares stay fixed.
set released 0
foreach inst [[block] getInsts] {
    if {[$inst getPlacementStatus] eq "FIRM" && ![$inst isDoNotTouch] && ![[$inst getMaster] isBlock]
        && ![string match spare_* [$inst getName]]} {
        $inst setPlacementStatus PLACED
        incr released
    }
}
puts "detail_place: $released port registers released"

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left $place_padding -right $place_padding
detailed_placement

# ---------------------------------------------------------------------------
# Setup repair
# ---------------------------------------------------------------------------
# Small changes of the netlist move the selector tree's placement by up to several ns of slack, so setup
# is repaired here on the legal placement rather than left to the clock tree stage.
estimate_parasitics -placement
report_timing_summary [report_file 8_detail_place].legal
repair_timing -setup -setup_margin $setup_margin

# ---------------------------------------------------------------------------
# Legalization
# ---------------------------------------------------------------------------
detailed_placement
improve_placement
check_placement -verbose

estimate_parasitics -placement
report_timing_summary [report_file 8_detail_place]
report_design_area

write_stage 8_detail_place
write_def $build_dir/8_detail_place.def
write_verilog $build_dir/8_detail_place.v
