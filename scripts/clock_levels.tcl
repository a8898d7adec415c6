# ===========================================================================
# clock_levels.tcl
# The clk tree level by level
# ===========================================================================
# CLOCK_LEVELS_STAGE names the database (12_final unless set). Delays are at the slow corner, on the rising
# edge, late.

source flow/route_common.tcl

set stage [expr {[info exists ::env(CLOCK_LEVELS_STAGE)] ? $::env(CLOCK_LEVELS_STAGE) : "12_final"}]
set ::clock_tree_built 1
read_corners $stage [list $slow_corner]
set spef $build_dir/$stage.$slow_corner.spef
if {[file exists $spef]} {
    read_spef -corner $slow_corner $spef
    set parasitics "extracted ($stage.$slow_corner.spef)"
} else {
    estimate_parasitics -placement
    set parasitics "placement estimate"
}

proc pin_of {iterm} {
    return [get_pins "[string map {[ \\[ ] \\]} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"]
}

proc late_arrival {pin} {
    global slow_corner
    with_output_to_variable text [list report_arrival -scene $slow_corner -digits 4 $pin]
    if {![regexp {\(clk \^\) r [-0-9.]+:([-0-9.]+)} $text -> late]} {
        error "clock_levels: no rising arrival at [get_full_name $pin] in '[string trim $text]'"
    }
    return $late
}

proc kind_of {inst} {
    global clock_gate_pattern
    set master [[$inst getMaster] getName]
    if {[string match $clock_gate_pattern $master]} { return gate }
    if {[string match *_trim* [$inst getName]]} { return trim }
    if {[regexp {__(clkdlybuf|dly)} $master]} { return delay }
    if {[regexp {__(clkinv|inv)} $master]} { return inverter }
    return buffer
}

proc output_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { return $iterm }
    }
    return ""
}

# ---------------------------------------------------------------------------
# Walk from the port
# ---------------------------------------------------------------------------
# Every cell that passes the clock on is a level of the tree; registers and macro clock pins end it.
set port_net [[[block] findBTerm clk] getNet]
set cells {}
set sinks {}
set dummy_loads {}
set front [list [list $port_net 0 "" 0.0]]
while {[llength $front]} {
    set next {}
    foreach entry $front {
        lassign $entry net level parent driver_arrival
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set pin [pin_of $iterm]
            set in_arrival [late_arrival $pin]
            set output [output_of $inst]
            if {[get_property $pin is_register_clock] || [[$inst getMaster] isBlock]} {
                lappend sinks [list $inst [expr {$level}] $in_arrival [expr {$in_arrival - $driver_arrival}] $parent]
                continue
            }
            if {$output eq ""} {
                lappend dummy_loads [$inst getName]
                continue
            }
            set out_arrival [late_arrival [pin_of $output]]
            set record [list $inst [expr {$level + 1}] [kind_of $inst] [[$inst getMaster] getName] $in_arrival $out_arrival \
                [expr {$in_arrival - $driver_arrival}] $parent]
            lappend cells $record
            lappend next [list [$output getNet] [expr {$level + 1}] $inst $out_arrival]
        }
    }
    set front $next
}

proc mean {values} {
    if {![llength $values]} { return 0.0 }
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------
set lines [list "stage $stage, parasitics $parasitics, $slow_corner, rising edge, late, ns" ""]
lappend lines "Cells of the tree by level: count by kind, mean wire delay into the level, mean cell delay, mean arrival at the outputs"
lappend lines [format "%-6s %-44s %8s %8s %9s" level cells wire cell arrival]
set depth [tcl::mathfunc::max 0 {*}[lmap record $cells { lindex $record 1 }]]
for {set level 1} {$level <= $depth} {incr level} {
    set members [lmap record $cells { expr {[lindex $record 1] == $level ? $record : [continue]} }]
    if {![llength $members]} continue
    set kinds [dict create]
    foreach record $members { dict incr kinds "[lindex $record 2]:[string map {sky130_fd_sc_hd__ {}} [lindex $record 3]]" }
    set text [join [lmap {kind count} [lsort -stride 2 $kinds] { expr {"$count $kind"} }] ", "]
    lappend lines [format "%-6d %-44s %8.3f %8.3f %9.3f" $level $text \
        [mean [lmap record $members { lindex $record 6 }]] \
        [mean [lmap record $members { expr {[lindex $record 5] - [lindex $record 4]} }]] \
        [mean [lmap record $members { lindex $record 5 }]]]
}

lappend lines "" "Sinks by the level of their last cell: count, mean wire delay from it, mean, least and latest arrival"
lappend lines [format "%-6s %-10s %8s %8s %8s %8s %8s" level kind count wire mean least latest]
for {set level 0} {$level <= $depth} {incr level} {
    foreach kind {register macro} {
        set members [lmap sink $sinks {
            set is_macro [[[lindex $sink 0] getMaster] isBlock]
            expr {[lindex $sink 1] == $level && $is_macro == ($kind eq "macro") ? $sink : [continue]}
        }]
        if {![llength $members]} continue
        set arrivals [lmap sink $members { lindex $sink 2 }]
        lappend lines [format "%-6d %-10s %8d %8.3f %8.3f %8.3f %8.3f" $level $kind [llength $members] \
            [mean [lmap sink $members { lindex $sink 3 }]] [mean $arrivals] [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
    }
}

# Path of the latest register, and of the register nearest the mean, cell by cell
set registers [lmap sink $sinks { expr {[[[lindex $sink 0] getMaster] isBlock] ? [continue] : $sink} }]
set mean_arrival [mean [lmap sink $registers { lindex $sink 2 }]]
set latest [lindex [lsort -real -decreasing -index 2 $registers] 0]
set nearest [lindex [lsort -real -index 0 [lmap sink $registers { list [expr {abs([lindex $sink 2] - $mean_arrival)}] $sink }]] 0 1]
array set by_inst {}
foreach record $cells { set by_inst([[lindex $record 0] getName]) $record }
foreach {title sink} [list "latest register" $latest "register nearest the mean" $nearest] {
    lassign $sink inst level arrival wire parent
    lappend lines "" [format "Path of the %s %s, arrival %.3f" $title [$inst getName] $arrival]
    set path {}
    while {$parent ne ""} {
        set record $by_inst([$parent getName])
        set path [linsert $path 0 $record]
        set parent [lindex $record 7]
    }
    foreach record $path {
        lassign $record cell cell_level kind master in_arrival out_arrival wire_in
        lappend lines [format "  %2d %-8s %-28s %-40s wire %6.3f cell %6.3f at %6.3f" $cell_level $kind \
            [string map {sky130_fd_sc_hd__ {}} $master] [$cell getName] $wire_in [expr {$out_arrival - $in_arrival}] $out_arrival]
    }
    lappend lines [format "     register wire %6.3f at %6.3f" $wire $arrival]
}
lappend lines "" [format "registers %d, mean arrival %.3f, dummy loads %d" [llength $registers] $mean_arrival [llength $dummy_loads]]

set report_path [report_file clock_levels_$stage]
write_lines $report_path $lines
puts [join $lines \n]
