# ===========================================================================
# final_timing.tcl
# Final timing of one mode at one corner
# ===========================================================================
# TIMING_MODE (func or shift) and TIMING_CORNER name the session. With several corners loaded, a clock's
# arrival and the port budgets mix the corners, so each is timed alone, as sign-off does.

source flow/route_common.tcl

set mode   $::env(TIMING_MODE)
set corner $::env(TIMING_CORNER)
set sdc    [dict get [dict create func $func_sdc shift $shift_sdc] $mode]
set stage  [expr {[info exists ::env(TIMING_STAGE)] ? $::env(TIMING_STAGE) : "12_final"}]

# The SRAM derates of this corner
set ::env(SIGNOFF_CORNER) $corner
set ::clock_tree_built 1
read_corners $stage [list $corner] $sdc
read_spef -corner $corner $build_dir/$stage.$corner.spef

# The constraints are read again on the extracted wires, since the port budgets count from the mean
# arrival of the tree as it is timed when they are read.
read_sdc $sdc

# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------
set name $stage.$mode.$corner
set lines {}
foreach {check delay} {setup max hold min} {
    set paths [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack]
    if {![llength $paths]} { error "final_timing: no $check path in $mode at $corner" }
    set path [lindex $paths 0]
    lappend lines [format "%-18s %.3f" ${check}_wns_ns [worst_slack -$delay]]
    lappend lines [format "%-18s %.3f" ${check}_tns_ns [total_negative_slack -$delay]]
    lappend lines [format "%-18s %s" ${check}_from [get_full_name [get_property $path startpoint]]]
    lappend lines [format "%-18s %s" ${check}_to [get_full_name [get_property $path endpoint]]]
}
if {$mode eq "func"} {
    lassign [pick_path_slacks $corner] p2_slack p3_slack
    lappend lines [format "%-18s %.3f" p2_slack_ns $p2_slack]
    lappend lines [format "%-18s %.3f" p3_slack_ns $p3_slack]
}
lappend lines [format "%-18s %d" limit_violations [limit_violations [report_file $name].limits]]
write_lines [report_file $name] $lines
puts [join $lines \n]

report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 3 \
    > [report_file $name].setup
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 3 \
    > [report_file $name].hold
