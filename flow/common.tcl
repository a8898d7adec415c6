# ===========================================================================
# common.tcl
# Views, stage databases and reports of every stage
# ===========================================================================

source flow/settings.tcl

set_thread_count $threads
file mkdir $build_dir/reports $build_dir/logs

proc read_views {} {
    global tech_lef cell_lef sram_lefs slow_lib sram_libs
    read_lef $tech_lef
    read_lef $cell_lef
    foreach view $sram_lefs { read_lef $view }
    read_liberty $slow_lib
    foreach view $sram_libs { read_liberty $view }
}

# Reads the views, a stage's database, the functional constraints and the wire values.
proc read_stage {stage} {
    global build_dir func_sdc platform_dir dont_use_cells
    read_views
    read_db $build_dir/$stage.odb
    read_sdc $func_sdc
    source $platform_dir/setRC.tcl
    set_dont_use $dont_use_cells
}

proc write_stage {stage} {
    global build_dir
    write_db $build_dir/$stage.odb.tmp
    file rename -force $build_dir/$stage.odb.tmp $build_dir/$stage.odb
}

proc report_file {stage} {
    global build_dir
    return $build_dir/reports/$stage.rpt
}

proc block {} {
    return [ord::get_db_block]
}

proc microns {dbu} {
    return [expr {double($dbu) / [[block] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
    return [expr {round($microns * [[block] getDbUnitsPerMicron])}]
}

# Macro instances by master name, in name order.
proc macros_of {master} {
    set found {}
    foreach inst [[block] getInsts] {
        if {[[$inst getMaster] getName] eq $master} { lappend found $inst }
    }
    return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

proc site_of {name} {
    foreach lib [[ord::get_db] getLibs] {
        set found [$lib findSite $name]
        if {$found ne "NULL"} { return $found }
    }
    error "no site $name in the libraries"
}

# ---------------------------------------------------------------------------
# Macro stack
# ---------------------------------------------------------------------------
# The planned place of each macro as {x y orientation width height} in microns, by role: bank<b>_w<k>,
# term_map and frame_list. Banks 0 and 1 form the north row (flipped, port 1 down), banks 2 and 3 the south
# row, each bank's W0 west of its W1. The terminal map and frame list sit at the ends of the band.
proc stack_plan {} {
    global edge_channel macro_gap macro_top_pitch macro_top_offset site

    set db [ord::get_db]
    set core [[block] getCoreArea]
    set x0 [microns [$core xMin]]
    set y0 [microns [$core yMin]]
    set x1 [microns [$core xMax]]
    set y1 [microns [$core yMax]]
    set grid [microns [[site_of $site] getWidth]]

    set store [$db findMaster sky130_sram_1kbyte_1rw1r_32x256_8]
    set map   [$db findMaster sky130_sram_1kbyte_1rw1r_8x1024_8]
    set store_width  [microns [$store getWidth]]
    set store_height [microns [$store getHeight]]
    set map_width    [microns [$map getWidth]]
    set map_height   [microns [$map getHeight]]

    # Columns on the site grid, from both core edges
    set west      [expr {$x0 + ceil($edge_channel / $grid) * $grid}]
    set west_two  [expr {$west + ceil(($store_width + $macro_gap) / $grid) * $grid}]
    set east_two  [expr {$x1 - ceil(($edge_channel + $store_width) / $grid) * $grid}]
    set east      [expr {$east_two - ceil(($store_width + $macro_gap) / $grid) * $grid}]

    # Top edges on the 6.9 um pattern
    set south_top [expr {ceil(($y0 + $edge_channel + $store_height - $macro_top_offset) / $macro_top_pitch) * $macro_top_pitch + $macro_top_offset}]
    set north_top [expr {floor(($y1 - $edge_channel - $macro_top_offset) / $macro_top_pitch) * $macro_top_pitch + $macro_top_offset}]
    set south_y   [expr {$south_top - $store_height}]
    set north_y   [expr {$north_top - $store_height}]
    set band_mid  [expr {($south_top + $north_y) / 2.0}]
    set map_top   [expr {round(($band_mid + $map_height / 2.0 - $macro_top_offset) / $macro_top_pitch) * $macro_top_pitch + $macro_top_offset}]
    set frame_top [expr {round(($band_mid + $store_height / 2.0 - $macro_top_offset) / $macro_top_pitch) * $macro_top_pitch + $macro_top_offset}]

    set plan {}
    foreach {bank row_y orient columns} [list 0 $north_y MX [list $west $west_two] 1 $north_y MX [list $east $east_two] \
                                              2 $south_y R0 [list $west $west_two] 3 $south_y R0 [list $east $east_two]] {
        foreach word {0 1} x $columns {
            dict set plan bank${bank}_w$word [list $x $row_y $orient $store_width $store_height]
        }
    }
    dict set plan term_map   [list $west [expr {$map_top - $map_height}] R0 $map_width $map_height]
    dict set plan frame_list [list $east_two [expr {$frame_top - $store_height}] R0 $store_width $store_height]
    dict set plan band       [list $south_top $north_y]
    dict set plan centre_gap [list [expr {$west_two + $store_width}] $east]
    return $plan
}

# The role of a macro instance from its path: u_queue_mgr.u_bank2_w1.u_ram is bank2_w1.
proc macro_role {inst} {
    set name [$inst getName]
    if {[regexp {u_bank([0-3])_w([01])\W} $name -> bank word]} { return bank${bank}_w$word }
    if {[regexp {u_term_map\W} $name]}   { return term_map }
    if {[regexp {u_frame_list\W} $name]} { return frame_list }
    error "no planned place for macro $name"
}

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------
# Worst and total slack of both checks and the worst setup paths, to the stage's report and the log.
proc report_timing_summary {file} {
    set text ""
    append text "setup_wns_ns     [format %.3f [worst_slack -max]]\n"
    append text "setup_tns_ns     [format %.3f [total_negative_slack -max]]\n"
    append text "hold_wns_ns      [format %.3f [worst_slack -min]]\n"
    append text "hold_tns_ns      [format %.3f [total_negative_slack -min]]\n"
    puts -nonewline $text
    set report [open $file w]
    puts -nonewline $report $text
    close $report
    report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $file.paths
    report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file.paths
}
