# ===========================================================================
# place.tcl
# Port buffers, global placement and design repair
# ===========================================================================

source flow/common.tcl
source flow/fixed_cells.tcl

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

# Edge channels beside the macro rows are kept for the wires that reach port 0 and the band's far ends.
set core [[block] getCoreArea]
set core_x0 [microns [$core xMin]]
set core_y0 [microns [$core yMin]]
set core_x1 [microns [$core xMax]]
set core_y1 [microns [$core yMax]]
lassign [dict get $plan bank2_w0] west_x south_y
lassign [dict get $plan bank1_w1] east_x north_y orient width height
set east_x [expr {$east_x + $width}]
set north_top [expr {$north_y + $height}]
lassign [dict get $plan band] band_low band_high
create_blockage -soft -region [list $core_x0 $core_y0 $core_x1 $south_y]
create_blockage -soft -region [list $core_x0 $north_top $core_x1 $core_y1]
create_blockage -soft -region [list $core_x0 $south_y $west_x $band_low]
create_blockage -soft -region [list $core_x0 $band_high $west_x $north_top]
create_blockage -soft -region [list $east_x $south_y $core_x1 $band_low]
create_blockage -soft -region [list $east_x $band_high $core_x1 $north_top]

# The channels between the band-end macros and the rows are kept for the wires that pass their corners.
foreach role {term_map frame_list} {
    lassign [dict get $plan $role] x y orient width height
    create_blockage -soft -region [list $x $band_low [expr {$x + $width}] $y]
    create_blockage -soft -region [list $x [expr {$y + $height}] [expr {$x + $width}] $band_high]
}

# ---------------------------------------------------------------------------
# Port cells
# ---------------------------------------------------------------------------
# Each input's buffer and each output's driving buffer is fixed at its pin before global placement, so
# that the block's timing views see one cell and a short wire at every port. Repairs leave these cells.
# The registers just behind them are fixed nearby until the clock tree is built.
buffer_ports
site_map_init
set clock_ports {clk ring_clk}
set port_lines {}
set port_registers {}
foreach bterm [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [[block] getBTerms]] {
    set net [$bterm getNet]
    if {[$net getSigType] ne "SIGNAL" || [$bterm getName] in $clock_ports} continue
    if {![llength [$net getITerms]]} {
        lappend port_lines [format "%-18s unread" [$bterm getName]]
        continue
    }
    set cell [port_cell $bterm]
    if {$cell eq ""} { error "place: port [$bterm getName] has no single port cell" }
    if {[[$cell getMaster] getName] eq $tie_cell} {
        lappend port_lines [format "%-18s tied until scan stitching" [$bterm getName]]
        continue
    }
    lassign [inside_pin $bterm 1.0] x y
    set distance [place_near $cell $x $y]
    $cell setDoNotTouch 1
    if {$distance > $port_cell_bound} { error "place: port cell of [$bterm getName] stands $distance um from its pin" }
    lappend port_lines [format "%-18s %-22s %6.1f um" [$bterm getName] [[$cell getMaster] getName] $distance]
    foreach register [port_registers $bterm $cell] { dict set port_registers $register [list $bterm $cell] }
}
dict for {register where} $port_registers {
    lassign $where bterm cell
    lassign [inside_pin $bterm $port_register_depth] x y
    place_near $register $x $y
}

# ---------------------------------------------------------------------------
# Macro output registers
# ---------------------------------------------------------------------------
# The SRAM models drive their read data undefined from each rising edge, which the workload's two-state
# simulation counts as a toggle of every output at every edge. Each register that catches a macro output
# is held beside its pin through global placement, so that these nets stay short and unbuffered.
set macro_lines {}
dict for {register iterm} [macro_output_registers] {
    lassign [beside_macro_pin $iterm $macro_register_depth] x y
    set distance [place_near $register $x $y]
    lappend macro_lines [format "%-44s %-36s %6.1f um" [$register getName] "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" $distance]
}
puts "place: [llength $macro_lines] macro output registers beside their pins"

# ---------------------------------------------------------------------------
# Spare cells
# ---------------------------------------------------------------------------
# The spares are fixed and left alone by every repair. Their inputs sit at the group's tie cell. The tree
# builder cannot join a register that no repair may touch to its tree, so the spare flops are marked only
# once the tree is built.
set core_clock [[[block] findBTerm clk] getNet]
set spare_count 0
set group 0
foreach point [spare_points $spare_groups $spare_pitch] {
    lassign $point x y
    foreach inst [spare_group $group $x $y $spare_kinds $core_clock] {
        if {![is_register $inst]} { $inst setDoNotTouch 1 }
        incr spare_count
    }
    incr group
}

set report [open [report_file 6_place].ports w]
foreach line $port_lines { puts $report $line }
puts $report "port_registers   [dict size $port_registers]"
puts $report "macro_registers  [llength $macro_lines]"
puts $report "spare_groups     $group"
puts $report "spare_cells      $spare_count"
close $report
set report [open [report_file 6_place].macro_registers w]
foreach line $macro_lines { puts $report $line }
close $report
puts "place: [dict size $port_registers] port registers, $spare_count spare cells in $group groups"

# ---------------------------------------------------------------------------
# Global placement
# ---------------------------------------------------------------------------
global_placement -timing_driven -routability_driven -density $place_density

# ---------------------------------------------------------------------------
# Repair
# ---------------------------------------------------------------------------
estimate_parasitics -placement
repair_design

report_timing_summary [report_file 6_place]

write_stage 6_place
