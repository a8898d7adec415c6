# ===========================================================================
# views_flat.tcl
# Port slacks of the routed block, one corner
# ===========================================================================
# Run by scripts/check_views.py in the static timer, from the project's root.

set corner  $::env(VIEWS_CORNER)
set mode    $::env(VIEWS_MODE)
set out_dir $::env(VIEWS_OUT)

foreach library $::env(VIEWS_LIBS) { read_liberty $library }
read_verilog $::env(VIEWS_NETLIST)
link_design [expr {[info exists ::env(FLOW_TOP)] ? $::env(FLOW_TOP) : "valance_sched"}]
read_spef $::env(VIEWS_SPEF)

# Without a driving cell each input switches as from an ideal source, as when the views were written.
set ::clock_tree_built 1
if {$::env(VIEWS_DRIVE) eq "ideal"} { set ::views_without_driver 1 }
read_sdc constraints/valance_sched.$mode.sdc
write_sdc -no_timestamp -digits 6 $out_dir/flat.sdc

source scripts/views_slacks.tcl

# ---------------------------------------------------------------------------
# Budget references
# ---------------------------------------------------------------------------
# Budgets count from one register near the mean arrival, late for setup and early for hold. The
# registers are taken from the constraints as written.
set channel [open $out_dir/flat.sdc]
set references [dict create]
foreach line [split [read $channel] \n] {
    if {[regexp {\-clock \[get_clocks \{(\S+)\}\].* -reference_pin \[get_pins \{([^\}]+)\}\]} $line -> clock label]} {
        dict lappend references $clock $label
    }
}
close $channel

set channel [open $out_dir/flat.references w]
dict for {clock labels} $references {
    set labels [lsort -unique $labels]
    if {[llength $labels] != 1} { error "views_flat: budgets of $clock count from [llength $labels] registers" }
    set pin [get_pins [lindex $labels 0]]
    puts $channel [join [list $clock [lindex $labels 0] [get_property $pin arrival_max_rise] \
        [get_property $pin arrival_min_rise] [mean_clock_arrival $clock]] \t]
}
close $channel

write_port_slacks $out_dir/flat.slacks
