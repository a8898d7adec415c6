# ===========================================================================
# eco_paths.tcl
# Worst slack of the paths through the changed cells
# ===========================================================================
# TIMING_MODE and TIMING_CORNER name the session, as in final_timing.tcl. ECO_CELLS lists the spare cells
# of the change, the first word of each line; the worst setup and hold path through each cell's output is
# read, and the worst of all is written to reports/12_hold_paths.MODE.CORNER.rpt.

source flow/route_common.tcl

set mode   $::env(TIMING_MODE)
set corner $::env(TIMING_CORNER)
set sdc    [dict get [dict create func $func_sdc shift $shift_sdc] $mode]
read_routed 12_final $corner $sdc

set channel [open $::env(ECO_CELLS)]
set cells {}
foreach line [split [read $channel] "\n"] {
    if {[regexp {^(spare_\d+_\w+)\s} $line -> cell]} { lappend cells $cell }
}
close $channel
if {![llength $cells]} { error "eco_paths: no spare cell in $::env(ECO_CELLS)" }

# ---------------------------------------------------------------------------
# Paths
# ---------------------------------------------------------------------------
# OpenROAD stops on the properties of a found path, so each slack is read from the path report.
proc worst_through {pins delay} {
    global build_dir
    set file $build_dir/reports/eco_path.[pid].txt
    report_checks -through $pins -path_delay $delay -group_path_count 1 -format end -digits 3 > $file
    set channel [open $file]
    set text [read $channel]
    close $channel
    file delete $file
    set worst none
    set endpoint -
    foreach line [split $text "\n"] {
        if {[regexp {^(\S+)\s.*\s(-?[0-9.]+)\s+\((MET|VIOLATED)\)\s*$} $line -> end slack]} {
            if {$worst eq "none" || $slack < $worst} { set worst $slack; set endpoint $end }
        }
    }
    return [list $worst $endpoint]
}

set lines [list [format "%-22s %9s %9s  %s" cell setup_ns hold_ns "worst setup endpoint"]]
set worst_setup 1e9
set worst_hold 1e9
foreach cell $cells {
    set pins [get_pins -quiet -of_objects [get_cells $cell] -filter "direction == output"]
    if {![llength $pins]} { error "eco_paths: $cell has no output pin" }
    lassign [worst_through $pins max] setup endpoint
    lassign [worst_through $pins min] hold
    if {$setup ne "none" && $setup < $worst_setup} { set worst_setup $setup }
    if {$hold ne "none" && $hold < $worst_hold} { set worst_hold $hold }
    lappend lines [format "%-22s %9s %9s  %s" $cell $setup $hold $endpoint]
}
lappend lines [format "worst setup %.3f ns, worst hold %.3f ns through %d cells in %s at %s" $worst_setup $worst_hold [llength $cells] $mode $corner]
write_lines $build_dir/reports/12_hold_paths.$mode.$corner.rpt $lines
puts [lindex $lines end]
