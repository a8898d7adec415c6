# ===========================================================================
# scan_stitch.tcl
# Scan chains stitched by placement
# ===========================================================================

source flow/common.tcl
source flow/fixed_cells.tcl

read_stage 6_place

# The flow times both modes at once, as in placement.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]

set db [ord::get_db]
set buffer_master [$db findMaster $scan_port_buffer]

# ---------------------------------------------------------------------------
# Flops by domain and edge
# ---------------------------------------------------------------------------
# Every flop is a scan flop by now. Falling-edge flops go first in their chain, so that each shifts in step.
proc flops_of {clock edge} {
    set found {}
    foreach cell [all_registers -edge_triggered -${edge}_clock $clock -cells] {
        set inst [[block] findInst [get_full_name $cell]]
        if {[[$inst getMaster] isBlock] || [string match spare_* [$inst getName]]} continue
        if {[$inst findITerm SCD] eq "NULL"} { error "scan_stitch: [$inst getName] is not a scan flop" }
        lappend found $inst
    }
    return $found
}

set domain {}
foreach clock {clk ring_clk} {
    foreach edge {rise fall} {
        foreach inst [flops_of $clock $edge] {
            if {[dict exists $domain $inst]} { error "scan_stitch: [$inst getName] has two clocks" }
            dict set domain $inst [list $clock $edge]
        }
    }
}
foreach inst [[block] getInsts] {
    if {[$inst findITerm SCD] ne "NULL" && ![dict exists $domain $inst]} {
        error "scan_stitch: [$inst getName] has no clock"
    }
}

# ---------------------------------------------------------------------------
# Crossing captures
# ---------------------------------------------------------------------------
# A synchronizer's first stage takes its data from a flop of the other clock, or a constant while a reset
# port clears it directly. No such flop may end a chain, since its output would then leave the
# synchronizer. Held data caught from the other clock matches too and is kept off chain ends as well.
proc source_of {iterm} {
    while {1} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return "" }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return port }
        }
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} { set driver $other }
        }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        set inputs [lmap pin [$inst getITerms] { expr {[$pin isInputSignal] ? $pin : [continue]} }]
        if {[llength $inputs] != 1} { return $inst }
        set iterm [lindex $inputs 0]
    }
}

set crossing_captures {}
dict for {inst clocking} $domain {
    set data [source_of [$inst findITerm D]]
    set clear [$inst findITerm RESET_B]
    if {$clear eq "NULL"} { set clear [$inst findITerm SET_B] }
    set reset [expr {$clear eq "NULL" ? "" : [source_of $clear]}]
    if {$data in {"" port}} continue
    if {[dict exists $domain $data] && [lindex [dict get $domain $data] 0] ne [lindex $clocking 0]} {
        lappend crossing_captures $inst
    } elseif {[string match *conb* [[$data getMaster] getName]] && $reset eq "port"} {
        lappend crossing_captures $inst
    }
}

# ---------------------------------------------------------------------------
# Chain order
# ---------------------------------------------------------------------------
proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Up the west half of a stripe and down its east half, in bands of rows, so that a chain starts and ends
# near the south edge where its scan ports are.
proc stripe_order {flops} {
    set band [dbu 20.0]
    set by_x [lsort -integer -index 1 [lmap inst $flops { list $inst {*}[centre $inst] }]]
    set half [expr {[llength $by_x] / 2}]
    set order {}
    foreach part [list [lrange $by_x 0 [expr {$half - 1}]] [lrange $by_x $half end]] direction {increasing decreasing} {
        set rows [dict create]
        foreach entry $part { dict lappend rows [expr {[lindex $entry 2] / $band}] $entry }
        set flip 0
        foreach row [lsort -integer -$direction [dict keys $rows]] {
            set entries [lsort -integer -index 1 -[expr {$flip ? "decreasing" : "increasing"}] [dict get $rows $row]]
            foreach entry $entries { lappend order [lindex $entry 0] }
            set flip [expr {!$flip}]
        }
    }
    return $order
}

# Stripes of equal count from west to east, one chain each; falling-edge flops first.
proc chains_of {flops count} {
    set by_x [lsort -integer -index 1 [lmap inst $flops { list $inst {*}[centre $inst] }]]
    set chains {}
    set total [llength $by_x]
    for {set chain 0} {$chain < $count} {incr chain} {
        set first [expr {$chain * $total / $count}]
        set last  [expr {($chain + 1) * $total / $count - 1}]
        lappend chains [stripe_order [lmap entry [lrange $by_x $first $last] { lindex $entry 0 }]]
    }
    return $chains
}

# With the order "gates", the flops behind each clock gate form one unit that a chain passes through at
# once, so that a shift hop between two gated groups comes once a group and not at every turn of the
# stripe. Stitched by location alone, the 64-queue block had 5,622 such hops, and the hold repair after
# routing padded 506 of them (run signoff-q64).
proc clock_units {flops} {
    set units [dict create]
    foreach inst $flops {
        set net [[$inst findITerm CLK] getNet]
        set gated 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set gated 1 }
        }
        dict lappend units [expr {$gated ? [$net getName] : [$inst getName]}] $inst
    }
    return [dict values $units]
}

proc unit_centre {unit} {
    set points [lmap inst $unit { centre $inst }]
    set x [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / [llength $points]}]
    set y [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / [llength $points]}]
    return [list $x $y]
}

# stripe_order over units, each unit standing at its centre and keeping its flops together
proc unit_order {flops} {
    set units [clock_units $flops]
    set entries [lmap unit $units { list $unit {*}[unit_centre $unit] }]
    set band [dbu 20.0]
    set by_x [lsort -integer -index 1 $entries]
    set half [expr {[llength $by_x] / 2}]
    set order {}
    foreach part [list [lrange $by_x 0 [expr {$half - 1}]] [lrange $by_x $half end]] direction {increasing decreasing} {
        set rows [dict create]
        foreach entry $part { dict lappend rows [expr {[lindex $entry 2] / $band}] $entry }
        set flip 0
        foreach row [lsort -integer -$direction [dict keys $rows]] {
            foreach entry [lsort -integer -index 1 -[expr {$flip ? "decreasing" : "increasing"}] [dict get $rows $row]] {
                set unit [lindex $entry 0]
                lappend order {*}[expr {[llength $unit] > 1 ? [stripe_order $unit] : $unit}]
            }
            set flip [expr {!$flip}]
        }
    }
    return $order
}

# Stripes of equal count from west to east with units kept whole in the west-to-east order, so that only
# a unit on a stripe's border is split.
proc unit_chains_of {flops count} {
    set units [lsort -integer -index 1 [lmap unit [clock_units $flops] { list $unit {*}[unit_centre $unit] }]]
    set ordered [concat {*}[lmap entry $units { lindex $entry 0 }]]
    set chains {}
    set total [llength $ordered]
    for {set chain 0} {$chain < $count} {incr chain} {
        set first [expr {$chain * $total / $count}]
        set last  [expr {($chain + 1) * $total / $count - 1}]
        lappend chains [unit_order [lrange $ordered $first $last]]
    }
    return $chains
}

proc edge_first {chain} {
    global domain
    set falling [lmap inst $chain { expr {[lindex [dict get $domain $inst] 1] eq "fall" ? $inst : [continue]} }]
    set rising  [lmap inst $chain { expr {[lindex [dict get $domain $inst] 1] eq "rise" ? $inst : [continue]} }]
    return [concat $falling $rising]
}

# Moves a first stage off the end of its chain.
proc safe_end {chain} {
    global crossing_captures
    set index [expr {[llength $chain] - 1}]
    while {$index >= 0 && [lindex $chain $index] in $crossing_captures} { incr index -1 }
    if {$index < 0} { error "scan_stitch: a chain holds only synchronizer first stages" }
    set tail [lindex $chain $index]
    return [concat [lreplace $chain $index $index] [list $tail]]
}

set core_flops [lmap {inst clocking} $domain { expr {[lindex $clocking 0] eq "clk" ? $inst : [continue]} }]
set ring_flops [lmap {inst clocking} $domain { expr {[lindex $clocking 0] eq "ring_clk" ? $inst : [continue]} }]
set chain_proc [dict get {location chains_of gates unit_chains_of} $scan_order]
set chains [concat [$chain_proc $core_flops $core_chains] [$chain_proc $ring_flops $ring_chains]]
set chains [lmap chain $chains { safe_end [edge_first $chain] }]

# ---------------------------------------------------------------------------
# Stitch
# ---------------------------------------------------------------------------
proc output_net {inst} {
    set pin [$inst findITerm Q]
    if {$pin eq "NULL"} { error "scan_stitch: [$inst getName] has no Q" }
    set net [$pin getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [block] [$inst getName]_scan_q]
        $pin connect $net
    }
    return $net
}

# Scan port buffers are fixed at their pins, as the other port cells are.
proc port_buffer {name from to port} {
    global buffer_master port_cell_bound
    set buffer [odb::dbInst_create [block] $buffer_master $name]
    [$buffer findITerm A] connect $from
    [$buffer findITerm X] connect $to
    set bterm [[block] findBTerm $port]
    lassign [inside_pin $bterm 1.0] x y
    set distance [place_near $buffer $x $y]
    if {$distance > $port_cell_bound} { error "scan_stitch: $name stands $distance um from its pin" }
    $buffer setDoNotTouch 1
    return $buffer
}

# The tie cell that held a scan output low is removed with its net's other drivers.
proc free_output {port} {
    set net [[[block] findBTerm $port] getNet]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        $iterm disconnect
        if {[llength [lmap pin [$inst getITerms] { expr {[$pin getSigType] eq "SIGNAL" && [$pin getNet] ne "NULL" ? $pin : [continue]} }]] == 0} {
            odb::dbInst_destroy $inst
        }
    }
    return $net
}

site_map_init
set report [open [report_file 7_scan_stitch] w]
set index 0
foreach chain $chains {
    set in_net [[[block] findBTerm scan_in\[$index\]] getNet]
    if {[llength [$in_net getITerms]]} { error "scan_stitch: scan_in\[$index\] already has loads" }
    set head [odb::dbNet_create [block] scan_in_${index}_buffered]
    port_buffer scan_in_${index}_buffer $in_net $head scan_in\[$index\]

    set previous $head
    foreach inst $chain {
        [$inst findITerm SCD] connect $previous
        set previous [output_net $inst]
    }

    set out_net [free_output scan_out\[$index\]]
    port_buffer scan_out_${index}_buffer $previous $out_net scan_out\[$index\]

    set clocks [lsort -unique [lmap inst $chain { lindex [dict get $domain $inst] 0 }]]
    puts $report [format "chain %-2d %-9s %5d flops  first %s  last %s" $index $clocks [llength $chain] \
        [[lindex $chain 0] getName] [[lindex $chain end] getName]]
    incr index
}
puts $report "crossing_captures [llength $crossing_captures]"
close $report
global_connect

# ---------------------------------------------------------------------------
# Repair
# ---------------------------------------------------------------------------
# Repair builds the buffer tree of scan_en and drives the new chain nets.
estimate_parasitics -placement
repair_design

report_timing_summary [report_file 7_scan_stitch].timing

write_stage 7_scan_stitch
