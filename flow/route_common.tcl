# ===========================================================================
# route_common.tcl
# Views and checks of the tree and routing stages
# ===========================================================================

source flow/common.tcl
source flow/route_settings.tcl

# Settings that belong to the router in use come from the hook file that its make include names.
if {[info exists ::env(FLOW_HOOKS)]} { source $::env(FLOW_HOOKS) }

# Reads the views at the slow and the fast corner (or the corners named), a stage's database and the
# constraints. Set ::clock_tree_built first on a database with a tree, so that the constraints propagate
# the clocks.
proc read_corners {stage {corners {}} {sdc {}}} {
    global build_dir func_sdc platform_dir dont_use_cells tech_lef cell_lef sram_lefs sram_libs
    global slow_corner fast_corner corner_libs

    if {![llength $corners]} { set corners [list $slow_corner $fast_corner] }
    if {$sdc eq ""} { set sdc $func_sdc }
    define_corners {*}$corners
    read_lef $tech_lef
    read_lef $cell_lef
    foreach view $sram_lefs { read_lef $view }
    foreach corner $corners {
        read_liberty -corner $corner [dict get $corner_libs $corner]
        foreach view $sram_libs { read_liberty -corner $corner $view }
    }
    read_db $build_dir/$stage.odb
    read_sdc $sdc
    source $platform_dir/setRC.tcl
    set_cut_resistance
    set_dont_use $dont_use_cells
    if {[info commands router_views_hook] ne ""} { router_views_hook }
}

# Gives the vias their resistance, for estimates (in kilohms) and for extraction (in ohms).
proc set_cut_resistance {} {
    global cut_resistance
    foreach {layer ohms} $cut_resistance {
        set_layer_rc -via $layer -resistance [expr {$ohms / 1000.0}]
        [[ord::get_db_tech] findLayer $layer] setResistance $ohms
    }
}

# Reads a routed stage from its DEF at one corner, with its SPEF, for timing in OpenROAD as sign-off
# times it: the constraints follow the SPEF, and the SPEF is read again after them, because a load set
# after the SPEF is left out of the delay of its net until then.
proc read_routed {stage corner sdc} {
    global build_dir tech_lef cell_lef sram_lefs sram_libs corner_libs
    set ::env(SIGNOFF_CORNER) $corner
    set ::clock_tree_built 1
    define_corners $corner
    read_lef $tech_lef
    read_lef $cell_lef
    foreach view $sram_lefs { read_lef $view }
    read_liberty -corner $corner [dict get $corner_libs $corner]
    foreach view $sram_libs { read_liberty -corner $corner $view }
    read_def $build_dir/$stage.def
    read_spef -corner $corner $build_dir/$stage.$corner.spef
    read_sdc $sdc
    read_spef -corner $corner $build_dir/$stage.$corner.spef
}

# Reads the constraints again on new wires. A port budget given again with another reference pin is
# added to the one before, and the worse of the two binds, so the budgets are removed first.
proc read_constraints {sdc} {
    unset_input_delay [all_inputs]
    unset_output_delay [all_outputs]
    read_sdc $sdc
}

# Wire estimates for setup or hold repair, from the placement or the global routes. The router's hook file
# can give each check the rules of its own corner.
proc estimate_for {check source} {
    set hook [dict get {setup router_views_hook hold router_hold_views_hook} $check]
    if {[info commands $hook] ne ""} { $hook }
    estimate_parasitics -$source
}

# The flow times both modes at once, as in placement, so that repair also sees the shift paths.
proc free_test_ports {} {
    unset_case_analysis [get_ports scan_en]
    unset_case_analysis [get_ports test_mode]
}

# Puts a buffer next to each port whose net meets logic other than a buffer or an inverter, and returns
# the ports. Placement buffers every port, but repair can take such a buffer out.
proc buffer_bare_ports {} {
    global port_buffer
    set clock_ports [lmap clock [all_clocks] { get_name [get_property $clock sources] }]
    set buffered {}
    foreach bterm [[block] getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getName] in $clock_ports} continue
        set bare 0
        foreach iterm [$net getITerms] {
            set master [[$iterm getInst] getMaster]
            if {[$master getType] eq "CORE_ANTENNACELL"} continue
            set cell [lindex [get_lib_cells -quiet */[$master getName]] 0]
            if {$cell eq "" || !([get_property $cell is_buffer] || [get_property $cell is_inverter])} { set bare 1 }
        }
        if {!$bare} continue
        set name [string map {[ _ ] ""} [$bterm getName]]
        set box [$bterm getBBox]
        set location [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
        insert_buffer -buffer_cell $port_buffer -net [$net getName] -location $location \
            -buffer_name ${name}_port_buffer -net_name ${name}_port
        lappend buffered [$bterm getName]
    }
    return $buffered
}

# Worst setup slack at one corner of the pick paths into and out of the descriptor macros: P2 launches
# the pick address into port 1 and P3 catches the read data.
proc pick_path_slacks {corner} {
    set store [lmap cell [get_cells * -filter "ref_name == sky130_sram_1kbyte_1rw1r_32x256_8"] {
        expr {[regexp {u_bank[0-3]_w[01]} [get_full_name $cell]] ? $cell : [continue]}
    }]
    if {[llength $store] != 8} { error "pick_path_slacks: found [llength $store] descriptor macros, not 8" }
    set slacks {}
    foreach {direction filter} {to {name =~ addr1* || name == csb1} through {name =~ dout1*}} {
        set paths [find_timing_paths -path_delay max -scenes $corner -$direction [get_pins -of_objects $store -filter $filter] \
            -group_path_count 1 -sort_by_slack]
        if {![llength $paths]} { error "pick_path_slacks: no path $direction the descriptor macros ($filter)" }
        lappend slacks [get_property [lindex $paths 0] slack]
    }
    return $slacks
}

# Slew, load and fanout limits broken at any corner, counted from the timer's list of violators. The
# list goes to the file when one is named.
proc limit_violations {{file ""}} {
    global build_dir
    if {$file eq ""} { set file $build_dir/reports/limits.[pid].txt }
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $file
    set channel [open $file]
    set text [read $channel]
    close $channel
    return [regexp -all {\(VIOLATED\)} $text]
}

# Tracks over capacity, summed over the gcell edges of a congestion report. The router leaves no report
# when no edge is over capacity.
proc congestion_overflow {file} {
    if {![file exists $file]} { return 0 }
    set channel [open $file]
    set text [read $channel]
    close $channel
    set overflow 0
    set edges 0
    foreach {match tracks} [regexp -all -inline {congestion:([0-9]+)} $text] {
        incr overflow $tracks
        incr edges
    }
    if {$edges != [regexp -all {violation type:} $text]} {
        error "congestion_overflow: $file has markers without a congestion count"
    }
    return $overflow
}

proc write_lines {file lines} {
    set channel [open $file w]
    foreach line $lines { puts $channel $line }
    close $channel
}
