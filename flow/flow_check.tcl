# ===========================================================================
# flow_check.tcl
# Placed design: constraints, macros and supplies
# ===========================================================================
# FLOW_CHECK_MODE names the mode (func or shift), and FLOW_CHECK_SDC may name another constraints file.

source flow/common.tcl

set mode $::env(FLOW_CHECK_MODE)
set sdc [dict get [dict create func $func_sdc shift $shift_sdc] $mode]
if {[info exists ::env(FLOW_CHECK_SDC)]} { set sdc $::env(FLOW_CHECK_SDC) }
set report_name flow_check_[file rootname [file tail $sdc]]
set stage 8_detail_place
set faults {}

# ---------------------------------------------------------------------------
# Constraints
# ---------------------------------------------------------------------------
# Each query of the constraints is counted, and one that finds nothing is a fault.
set unmatched {}
set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
foreach query $queries {
    rename ::$query ::flow_check_$query
    proc ::$query {args} [string map [list QUERY $query] {
        set found [::flow_check_QUERY {*}$args]
        if {![llength $found] && "-quiet" ni $args} { lappend ::unmatched "QUERY $args" }
        return $found
    }]
}
read_views
read_db $build_dir/$stage.odb
read_sdc $sdc
foreach query $queries {
    rename ::$query {}
    rename ::flow_check_$query ::$query
}
source $platform_dir/setRC.tcl
foreach miss $unmatched { lappend faults "constraint matches nothing: $miss" }

set setup_report $build_dir/reports/$report_name.setup
check_setup -verbose > $setup_report
if {![check_setup]} { lappend faults "check_setup is not clean in $mode, see $setup_report" }

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------
set core [[block] getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros [lmap inst [[block] getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]
foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { lappend faults "macro $name is not fixed" }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend faults "macro $name lies outside the core"
    }
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} { lappend faults "macro $name is off the manufacturing grid" }
    foreach other $macros {
        if {$other eq $inst || [$other getName] < $name} continue
        set second [$other getBBox]
        if {[$box xMin] < [$second xMax] && [$second xMin] < [$box xMax] && [$box yMin] < [$second yMax] && [$second yMin] < [$box yMax]} {
            lappend faults "macros $name and [$other getName] overlap"
        }
    }
}
if {[llength $macros] != 10} { lappend faults "[llength $macros] macros, not 10" }
if {[catch {check_placement -verbose} message]} { lappend faults "placement is not legal: $message" }

# ---------------------------------------------------------------------------
# Supplies
# ---------------------------------------------------------------------------
set open_pins 0
foreach inst [[block] getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} { incr open_pins }
    }
}
if {$open_pins} { lappend faults "$open_pins supply pins are not connected" }
foreach net [list $power_net $ground_net] {
    if {[catch {check_power_grid -net $net} message]} { lappend faults "supply $net is not connected: $message" }
}

# ---------------------------------------------------------------------------
# Verdict
# ---------------------------------------------------------------------------
# Slack of this mode alone, for the record; the stage reports time both modes at once.
estimate_parasitics -placement
set report [open $build_dir/reports/$report_name.rpt w]
puts $report [format "setup_wns_ns     %.3f" [worst_slack -max]]
puts $report [format "setup_tns_ns     %.3f" [total_negative_slack -max]]
puts $report [format "hold_wns_ns      %.3f" [worst_slack -min]]
foreach fault $faults { puts $report $fault }
puts $report "faults $mode [llength $faults]"
close $report
foreach fault $faults { puts "flow_check: $fault" }
if {[llength $faults]} { error "flow_check: [llength $faults] faults in $mode" }
puts "flow_check: $mode clean"
