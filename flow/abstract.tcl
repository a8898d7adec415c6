# ===========================================================================
# abstract.tcl
# Hand-off abstract, supply netlist and scan chains
# ===========================================================================

source flow/route_common.tcl
source flow/views_common.tcl

set ::clock_tree_built 1
read_corners 12_final [list $typical_corner]

write_abstract_lef $view_raw_dir/$top.lef
write_verilog -include_pwr_gnd $view_raw_dir/$top.pg.v

# ---------------------------------------------------------------------------
# Scan chains
# ---------------------------------------------------------------------------
# Flops by clock and active edge, as the stitch stage sorted them
set clocking {}
foreach clock {clk ring_clk} {
    foreach edge {rise fall} {
        foreach cell [all_registers -edge_triggered -${edge}_clock $clock -cells] {
            dict set clocking [get_full_name $cell] [list $clock $edge]
        }
    }
}

proc is_repeater {inst} {
    set cell [lindex [get_lib_cells -quiet */[[$inst getMaster] getName]] 0]
    expr {$cell ne "" && ([get_property $cell is_buffer] || [get_property $cell is_inverter])}
}

proc is_inverter {inst} {
    get_property [lindex [get_lib_cells */[[$inst getMaster] getName]] 0] is_inverter
}

# Scan data inputs and scan output ports that a net reaches through buffers and inverters, each as
# {kind name inversions}. Loads of other cells are functional and end the search.
proc chain_loads {net inversions} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[[$inst getMaster] getType] eq "CORE_ANTENNACELL"} continue
        if {[[$iterm getMTerm] getName] eq "SCD"} {
            lappend found [list flop [$inst getName] $inversions]
        } elseif {[is_repeater $inst]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend found {*}[chain_loads [$output getNet] [expr {$inversions + [is_inverter $inst]}]]
                }
            }
        }
    }
    foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} { lappend found [list port [$bterm getName] $inversions] }
    }
    return $found
}

proc next_in_chain {net inversions where} {
    set found [chain_loads $net $inversions]
    if {[llength $found] != 1} { error "abstract: $where reaches [llength $found] scan inputs or ports: $found" }
    return [lindex $found 0]
}

# Instance names as the timer prints them, without the escapes of the database
proc plain {name} {
    string map {\\ ""} $name
}

set stitched {}
set channel [open [report_file 7_scan_stitch]]
foreach line [split [read $channel] \n] {
    if {[regexp {^chain\s+(\d+)\s+\S+\s+(\d+) flops} $line -> index length]} { dict set stitched $index $length }
}
close $channel

set chains {}
for {set index 0} {$index < $core_chains + $ring_chains} {incr index} {
    set port_net [[[block] findBTerm scan_in\[$index\]] getNet]
    lassign [next_in_chain $port_net 0 scan_in\[$index\]] kind name inversions
    set flops {}
    while {$kind eq "flop"} {
        set inst [[block] findInst $name]
        set cell [plain $name]
        if {![dict exists $clocking $cell]} { error "abstract: chain $index holds $cell, which no clock reaches" }
        lappend flops [list $cell {*}[dict get $clocking $cell] $inversions]
        if {[llength $flops] > [llength [dict keys $clocking]]} { error "abstract: chain $index loops" }
        lassign [next_in_chain [[$inst findITerm Q] getNet] $inversions $cell] kind name inversions
    }
    if {$name ne "scan_out\[$index\]"} { error "abstract: chain $index ends at $name" }
    if {![dict exists $stitched $index] || [dict get $stitched $index] != [llength $flops]} {
        error "abstract: chain $index holds [llength $flops] flops, and the stitch report gives\
            [expr {[dict exists $stitched $index] ? [dict get $stitched $index] : "none"}]"
    }
    lappend chains [list $index $flops $inversions]
}

set channel [open $view_raw_dir/$top.scan_chains.txt w]
puts $channel "# The chains shift with test_mode and scan_en at 1. Position 1 takes scan_in, each flop passes"
puts $channel "# its Q to the SCD pin of the next, and the last drives scan_out. Inverted is 1 where an odd"
puts $channel "# number of inverters lies between scan_in and the flop, or on the whole chain."
puts $channel ""
puts $channel "# chain  scan_in       scan_out       clock     flops  inverted"
foreach chain $chains {
    lassign $chain index flops inversions
    set clocks [lsort -unique [lmap flop $flops { lindex $flop 1 }]]
    if {[llength $clocks] != 1} { error "abstract: chain $index shifts on $clocks" }
    puts $channel [format "  %-6d %-13s %-14s %-9s %-6d %d" $index scan_in\[$index\] scan_out\[$index\] \
        $clocks [llength $flops] [expr {$inversions % 2}]]
}
puts $channel ""
puts $channel "# chain  position  edge  inverted  flop"
foreach chain $chains {
    lassign $chain index flops
    set position 0
    foreach flop $flops {
        lassign $flop cell clock edge inversions
        puts $channel [format "  %-6d %-9d %-5s %-9d %s" $index [incr position] $edge [expr {$inversions % 2}] $cell]
    }
}
close $channel
