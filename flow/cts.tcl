# ===========================================================================
# cts.tcl
# Clock trees, timing repair at both corners
# ===========================================================================

source flow/route_common.tcl
source flow/fixed_cells.tcl

read_corners 8_detail_place
free_test_ports
set_placement_padding -masters $npc_padded_cells -left $place_padding -right $place_padding

# ---------------------------------------------------------------------------
# Port buffers
# ---------------------------------------------------------------------------
puts "cts: ports buffered again: [buffer_bare_ports]"

# ---------------------------------------------------------------------------
# Pick paths before the tree
# ---------------------------------------------------------------------------
# The slack of P2 and P3 with ideal clocks decides where the macro clock pins sit on the register tree.
estimate_parasitics -placement
lassign [pick_path_slacks $slow_corner] p2_ideal p3_ideal
puts [format "cts: ideal clocks, P2 slack %.3f ns, P3 slack %.3f ns" $p2_ideal $p3_ideal]

# ---------------------------------------------------------------------------
# Spare flops
# ---------------------------------------------------------------------------
set spare_clock_lines [spare_flops_to_gated_clocks $clock_gate_pattern]
write_lines [report_file 9_cts].spares $spare_clock_lines
puts "cts: [llength $spare_clock_lines] spare flops moved to gated clocks"

# ---------------------------------------------------------------------------
# Clock trees
# ---------------------------------------------------------------------------
# Placement leaves a clock gate where its enable logic pulls it, a median 59 um and up to 606 um from its
# registers in the 64-queue block, and the builder then spends levels behind the gate to reach them. Each
# gate is put at the centre of its registers instead, and the legalizer places it there.
proc gates_to_registers {} {
    global clock_gate_pattern clock_gate_move_min
    set moved 0
    foreach inst [[block] getInsts] {
        if {![string match $clock_gate_pattern [[$inst getMaster] getName]]} continue
        set output [[$inst findITerm GCLK] getNet]
        if {$output eq "NULL"} continue
        set sum_x 0
        set sum_y 0
        set count 0
        foreach iterm [$output getITerms] {
            if {![$iterm isInputSignal]} continue
            lassign [$iterm getAvgXY] ok x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
            incr count
        }
        if {!$count} continue
        set master [$inst getMaster]
        set x [expr {round($sum_x / $count - [$master getWidth] / 2.0)}]
        set y [expr {round($sum_y / $count - [$master getHeight] / 2.0)}]
        lassign [$inst getLocation] old_x old_y
        if {abs($x - $old_x) + abs($y - $old_y) < [dbu $clock_gate_move_min]} continue
        $inst setLocation $x $y
        incr moved
    }
    return $moved
}

# The macro clock pins are sinks of the register tree and are balanced with the flops. A later macro clock
# would move slack from P3 to P2, but it would take the same time from the hold of every macro input,
# which has about 0.2 ns at the fast corner, and after repair both paths have more slack than the worst
# path of the block (the stage report gives them).
set_routing_layers -signal $min_route_layer-$max_signal_layer -clock $min_clock_layer-$max_route_layer
if {$clock_top eq "designed"} {
    source flow/clock_trunk.tcl
    check_placement -verbose

    # The builder makes the trees below the taps and behind the clock gates only. Given the clock ports
    # instead, it would buffer the trunk again.
    set tree_nets [concat [lmap net $tap_nets { $net getName }] $gated_nets [get_name [get_nets -of_objects [get_ports ring_clk]]]]
    clock_tree_synthesis -clk_nets $tree_nets -buf_list $clock_buffers -root_buf $clock_root_buffer \
        -max_skew $clock_max_skew -max_slew $clock_max_slew {*}$tree_options
    foreach {layer adjustment} $layer_adjustments {
        set_global_routing_layer_adjustment $layer $adjustment
    }
    regroup_gates

    # Registers are trimmed by their tap buffer, gated registers by their gate.
    set trim_units [lmap buffer $tap_buffers { expr {[string match clock_tap_* [[lindex $buffer 0] getName]] ? [lindex $buffer 0] : [continue]} }]
    foreach net $gate_tap_nets {
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} { lappend trim_units [$iterm getInst] }
        }
    }
    tune_taps $trim_units [trim_taps $trim_units]
    set_dont_touch [concat [get_cells clock_*] [get_nets [concat $trunk_nets [lmap net $gate_tap_nets { $net getName }]]]]
    set moved_roots {ring_clk}
} else {
    if {$clock_gate_place eq "registers"} {
        puts "cts: [gates_to_registers] clock gates moved to the centre of their registers"
        detailed_placement
    }
    clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -max_skew $clock_max_skew \
        -max_slew $clock_max_slew {*}$tree_options
    set moved_roots {clk ring_clk}
}

# Each clock port's first cell stands at its pin, as every other port's does. The designed trunk of clk
# starts there already.
site_map_init
foreach port $moved_roots {
    puts [format "cts: root of %s moved %.1f um to its pin" $port [root_at_pin $port]]
}
foreach inst [[block] getInsts] {
    if {[string match spare_* [$inst getName]]} { $inst setDoNotTouch 1 }
}

# The constraints are read again once the tree has wires, so that the port budgets count from its mean
# arrival as estimated, not from the tree without wires.
set ::clock_tree_built 1
estimate_parasitics -placement
read_constraints $func_sdc
free_test_ports

# ---------------------------------------------------------------------------
# Repair
# ---------------------------------------------------------------------------
report_timing_summary [report_file 9_cts].tree

repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $setup_margin

# Setup repair sizes loads up to the limits themselves, without the margins, so the limits are repaired
# again before hold repair.
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
estimate_for hold placement
repair_timing -hold -hold_margin $hold_margin
puts "cts: ports buffered again after repair: [buffer_bare_ports]"

detailed_placement
check_placement -verbose

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------
estimate_for setup placement
lassign [pick_path_slacks $slow_corner] p2_tree p3_tree
report_timing_summary [report_file 9_cts]
set report [open [report_file 9_cts] a]
foreach corner [list $slow_corner $fast_corner] {
    puts $report [format "setup_wns_%-11s %.3f" $corner [worst_slack -max -corner $corner]]
    puts $report [format "hold_wns_%-12s %.3f" $corner [worst_slack -min -corner $corner]]
}
puts $report [format "p2_ideal_ns      %.3f" $p2_ideal]
puts $report [format "p3_ideal_ns      %.3f" $p3_ideal]
puts $report [format "p2_tree_ns       %.3f" $p2_tree]
puts $report [format "p3_tree_ns       %.3f" $p3_tree]
close $report
report_design_area

write_stage 9_cts
write_def $build_dir/9_cts.def
