# ===========================================================================
# hold_estimate.tcl
# Hold slack of every endpoint at the fast corner
# ===========================================================================
# HOLD_STAGE names the stage and HOLD_LIST the file written. HOLD_VIEW is "flow" (the default), as the
# stage's own repair times it, or "signoff", the routed DEF and SPEF at the fast corner alone.

source flow/route_common.tcl

set stage         $::env(HOLD_STAGE)
set endpoint_list $::env(HOLD_LIST)
set view          [expr {[info exists ::env(HOLD_VIEW)] ? $::env(HOLD_VIEW) : "flow"}]
if {[info exists ::env(HOLD_THREADS)]} { set_thread_count $::env(HOLD_THREADS) }

# ---------------------------------------------------------------------------
# Stage
# ---------------------------------------------------------------------------
# Before routing, the port budgets are set again on the setup estimate and hold is then estimated with
# its own rules, as the tree and global route stages do before their hold repair. The budgets follow the
# mean clock arrival, and read on wires without an estimate they moved the least hold of 10_groute by 8 ps.
set estimate_source [dict create 9_cts placement 10_groute global_routing]
set ::clock_tree_built 1
if {$view eq "signoff"} {
    read_routed $stage $fast_corner $func_sdc
} elseif {[dict exists $estimate_source $stage]} {
    read_corners $stage
    estimate_parasitics -[dict get $estimate_source $stage]
    read_constraints $func_sdc
    estimate_for hold [dict get $estimate_source $stage]
} else {
    read_corners $stage
    foreach corner [list $slow_corner $fast_corner] {
        read_spef -corner $corner $build_dir/$stage.$corner.spef
    }
    read_constraints $func_sdc
    foreach corner [list $slow_corner $fast_corner] {
        read_spef -corner $corner $build_dir/$stage.$corner.spef
    }
}
free_test_ports

# ---------------------------------------------------------------------------
# Endpoints
# ---------------------------------------------------------------------------
# The endpoint report gives one line an endpoint and path group, with the cell or port direction after
# the pin. Every other line must be a heading, so that no endpoint is dropped unread.
set report $endpoint_list.report
report_checks -path_delay min -corner $fast_corner -group_path_count 1000000 -endpoint_path_count 1 \
    -format end -digits 4 > $report
set channel [open $report]
set text [read $channel]
close $channel

set slacks {}
foreach line [split $text \n] {
    if {[regexp {^\s*$|^min_delay/hold group |^\s+Required\s+Actual$|^Endpoint\s+Delay\s+Delay\s+Slack$|^-+$} $line]} continue
    if {![regexp {^(\S+) \(([^)]+)\)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+) \((MET|VIOLATED)\)$} $line -> endpoint owner required arrival slack]} {
        error "hold_estimate: cannot read the endpoint line '$line' of $report"
    }
    set pin [lindex [split $endpoint /] end]
    if {$owner eq "output"} {
        set kind port
    } elseif {[string match sky130_sram_* $owner]} {
        set kind macro
    } elseif {[string match *dlclkp* $owner]} {
        set kind gate
    } elseif {$pin in {RESET_B SET_B}} {
        set kind reset
    } else {
        set kind register
    }
    if {![dict exists $slacks $endpoint] || $slack < [lindex [dict get $slacks $endpoint] 1]} {
        dict set slacks $endpoint [list $kind $slack]
    }
}
if {![dict size $slacks]} { error "hold_estimate: no hold endpoint in $report" }

set lines [list [format "# %s %s %s" $stage $view $fast_corner]]
dict for {endpoint entry} $slacks {
    lappend lines [format "%-9s %8s %s" {*}$entry $endpoint]
}
write_lines $endpoint_list $lines
file delete $report
puts [format "hold_estimate: %d endpoints of %s (%s), least hold %.4f ns" [dict size $slacks] $stage $view \
    [worst_slack -min -corner $fast_corner]]
