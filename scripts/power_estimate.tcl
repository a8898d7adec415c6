# ===========================================================================
# power_estimate.tcl
# Standard-cell power of a stage on the workload
# ===========================================================================
# Run by the router in batch from the repository's top. POWER_STAGE names the stage database and
# POWER_REPORT the table to write. The workload's activity comes from POWER_NETS, a simulation of the
# stage's own netlist by net (scripts/saif_activity.py), or from POWER_ACTIVITY, an activity file as the
# sign-off power check writes it (transitions a second and share of time high, by pin). POWER_SPEF names
# the stage's typical SPEF if it has one, else placement wires are estimated.

source flow/route_common.tcl

proc setting {name} { expr {[info exists ::env($name)] ? $::env($name) : ""} }

set stage    $::env(POWER_STAGE)
set report   $::env(POWER_REPORT)
set nets     [setting POWER_NETS]
set activity [setting POWER_ACTIVITY]
set spef     [setting POWER_SPEF]
if {($nets eq "") == ($activity eq "")} { error "power_estimate: give POWER_NETS or POWER_ACTIVITY" }

foreach file [list $build_dir/$stage.odb {*}$nets {*}$activity] {
    if {![file readable $file]} { error "power_estimate: cannot read $file" }
}

# ---------------------------------------------------------------------------
# Design and wires
# ---------------------------------------------------------------------------
set ::clock_tree_built [expr {[scan $stage %d] >= 9}]
read_corners $stage [list $typical_corner]
if {$spef ne ""} {
    read_spef -corner $typical_corner $spef
} else {
    estimate_parasitics -placement
}

# ---------------------------------------------------------------------------
# Workload activity
# ---------------------------------------------------------------------------
if {$nets ne ""} {
    source $nets
    foreach net [get_nets *] {
        set name [string map {\\ {}} [get_full_name $net]]
        if {![info exists power_net_activity($name)]} continue
        lassign $power_net_activity($name) density duty
        set pins [get_pins -quiet -of_objects $net]
        if {[llength $pins]} { set_power_activity -pins $pins -density $density -duty $duty }
        set ports [get_ports -quiet $name]
        if {[llength $ports] && [get_property $ports direction] eq "input"} {
            set_power_activity -input_ports $ports -density $density -duty $duty
        }
    }
} else {
    # The file applies its own rows through the two setters below, in transitions a second. New buffers
    # and cells that repair rebuilt have no row of their own: the timer carries the activity of their
    # inputs through them.
    namespace eval ::so {}
    namespace eval ::sta {}
    proc ::sta::set_power_pin_activity {pin rate duty} {
        set_power_activity -pins $pin -density [expr {$rate * 1e-9}] -duty $duty
    }
    proc ::sta::set_power_input_port_activity {port rate duty} {
        set_power_activity -input_ports $port -density [expr {$rate * 1e-9}] -duty $duty
    }
    source $activity
}

set pins 0
set annotated 0
foreach pin [get_pins -hierarchical *] {
    if {[get_property $pin direction] ne "input"} continue
    incr pins
    if {[lindex [get_property $pin activity] 2] eq "user"} { incr annotated }
}
if {$annotated == 0} { error "power_estimate: no pin of $stage has a workload activity" }

# ---------------------------------------------------------------------------
# Power by kind
# ---------------------------------------------------------------------------
proc cell_kind {name master} {
    if {[$master isBlock]} { return macro }
    if {[$master getType] ne "CORE"} { return physical }
    switch -regexp -- $name {
        {^spare_}                                          { return spare }
        {^clkbuf_|^clkload}                                { return clock_tree }
        {^hold[0-9]}                                       { return hold }
        {^(rebuffer|load_slew|max_cap|split|wire|max_length|antbuf|antload)[0-9]} { return repair }
        {^remap[0-9]}                                      { return remapped }
        {^(input|output)[0-9]|_buffer$|_port_buffer}       { return port }
    }
    if {[string match *sdlclkp* [$master getName]] || [string match *dlclkp* [$master getName]]} { return clock_gate }
    if {[$master findMTerm CLK] ne "NULL"} { return sequential }
    return logic
}

set scene [sta::cmd_scene]
set totals [dict create]
foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    set kind [cell_kind [$inst getName] $master]
    if {$kind eq "physical"} continue
    set cell [get_cells -quiet [string map {\\ {}} [$inst getName]]]
    if {$cell eq ""} { error "power_estimate: no timing cell for [$inst getName]" }
    lassign [sta::instance_power $cell $scene] internal switching leakage total
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    foreach {key value} [list count 1 area $area internal $internal switching $switching total $total] {
        dict set totals $kind $key [expr {[dict exists $totals $kind $key] ? [dict get $totals $kind $key] + $value : $value}]
    }
}

set channel [open $report w]
puts $channel [format "%-12s %7s %11s %9s %9s %9s" kind cells area_um2 int_mW sw_mW total_mW]
set standard [dict create count 0 area 0.0 internal 0.0 switching 0.0 total 0.0]
foreach kind {logic sequential clock_gate remapped repair hold port clock_tree spare macro} {
    if {![dict exists $totals $kind]} continue
    set row [dict get $totals $kind]
    puts $channel [format "%-12s %7d %11.1f %9.3f %9.3f %9.3f" $kind [dict get $row count] [dict get $row area] \
        [expr {[dict get $row internal] * 1e3}] [expr {[dict get $row switching] * 1e3}] [expr {[dict get $row total] * 1e3}]]
    if {$kind ne "macro"} {
        foreach key {count area internal switching total} { dict set standard $key [expr {[dict get $standard $key] + [dict get $row $key]}] }
    }
}
puts $channel [format "%-12s %7d %11.1f %9.3f %9.3f %9.3f" standard [dict get $standard count] [dict get $standard area] \
    [expr {[dict get $standard internal] * 1e3}] [expr {[dict get $standard switching] * 1e3}] [expr {[dict get $standard total] * 1e3}]]
puts $channel "annotated_input_pins $annotated of $pins"
close $channel
puts "power_estimate: $stage, standard cells [format %.3f [expr {[dict get $standard total] * 1e3}]] mW"
