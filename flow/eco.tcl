# ===========================================================================
# eco.tcl
# Hold repair on the routed layout
# ===========================================================================
# The repairs before routing work on estimates. Here hold is timed on the extracted SPEF of the routed
# layout, the same as sign-off's, and ends short of the margin get buffers, which are routed in place.

source flow/route_common.tcl

set ::clock_tree_built 1
read_corners 11_route
foreach corner [list $slow_corner $fast_corner] {
    read_spef -corner $corner $build_dir/11_route.$corner.spef
}
read_constraints $func_sdc
foreach corner [list $slow_corner $fast_corner] {
    read_spef -corner $corner $build_dir/11_route.$corner.spef
}
free_test_ports
set_placement_padding -masters $npc_padded_cells -left $place_padding -right $place_padding
set_routing_layers -signal $min_route_layer-$max_signal_layer -clock $min_clock_layer-$max_route_layer

set hold_before  [worst_slack -min]
set setup_before [worst_slack -max]
puts [format "eco: before repair, hold %.3f ns, setup %.3f ns" $hold_before $setup_before]

# ---------------------------------------------------------------------------
# Repair
# ---------------------------------------------------------------------------
# Every cell that is there now stays where it is, so that only the new buffers are legalized.
proc cell_places {} {
    set places {}
    foreach inst [[block] getInsts] {
        dict set places [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    }
    return $places
}

set repaired 0
if {$hold_before < $eco_hold_margin} {
    set before [cell_places]
    global_route -start_incremental
    foreach inst [[block] getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
    }
    repair_timing -hold -hold_margin $eco_hold_margin
    detailed_placement
    foreach inst [[block] getInsts] {
        if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
    }

    # Nets at every new, resized or moved cell lose their wires and are routed again.
    set touched {}
    foreach inst [[block] getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
        incr repaired
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} { dict set touched [$net getName] $net }
        }
    }
    dict for {name net} $touched {
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    global_route -end_incremental
    puts "eco: $repaired cells new or changed, [dict size $touched] nets routed again"

    set violations_file [report_file 11_eco].drc
    detailed_route -output_drc $violations_file -droute_end_iter $route_iterations -verbose 1
    set antenna_nets [check_antennas -report_file [report_file 11_eco].antenna]
    if {$antenna_nets > 0} {
        repair_antennas $antenna_diode -ratio_margin $antenna_margin
        detailed_route -output_drc $violations_file -droute_end_iter $route_iterations -verbose 1
        set antenna_nets [check_antennas -report_file [report_file 11_eco].antenna]
    }
    set channel [open $violations_file]
    set violations [regexp -all {violation type:} [read $channel]]
    close $channel
    if {$violations > 0 || $antenna_nets > 0} {
        error "eco: $violations router violations and $antenna_nets antenna nets left"
    }
}

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------
write_lines [report_file 11_eco] [list \
    [format "hold_before_ns    %.3f" $hold_before] \
    [format "setup_before_ns   %.3f" $setup_before] \
    "hold_margin_ns    $eco_hold_margin" \
    "cells_changed     $repaired"]

write_stage 11_eco
write_def $build_dir/11_eco.def
