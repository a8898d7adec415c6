# ===========================================================================
# floorplan.tcl
# Outline from the netlist's cell area, rows and tracks
# ===========================================================================

source flow/common.tcl
source flow/scan_cells.tcl

read_views
read_verilog $synth_netlist
link_design $top
read_sdc $func_sdc

# ---------------------------------------------------------------------------
# Areas
# ---------------------------------------------------------------------------
# Cell area counts the scan flops that replace the flops before placement.
set db [ord::get_db]
set cell_area 0.0
set scan_area 0.0
set macro_area 0.0
set macro_count 0
foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set width  [expr {[microns [$master getWidth]] + 2 * $macro_halo}]
        set height [expr {[microns [$master getHeight]] + 2 * $macro_halo}]
        set macro_area [expr {$macro_area + $width * $height}]
        incr macro_count
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    set twin [scan_twin [$master getName]]
    if {$twin ne ""} {
        set twin_master [$db findMaster $twin]
        if {$twin_master eq "NULL"} { error "floorplan: no scan twin $twin of [$master getName]" }
        set twin_area [expr {[microns [$twin_master getWidth]] * [microns [$twin_master getHeight]]}]
        set scan_area [expr {$scan_area + $twin_area - $area}]
    }
}
if {$macro_count != 10} { error "floorplan: expected 10 macros, found $macro_count" }
set placed_area [expr {$cell_area + $scan_area}]

# The outline is derived from the placed area of the block's first placement (flow/settings.tcl), so that
# a later netlist keeps the same outline, pins and macro places. A block without that area yet takes its
# own netlist's.
if {$outline_placed_area <= 0.0} { set outline_placed_area $placed_area }
set core_area [expr {$macro_area + $outline_placed_area / $utilization}]

# ---------------------------------------------------------------------------
# Macro stack
# ---------------------------------------------------------------------------
# Two rows of four descriptor macros with the terminal map and frame list between them, at the end of
# the band, one gap from the rows.
set store [$db findMaster sky130_sram_1kbyte_1rw1r_32x256_8]
set map   [$db findMaster sky130_sram_1kbyte_1rw1r_8x1024_8]
set store_width  [microns [$store getWidth]]
set store_height [microns [$store getHeight]]
set map_height   [microns [$map getHeight]]
set stack_width  [expr {2 * $edge_channel + 4 * $store_width + 3 * $macro_gap}]
set stack_height [expr {2 * $edge_channel + 2 * $store_height + 2 * $macro_gap + $map_height}]

# ---------------------------------------------------------------------------
# Outline
# ---------------------------------------------------------------------------
# The outline starts at 3:2 and widens to the stack at the same area while it stays about 3:2.
set site_object  [site_of $site]
set site_width   [microns [$site_object getWidth]]
set row_height   [microns [$site_object getHeight]]
set core_width   [expr {sqrt($core_area * $aspect_ratio)}]
if {$core_width < $stack_width} { set core_width $stack_width }
set core_width   [expr {ceil($core_width / $site_width) * $site_width}]
set core_height  [expr {ceil($core_area / $core_width / $row_height) * $row_height}]
set core_aspect  [expr {$core_width / $core_height}]

set figures [format "cell area %.0f um2 (%.0f of it scan, outline from %.0f), macros and halos %.0f um2, core %.1f x %.1f um (%.3f mm2, %.2f:1), stack %.1f x %.1f um" \
    $placed_area $scan_area $outline_placed_area $macro_area $core_width $core_height [expr {$core_width * $core_height / 1e6}] $core_aspect $stack_width $stack_height]
puts "floorplan: $figures"
if {$core_height < $stack_height || $core_aspect > $max_aspect_ratio} {
    error "floorplan: the outline at [expr {round($utilization * 100)}]% cannot hold the macro stack: $figures"
}

set margin_x [expr {ceil($core_margin / $site_width) * $site_width}]
set margin_y [expr {ceil($core_margin / $row_height) * $row_height}]
set die_width  [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]

initialize_floorplan -site $site \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
source $platform_dir/make_tracks.tcl

set report [open [report_file 1_floorplan] w]
puts $report "cells            [llength [[block] getInsts]]"
puts $report "cell_area_um2    [format %.1f $cell_area]"
puts $report "scan_area_um2    [format %.1f $scan_area]"
puts $report "outline_area_um2 [format %.1f $outline_placed_area]"
puts $report "macro_halo_um2   [format %.1f $macro_area]"
puts $report "core_um          [format {%.2f %.2f} $core_width $core_height]"
puts $report "die_um           [format {%.2f %.2f} $die_width $die_height]"
puts $report "stack_um         [format {%.2f %.2f} $stack_width $stack_height]"
close $report

write_stage 1_floorplan
