# ===========================================================================
# hold_paths.tcl
# Hold buffers and hold paths by class
# ===========================================================================
# HOLD_PATHS_STAGE names the database (12_final unless set) and HOLD_PATHS_MODE the mode (shift or func).
# With HOLD_PATHS_UNREPAIRED=1 the hold buffers are taken out and the paths are timed as hold repair
# first saw them, from the placement.

source flow/route_common.tcl

set stage [expr {[info exists ::env(HOLD_PATHS_STAGE)] ? $::env(HOLD_PATHS_STAGE) : "12_final"}]
set mode  [expr {[info exists ::env(HOLD_PATHS_MODE)] ? $::env(HOLD_PATHS_MODE) : "shift"}]
set unrepaired [expr {[info exists ::env(HOLD_PATHS_UNREPAIRED)] && $::env(HOLD_PATHS_UNREPAIRED)}]
set worst_count 5
if {$mode ni {func shift}} { error "hold_paths: HOLD_PATHS_MODE is func or shift, not $mode" }
set sdc [expr {$mode eq "func" ? $func_sdc : $shift_sdc}]

set ::clock_tree_built 1
read_corners $stage [list $fast_corner] $sdc

# ---------------------------------------------------------------------------
# Clock groups
# ---------------------------------------------------------------------------
# The gate that a clock net hangs from through buffers, or "ungated", and the cell that drives the net
proc gate_of {net} {
    global gate_of_net clock_gate_pattern
    set name [$net getName]
    if {[info exists gate_of_net($name)]} { return $gate_of_net($name) }
    set found ungated
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[string match $clock_gate_pattern [[$inst getMaster] getName]]} {
            set found [$inst getName]
            break
        }
        foreach input {A A1 CLK} {
            set pin [$inst findITerm $input]
            if {$pin ne "NULL" && [$pin getNet] ne "NULL"} {
                set found [gate_of [$pin getNet]]
                break
            }
        }
    }
    set gate_of_net($name) $found
    return $found
}

proc leaf_of {inst} {
    set net [[$inst findITerm CLK] getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [[$iterm getInst] getName] }
    }
    return port
}

# Clock network delays of launch and capture and the pessimism given back, as the timer reports the worst
# hold path to a pin, in ns
proc path_clocks {pin} {
    with_output_to_variable text [list report_checks -path_delay min -to $pin -format full_clock -digits 4]
    set parts [split [string map [list "data arrival time" \x01] $text] \x01]
    set pattern {\n\s*[-0-9.]+\s+([-0-9.]+) [\^v] \S+/CLK \(}
    if {[llength $parts] < 2 || ![regexp $pattern [lindex $parts 0] -> launch] || ![regexp $pattern [lindex $parts 1] -> capture]} {
        error "hold_paths: no launch and capture clock pin in the path to [get_full_name $pin]: '[string trim $text]'"
    }
    set pessimism 0.0
    regexp {\n\s*([-0-9.]+)\s+[-0-9.]+\s+clock reconvergence pessimism} $text -> pessimism
    return [list $launch $capture $pessimism]
}

# ---------------------------------------------------------------------------
# Hold buffers and their endpoints
# ---------------------------------------------------------------------------
# The router names the buffers of hold repair holdN. Each is followed through further hold buffers to the
# pins that it delays.
set hold_insts [lmap inst [[block] getInsts] { expr {[regexp {^hold[0-9]+$} [$inst getName]] ? $inst : [continue]} }]
set hold_area 0.0
foreach inst $hold_insts {
    set master [$inst getMaster]
    set hold_area [expr {$hold_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}

proc ends_of {inst} {
    set ends {}
    foreach iterm [[[$inst findITerm X] getNet] getITerms] {
        if {![$iterm isInputSignal]} continue
        set load [$iterm getInst]
        if {[regexp {^hold[0-9]+$} [$load getName]]} {
            lappend ends {*}[ends_of $load]
        } else {
            lappend ends [list $load [[$iterm getMTerm] getName]]
        }
    }
    return $ends
}

set buffers_at [dict create]
foreach inst $hold_insts {
    set ends [ends_of $inst]
    if {![llength $ends]} continue
    set share [expr {1.0 / [llength $ends]}]
    foreach end $ends {
        lassign $end load pin
        if {![dict exists $buffers_at "[$load getName] $pin"]} { dict set buffers_at "[$load getName] $pin" 0.0 }
        dict set buffers_at "[$load getName] $pin" [expr {[dict get $buffers_at "[$load getName] $pin"] + $share}]
    }
}

if {$unrepaired} {
    remove_buffers [lmap inst $hold_insts { get_cells [string map {[ \\[ ] \\]} [$inst getName]] }]
    estimate_for hold placement
    set parasitics "placement estimate, hold buffers taken out"
} else {
    set spef $build_dir/$stage.$fast_corner.spef
    if {[file exists $spef]} {
        read_spef -corner $fast_corner $spef
        set parasitics "extracted ($stage.$fast_corner.spef)"
    } else {
        estimate_for hold placement
        set parasitics "placement estimate"
    }
}

# ---------------------------------------------------------------------------
# Classes
# ---------------------------------------------------------------------------
# Each endpoint with hold buffers is classed by its pin (SCD is a shift path) and by the gates of the
# registers that launch and catch its worst hold path.
proc relation {launch capture} {
    if {$launch eq "ungated" && $capture eq "ungated"} { return "ungated to ungated" }
    if {$launch eq $capture} { return "within one gate" }
    if {$launch eq "ungated"} { return "ungated to gated" }
    if {$capture eq "ungated"} { return "gated to ungated" }
    return "gate to another gate"
}

set rows {}
dict for {key buffers} $buffers_at {
    lassign $key name pin
    set inst [[block] findInst $name]
    set pin_object [get_pins "[string map {[ \\[ ] \\]} $name]/$pin"]
    set path [lindex [find_timing_paths -path_delay min -to $pin_object -group_path_count 1] 0]
    if {$path eq ""} {
        lappend rows [list other "$pin, no hold path" $buffers $name - - - - - - -]
        continue
    }
    set start_pin [get_property $path startpoint]
    set start_name [get_full_name [$start_pin instance]]
    set start [[block] findInst $start_name]
    set slack [get_property $path slack]
    if {$start eq "NULL"} {
        lappend rows [list "from a port" "$pin of a register" $buffers $name [get_full_name $start_pin] - - - - - $slack]
        continue
    }
    if {[$start findITerm CLK] eq "NULL" || [$inst findITerm CLK] eq "NULL"} {
        lappend rows [list other "$pin from [[$start getMaster] getName]" $buffers $name $start_name - - - - - $slack]
        continue
    }
    set kind [expr {$pin eq "SCD" ? "shift" : "functional"}]
    set launch_gate [gate_of [[$start findITerm CLK] getNet]]
    set capture_gate [gate_of [[$inst findITerm CLK] getNet]]
    lassign [path_clocks $pin_object] launch capture pessimism
    lappend rows [list $kind [relation $launch_gate $capture_gate] $buffers $name $start_name \
        "$launch_gate/[leaf_of $start]" "$capture_gate/[leaf_of $inst]" $launch $capture $pessimism $slack]
}

# ---------------------------------------------------------------------------
# Shift hops
# ---------------------------------------------------------------------------
# Every flop-to-flop hop of the chains, through any buffers, by the gates and leaves of its two ends
proc scan_source {iterm} {
    while 1 {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return "" }
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} { set driver [$other getInst] }
        }
        if {$driver eq ""} { return "" }
        if {[$driver findITerm CLK] ne "NULL"} { return $driver }
        set iterm [$driver findITerm A]
        if {$iterm eq "NULL"} { return "" }
    }
}

set hops [dict create]
foreach inst [[block] getInsts] {
    set scan_input [$inst findITerm SCD]
    if {$scan_input eq "NULL" || [$scan_input getNet] eq "NULL"} continue
    set source [scan_source $scan_input]
    if {$source eq ""} continue
    set class [relation [gate_of [[$source findITerm CLK] getNet]] [gate_of [[$inst findITerm CLK] getNet]]]
    if {[leaf_of $source] eq [leaf_of $inst]} { set class "one leaf" }
    set repaired [dict exists $buffers_at "[$inst getName] SCD"]
    dict incr hops "$class|$repaired"
}

# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------
set lines [list "stage $stage, mode $mode, $fast_corner, parasitics $parasitics" \
    [format "hold buffers %d, area %.1f um2, endpoints with hold buffers %d" [llength $hold_insts] $hold_area [dict size $buffers_at]] ""]
lappend lines [format "%-10s %-22s %9s %9s" kind relation endpoints buffers]
set classes [dict create]
foreach row $rows {
    lassign $row kind class buffers
    dict lappend classes "$kind|$class" $row
}
foreach key [lsort [dict keys $classes]] {
    lassign [split $key |] kind class
    set members [dict get $classes $key]
    set total [tcl::mathop::+ 0.0 {*}[lmap row $members { lindex $row 2 }]]
    lappend lines [format "%-10s %-22s %9d %9.0f" $kind $class [llength $members] $total]
}
lappend lines "" "shift hops by the clocks of their ends: hops, hops with hold buffers"
foreach class {"one leaf" "within one gate" "ungated to ungated" "ungated to gated" "gated to ungated" "gate to another gate"} {
    set plain [expr {[dict exists $hops "$class|0"] ? [dict get $hops "$class|0"] : 0}]
    set buffered [expr {[dict exists $hops "$class|1"] ? [dict get $hops "$class|1"] : 0}]
    lappend lines [format "  %-22s %6d %6d" $class [expr {$plain + $buffered}] $buffered]
}
lappend lines "" "worst endpoints of each class by hold buffers, with the clock network delays of the worst hold path in ns"
foreach key [lsort [dict keys $classes]] {
    lappend lines "" "[string map {| {, }} $key]"
    set members [lsort -real -decreasing -index 2 [dict get $classes $key]]
    foreach row [lrange $members 0 [expr {$worst_count - 1}]] {
        lassign $row kind class buffers name start launch_branch capture_branch launch capture pessimism slack
        if {$launch eq "-"} {
            lappend lines [format "  %4.1f buffers  %s <- %s  slack %s" $buffers $name $start $slack]
            continue
        }
        lappend lines [format "  %4.1f buffers  capture %s" $buffers $name]
        lappend lines [format "                launch  %s" $start]
        lappend lines [format "                latency launch %.3f capture %.3f, pessimism given back %.3f, capture later by %.3f, slack %.3f" \
            $launch $capture $pessimism [expr {$capture - $launch + $pessimism}] $slack]
        lappend lines [format "                branches %s -> %s" $launch_branch $capture_branch]
    }
}

set report_path [report_file hold_paths_${stage}_${mode}[expr {$unrepaired ? "_unrepaired" : ""}]]
write_lines $report_path $lines
puts [join $lines \n]
