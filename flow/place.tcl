# ===========================================================================
# place.tcl
# Port buffers, global placement and design repair
# ===========================================================================

source flow/common.tcl

read_stage 5_scan_swap

# The flow times both modes at once, so that repair also sees the shift paths and the scan enable tree.
# Sign-off holds each mode's values by its own constraints.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]

set_routing_layers -signal $min_route_layer-$max_route_layer
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left $place_padding -right $place_padding

# ---------------------------------------------------------------------------
# Channel blockages
# ---------------------------------------------------------------------------
# Global routing overflowed at the mouths of the narrow channels between the macros of a row once the
# placer had filled them with logic. Soft blockages keep global placement out of them, and legalization
# and repair may still use their rows.
set plan [stack_plan]
foreach row {{bank0 bank1} {bank2 bank3}} {
    set boxes [lsort -real -index 0 [lmap role [dict keys $plan] {
        if {[string range $role 0 4] ni $row} continue
        dict get $plan $role
    }]]
    foreach west [lrange $boxes 0 end-1] east [lrange $boxes 1 end] {
        lassign $west x y orient width height
        create_blockage -soft -region [list [expr {$x + $width}] $y [lindex $east 0] [expr {$y + $height}]]
    }
}

# ---------------------------------------------------------------------------
# Global placement
# ---------------------------------------------------------------------------
buffer_ports
global_placement -timing_driven -routability_driven -density $place_density

# ---------------------------------------------------------------------------
# Repair
# ---------------------------------------------------------------------------
estimate_parasitics -placement
repair_design

report_timing_summary [report_file 6_place]

write_stage 6_place
