# ===========================================================================
# final_timing.tcl
# Final timing of one mode at one corner
# ===========================================================================
# TIMING_MODE (func or shift) and TIMING_CORNER name the session. With several corners loaded, a clock's
# arrival and the port budgets mix the corners, so each is timed alone, as sign-off does. It runs in
# OpenROAD on the DEF, because the router's timer read 42 ps less hold at the output ports than sign-off.

source flow/route_common.tcl

set mode   $::env(TIMING_MODE)
set corner $::env(TIMING_CORNER)
set sdc    [dict get [dict create func $func_sdc shift $shift_sdc] $mode]
set stage  [expr {[info exists ::env(TIMING_STAGE)] ? $::env(TIMING_STAGE) : "12_final"}]

read_routed $stage $corner $sdc

# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------
# OpenROAD stops on the properties of a found path, so the worst path of each check is read from the
# path report.
proc worst_path {delay args} {
    global build_dir
    set file $build_dir/reports/worst_path.[pid].txt
    report_checks -path_delay $delay -group_path_count 1 -format full -digits 3 {*}$args > $file
    set channel [open $file]
    set text [read $channel]
    close $channel
    file delete $file
    set worst {}
    foreach block [lrange [split [string map {Startpoint: \x01} $text] \x01] 1 end] {
        if {![regexp {^\s*(\S+)} $block -> start] || ![regexp {Endpoint: (\S+)} $block -> end] ||
            ![regexp {(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)} $block -> slack]} {
            error "final_timing: cannot read a path of the report: [string range $block 0 200]"
        }
        if {![llength $worst] || $slack < [lindex $worst 0]} { set worst [list $slack $start $end] }
    }
    return $worst
}

set name $stage.$mode.$corner
set lines {}
foreach {check delay} {setup max hold min} {
    set worst [worst_path $delay]
    if {![llength $worst]} { error "final_timing: no $check path in $mode at $corner" }
    lassign $worst slack from to
    lappend lines [format "%-18s %.3f" ${check}_wns_ns [worst_slack -$delay]]
    lappend lines [format "%-18s %.3f" ${check}_tns_ns [total_negative_slack -$delay]]
    lappend lines [format "%-18s %s" ${check}_from $from]
    lappend lines [format "%-18s %s" ${check}_to $to]
}
if {$mode eq "func"} {
    set store [lmap cell [get_cells * -filter "ref_name == sky130_sram_1kbyte_1rw1r_32x256_8"] {
        expr {[regexp {u_bank[0-3]_w[01]} [get_full_name $cell]] ? $cell : [continue]}
    }]
    if {[llength $store] != 8} { error "final_timing: found [llength $store] descriptor macros, not 8" }
    lassign [worst_path max -to [get_pins -of_objects $store -filter {name =~ addr1* || name == csb1}]] p2_slack
    lassign [worst_path max -through [get_pins -of_objects $store -filter {name =~ dout1*}]] p3_slack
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
