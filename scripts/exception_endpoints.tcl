# ===========================================================================
# exception_endpoints.tcl
# Endpoints reached by each timing exception of a mode
# ===========================================================================
# EXCEPTION_MODE (func or shift) names the mode, EXCEPTION_SDC another constraints file for it and
# EXCEPTION_REPORT the report (exceptions/exceptions.MODE.rpt in the build folder unless set). The final stage is read
# at the slow corner as final timing reads it.

source flow/route_common.tcl

set mode   $::env(EXCEPTION_MODE)
set sdc    [expr {[info exists ::env(EXCEPTION_SDC)] ? $::env(EXCEPTION_SDC) : [dict get [dict create func $func_sdc shift $shift_sdc] $mode]}]
set report [expr {[info exists ::env(EXCEPTION_REPORT)] ? $::env(EXCEPTION_REPORT) : "[file dirname $build_dir]/exceptions/exceptions.$mode.rpt"}]
set stage  12_final
set corner $slow_corner

# ---------------------------------------------------------------------------
# Exceptions as read
# ---------------------------------------------------------------------------
# Path exceptions are recorded and held back while the constraints are read, so that a false path is
# counted on the paths that it removes. Constants and disabled arcs are recorded and applied, because
# they make the mode.
set path_commands     {set_false_path set_multicycle_path set_max_delay set_min_delay set_clock_groups}
set constant_commands {set_case_analysis set_logic_zero set_logic_one set_logic_dc set_disable_timing}
set exceptions {}

# File and line of the constraint being read. A file that the constraints source shows in the Tcl frames,
# and the file that read_sdc reads line by line only in the timer's own line count.
proc constraint_line {} {
    for {set level [info frame]} {$level > 0} {incr level -1} {
        set frame [info frame $level]
        if {[dict get $frame type] eq "source" && [string match *.sdc [dict get $frame file]]} {
            return [string map [list [pwd]/ {}] [dict get $frame file]]:[dict get $frame line]
        }
    }
    return [info script]:$::sta::include_line
}

proc record_exception {command args} {
    global exceptions path_commands
    lappend exceptions [list $command [constraint_line] $args]
    if {$command ni $path_commands} { ::sta::$command {*}$args }
}

foreach command [concat $path_commands $constant_commands] {
    rename ::$command {}
    interp alias {} ::$command {} record_exception $command
}

read_routed $stage $corner $sdc

# Delay limits remove no path, and they time paths from a port without a clock.
foreach exception $exceptions {
    lassign $exception command line arguments
    if {$command in {set_max_delay set_min_delay}} { ::sta::$command {*}$arguments }
}

# ---------------------------------------------------------------------------
# Endpoints
# ---------------------------------------------------------------------------
proc endpoint_kind {pin} {
    if {[$pin is_top_level_port]} { return "output port" }
    set name [get_property $pin lib_pin_name]
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match sky130_sram_* $cell]} { return "macro [regsub {\[.*$} $name {}]" }
    if {[string match *dlclkp* $cell]} { return "clock-gate enable" }
    switch -- $name {
        D - DE            { return "register data" }
        SCD - SCE         { return "scan data or enable" }
        RESET_B - SET_B   { return "asynchronous reset or set" }
    }
    return "other ($cell/$name)"
}

# Endpoints of the paths that the filter selects, for the checks named.
proc path_endpoints {delay filter} {
    set pins {}
    foreach path [find_timing_paths -path_delay $delay -group_path_count 10000000 -endpoint_path_count 1 {*}$filter] {
        set pin [get_property $path endpoint]
        dict set pins [get_full_name $pin] $pin
    }
    return $pins
}

# Paths that a path exception names, and the checks that it changes
proc path_filters {command arguments} {
    set filter {}
    set groups {}
    set setup 0
    set hold 0
    for {set at 0} {$at < [llength $arguments]} {incr at} {
        set word [lindex $arguments $at]
        if {[regexp {^-(rise_|fall_)?(from|to|through)$} $word]} {
            lappend filter $word [lindex $arguments [incr at]]
        } elseif {$word eq "-group"} {
            lappend groups [lindex $arguments [incr at]]
        } elseif {$word in {-comment -name}} {
            incr at
        } elseif {$word eq "-setup"} {
            set setup 1
        } elseif {$word eq "-hold"} {
            set hold 1
        }
    }
    set delay [expr {$setup == $hold ? "min_max" : ($setup ? "max" : "min")}]
    if {$command eq "set_max_delay"} { set delay max }
    if {$command eq "set_min_delay"} { set delay min }
    if {$command ne "set_clock_groups"} { return [list $delay [list $filter]] }

    # A lone group stands against every other clock.
    if {[llength $groups] == 1} {
        lappend groups [lmap clock [all_clocks] { expr {$clock in [lindex $groups 0] ? [continue] : $clock} }]
    }
    set filters {}
    foreach one $groups {
        foreach other $groups {
            if {$one ne $other} { lappend filters [list -from $one -to $other] }
        }
    }
    return [list min_max $filters]
}

# Output ports and pins with a setup, hold, recovery or removal check
proc checked {pin} {
    if {[$pin is_top_level_port]} { return [expr {[get_property $pin direction] ne "input"}] }
    foreach edge [get_timing_edges -to $pin] {
        if {[regexp {setup|hold|recovery|removal} [$edge role]]} { return 1 }
    }
    return 0
}

# Pins and ports that a constant or a disabled arc starts from
proc constant_sources {command arguments} {
    set pins {}
    foreach object [lindex $arguments end] {
        switch -- [sta::object_type $object] {
            Port - Pin { lappend pins $object }
            Instance   { lappend pins {*}[get_pins -of_objects $object -filter "direction == output"] }
            default    { error "exception_endpoints: cannot follow a [sta::object_type $object] in $command" }
        }
    }
    if {![llength $pins]} { error "exception_endpoints: $command names no pin" }
    return $pins
}

# ---------------------------------------------------------------------------
# Count
# ---------------------------------------------------------------------------
# Sign-off counts the endpoints of both checks for every path exception, and the report gives that
# figure beside the endpoints of the checks that the exception changes.
set timer_endpoints {}
foreach pin [sta::endpoints] { dict set timer_endpoints [get_full_name $pin] 1 }

set rows {}
set unmatched {}
set excepted 0
set excepted_both 0
set path_count 0
foreach exception $exceptions {
    lassign $exception command line arguments
    if {$command in $path_commands} {
        lassign [path_filters $command $arguments] delay filters
        set both {}
        foreach filter $filters { set both [dict merge $both [path_endpoints min_max $filter]] }
        set pins $both
        if {$delay ne "min_max"} {
            set pins {}
            foreach filter $filters { set pins [dict merge $pins [path_endpoints $delay $filter]] }
        }
        set check [dict get {max setup min hold min_max both} $delay]
        set both_count [dict size $both]
        incr excepted_both $both_count
        incr path_count
    } else {
        set pins {}
        foreach pin [get_fanout -from [constant_sources $command $arguments] -flat -endpoints_only -trace_arcs all] {
            if {[checked $pin]} { dict set pins [get_full_name $pin] $pin }
        }
        set check fanout
        set both_count -
    }

    set kinds {}
    dict for {name pin} $pins {
        if {$check ne "fanout" && ![dict exists $timer_endpoints $name]} {
            error "exception_endpoints: $line reaches $name, which the timer does not end at"
        }
        dict incr kinds [endpoint_kind $pin]
    }
    set total [dict size $pins]
    set summed [tcl::mathop::+ 0 {*}[dict values $kinds]]
    if {$summed != $total} { error "exception_endpoints: $line sorts $summed endpoints into kinds, of $total" }
    if {!$total} { lappend unmatched "$line $command" }
    if {$check ne "fanout"} { incr excepted $total }

    set kind_text [join [lmap {kind count} [lsort -stride 2 -index 0 $kinds] { format "%s %d" $kind $count }] ", "]
    lappend rows [format "%-42s %-19s %-6s %9d %5s  %s" $line $command $check $total $both_count $kind_text]
}

# Endpoints with a setup check once every exception is in place
foreach exception $exceptions {
    lassign $exception command line arguments
    if {$command in $path_commands && $command ni {set_max_delay set_min_delay}} { ::sta::$command {*}$arguments }
}
set timed [dict size [path_endpoints max {}]]

# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------
set lines [list "stage $stage, corner $corner, mode $mode, constraints $sdc" ""]
lappend lines [format "%-42s %-19s %-6s %9s %5s  %s" constraint command check endpoints both "by kind"]
lappend lines {*}$rows ""
lappend lines [format "%-36s %d" "path exceptions" $path_count]
lappend lines [format "%-36s %d" "constants and disabled arcs" [expr {[llength $exceptions] - $path_count}]]
lappend lines [format "%-36s %d" "excepted endpoints" $excepted]
lappend lines [format "%-36s %d" "excepted endpoints, setup and hold" $excepted_both]
lappend lines [format "%-36s %d" "timed endpoints" $timed]
foreach miss $unmatched { lappend lines "FAIL $miss matches no endpoint" }
file mkdir [file dirname $report]
write_lines $report $lines
puts [join $lines \n]

if {![llength $exceptions]} { error "exception_endpoints: $sdc holds no exception" }
if {[llength $unmatched]} { error "exception_endpoints: [llength $unmatched] exceptions match no endpoint" }
