# ===========================================================================
# views_slacks.tcl
# Worst slack at each port of the block
# ===========================================================================

# Worst slack of the paths that the options select, or "none"
proc worst_slack_of {args} {
    set worst none
    foreach path [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1] {
        set slack [get_property $path slack]
        if {$worst eq "none" || $slack < $worst} { set worst $slack }
    }
    return $worst
}

# One row a port and check: setup and hold from each input and to each output, and from fr_ready
# straight through to any output. The resets are bounded by a delay that leaves out clock latency,
# which a timing view cannot hold, so they are timed once more against their clocks without it.
proc write_port_slacks {file} {
    set clock_ports [lmap clock [all_clocks] { get_full_name [get_property $clock sources] }]
    set rows {}
    foreach port [lsort [lmap port [all_inputs] { get_full_name $port }]] {
        if {$port in $clock_ports} continue
        set pins [get_ports $port]
        lappend rows [list $port input_setup [worst_slack_of -from $pins -path_delay max]]
        lappend rows [list $port input_hold  [worst_slack_of -from $pins -path_delay min]]
    }
    foreach port [lsort [lmap port [all_outputs] { get_full_name $port }]] {
        set pins [get_ports $port]
        lappend rows [list $port output_setup [worst_slack_of -to $pins -path_delay max]]
        lappend rows [list $port output_hold  [worst_slack_of -to $pins -path_delay min]]
    }
    lappend rows [list fr_ready through_setup [worst_slack_of -from [get_ports fr_ready] -to [all_outputs] -path_delay max]]
    lappend rows [list fr_ready through_hold  [worst_slack_of -from [get_ports fr_ready] -to [all_outputs] -path_delay min]]

    # Resets
    foreach port {ring_rst_n rst_n} {
        unset_path_exceptions -setup -from [get_ports $port]
        lappend rows [list $port reset_setup [worst_slack_of -from [get_ports $port] -path_delay max]]
    }

    set channel [open $file w]
    foreach row $rows { puts $channel [join $row \t] }
    close $channel
}
