# ===========================================================================
# clock_report.tcl
# Skew and insertion delay of each clock tree
# ===========================================================================
# CLOCK_REPORT_STAGE names the database (12_final unless set), CLOCK_REPORT_SDC another constraints file.

source flow/route_common.tcl

set stage [expr {[info exists ::env(CLOCK_REPORT_STAGE)] ? $::env(CLOCK_REPORT_STAGE) : "12_final"}]
set sdc   [expr {[info exists ::env(CLOCK_REPORT_SDC)] ? $::env(CLOCK_REPORT_SDC) : $func_sdc}]
set corners [list $slow_corner $typical_corner $fast_corner]

set ::clock_tree_built 1
read_corners $stage $corners $sdc

# ---------------------------------------------------------------------------
# Parasitics
# ---------------------------------------------------------------------------
# The final stage leaves a SPEF for each corner. The global route stage is estimated from its routes, and
# earlier stages from the placement.
set spef_files [lmap corner $corners { file join $build_dir $stage.$corner.spef }]
if {[llength [lmap file $spef_files { expr {[file exists $file] ? $file : [continue]} }]] == [llength $corners]} {
    foreach corner $corners file $spef_files { read_spef -corner $corner $file }
    set parasitics extracted
} elseif {$stage eq "10_groute"} {
    estimate_parasitics -global_routing
    set parasitics "estimated from the global routes"
} else {
    estimate_parasitics -placement
    set parasitics "estimated from the placement"
}

# ---------------------------------------------------------------------------
# Sinks
# ---------------------------------------------------------------------------
# Arrival of the rising edge at a clock pin, midway between early and late, in ns.
proc rise_arrival {clock pin corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 4 $pin]
    set text [string trim $text]
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        error "clock_report: no rising arrival of $clock at [get_full_name $pin] in '$text'"
    }
    return [expr {($early + $late) / 2.0}]
}

proc rise_slew {pin corner} {
    with_output_to_variable text [list report_slews -corner $corner -digits 4 $pin]
    if {![regexp {\^ ([0-9.]+):([0-9.]+)} $text -> low high]} {
        error "clock_report: no slew at [get_full_name $pin] in '[string trim $text]'"
    }
    return $high
}

# Clock pins of the registers on paths from or to the data ports.
proc port_register_pins {} {
    set skip {clk ring_clk rst_n ring_rst_n test_mode scan_en}
    set inputs [lmap port [all_inputs] { expr {[get_name $port] in $skip ? [continue] : $port} }]
    set pins {}
    foreach {direction ports end} [list from $inputs endpoint to [all_outputs] startpoint] {
        foreach path [find_timing_paths -$direction $ports -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
            set cell [[get_property $path $end] instance]
            foreach pin [get_pins -of_objects $cell -filter "is_register_clock == 1"] { dict set pins [get_full_name $pin] 1 }
        }
    }
    if {![dict size $pins]} { error "clock_report: no register on a port path" }
    return $pins
}

proc summary {values} {
    set sorted [lsort -real $values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    return [list [lindex $sorted 0] $mean [lindex $sorted end]]
}

# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------
foreach clock [all_clocks] {
    if {![get_property $clock is_propagated]} {
        error "clock_report: [get_name $clock] is an ideal clock, so no tree is measured"
    }
}
set port_pins [port_register_pins]

# Registers within this distance of the west or east core edge form the far ends of the band, in microns.
set end_width 300.0
set lines [list "stage $stage, parasitics $parasitics, latencies in ns midway between early and late" ""]
lappend lines [format "%-9s %-13s %-9s %6s %8s %8s %8s %8s %9s" clock corner sinks count min mean max skew slew_max]
# Whether a clock net is driven, through buffers, by a clock gate
proc behind_gate {net} {
    global gate_of_net
    set name [$net getName]
    if {[info exists gate_of_net($name)]} { return $gate_of_net($name) }
    set found 0
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match sky130_fd_sc_hd__sdlclkp* $master]} {
            set found 1
        } elseif {[string match sky130_fd_sc_hd__clk* $master] || [string match sky130_fd_sc_hd__buf* $master]} {
            set input [$inst findITerm A]
            if {$input ne "NULL" && [$input getNet] ne "NULL"} { set found [behind_gate [$input getNet]] }
        }
    }
    set gate_of_net($name) $found
    return $found
}

# The tap of the trunk that a clock net hangs from, through buffers and clock gates: tap_<n>, or "" where
# the tree has no taps.
proc tap_of {net} {
    global tap_of_net
    set name [$net getName]
    if {[info exists tap_of_net($name)]} { return $tap_of_net($name) }
    set found ""
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[regexp {^clock_(?:[a-z]+_)*tap_([0-9]+)_} [$inst getName] -> index]} {
            set found [format "tap_%02d" $index]
        } else {
            foreach input {A CLK} {
                set pin [$inst findITerm $input]
                if {$pin ne "NULL" && [$pin getNet] ne "NULL"} { set found [tap_of [$pin getNet]] }
            }
        }
    }
    set tap_of_net($name) $found
    return $found
}

set core [[block] getCoreArea]
set west_end [expr {[microns [$core xMin]] + $end_width}]
set east_end [expr {[microns [$core xMax]] - $end_width}]

foreach clock [lmap object [all_clocks] { get_name $object }] {
    set groups [dict create registers {} macros {} gated {} ungated {} west_end {} east_end {}]
    set tap_groups [dict create]
    foreach pin [all_registers -clock $clock -clock_pins] {
        set inst [[block] findInst [get_full_name [$pin instance]]]
        set net [[$inst findITerm [get_name $pin]] getNet]
        set tap [tap_of $net]
        if {$tap ne ""} { dict lappend tap_groups $tap $pin }
        if {[get_property [$pin instance] ref_name] in $sram_masters} {
            dict lappend groups macros $pin
            continue
        }
        dict lappend groups registers $pin
        dict lappend groups [expr {[behind_gate $net] ? "gated" : "ungated"}] $pin
        set x [microns [lindex [$inst getLocation] 0]]
        if {$x < $west_end} { dict lappend groups west_end $pin }
        if {$x > $east_end} { dict lappend groups east_end $pin }
    }
    if {![llength [dict get $groups registers]]} { error "clock_report: $clock reaches no register" }
    foreach tap [lsort [dict keys $tap_groups]] { dict set groups $tap [dict get $tap_groups $tap] }

    foreach corner $corners {
        set means {}
        set port_gaps {}
        dict for {group pins} $groups {
            if {![llength $pins]} continue
            set arrivals [lmap pin $pins { rise_arrival $clock $pin $corner }]
            set slews    [lmap pin $pins { rise_slew $pin $corner }]
            lassign [summary $arrivals] low mean high
            dict set means $group $mean
            lappend lines [format "%-9s %-13s %-9s %6d %8.3f %8.3f %8.3f %8.3f %9.3f" $clock $corner $group \
                [llength $pins] $low $mean $high [expr {$high - $low}] [tcl::mathfunc::max {*}$slews]]
            if {$group ne "registers"} continue
            foreach pin $pins arrival $arrivals {
                if {[dict exists $port_pins [get_full_name $pin]]} { lappend port_gaps [expr {abs($arrival - $mean)}] }
            }
        }
        if {[llength $port_gaps]} {
            lappend lines [format "%-9s %-13s %d port registers, at most %.3f ns from the mean of the registers" $clock $corner \
                [llength $port_gaps] [tcl::mathfunc::max {*}$port_gaps]]
        }
        if {[dict exists $means macros]} {
            lappend lines [format "%-9s %-13s macro clock pins %+.3f ns from the mean of the registers" $clock $corner \
                [expr {[dict get $means macros] - [dict get $means registers]}]]
        }
    }
}

set report_path [report_file clock_$stage]
write_lines $report_path $lines
puts [join $lines \n]
