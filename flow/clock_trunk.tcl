# ===========================================================================
# clock_trunk.tcl
# Trunk, spine and taps of the core clock tree
# ===========================================================================
# Sourced by flow/cts.tcl on the placed design, before the tree builder runs below the taps.

# ---------------------------------------------------------------------------
# Places
# ---------------------------------------------------------------------------
# Puts a clock buffer on the site nearest to a point, in the row segment under it that lies closest,
# flipped as its row is.
proc place_clock_buffer {name x y} {
    global clock_trunk_buffer
    set width [[[ord::get_db] findMaster $clock_trunk_buffer] getWidth]
    set point_x [dbu $x]
    set point_y [dbu $y]
    set found ""
    set best inf
    foreach row [[block] getRows] {
        set box [$row getBBox]
        if {[$box yMin] > $point_y || [$box yMax] <= $point_y} continue
        set left [expr {min(max($point_x, [$box xMin]), [$box xMax] - $width)}]
        if {abs($left - $point_x) < $best} {
            set best [expr {abs($left - $point_x)}]
            set found $row
        }
    }
    if {$found eq ""} { error "clock_trunk: no row under $name at ($x, $y)" }
    set box [$found getBBox]
    set pitch [[$found getSite] getWidth]
    set left [expr {min(max($point_x, [$box xMin]), [$box xMax] - $width)}]
    set left [expr {[$box xMin] + int(($left - [$box xMin]) / $pitch) * $pitch}]
    place_inst -name $name -cell $clock_trunk_buffer -origin [list [microns $left] [microns [$box yMin]]] \
        -orientation [$found getOrient]
    return [[block] findInst $name]
}

# Nets never take the name of a cell: extraction names both alike, and the timer then drops the net's
# parasitics as pins it cannot find.
proc clock_net {name} {
    set net [odb::dbNet_create [block] $name]
    $net setSigType CLOCK
    return $net
}

proc join_buffer {inst input output} {
    [$inst findITerm A] connect $input
    [$inst findITerm X] connect $output
}

set plan [stack_plan]
set core [[block] getCoreArea]
set core_west [microns [$core xMin]]
set core_east [microns [$core xMax]]
set centre_x  [expr {($core_west + $core_east) / 2.0}]
lassign [dict get $plan band] band_south band_north
set band_mid  [expr {($band_south + $band_north) / 2.0}]
lassign [dict get $plan term_map] map_x - - map_width
set grid_west [expr {$map_x + $map_width}]
set grid_east [lindex [dict get $plan frame_list] 0]

# Tap points: a grid over the band between the terminal map and the frame list, and one tap in each edge
# channel beside them.
set taps {}
set column_width [expr {($grid_east - $grid_west) / $clock_tap_columns}]
set row_height   [expr {($band_north - $band_south) / $clock_tap_rows}]
for {set column 0} {$column < $clock_tap_columns} {incr column} {
    for {set row 0} {$row < $clock_tap_rows} {incr row} {
        lappend taps [list [expr {$grid_west + ($column + 0.5) * $column_width}] [expr {$band_south + ($row + 0.5) * $row_height}]]
    }
}
lappend taps [list [expr {$core_west + $edge_channel / 2.0}] $band_mid] [list [expr {$core_east - $edge_channel / 2.0}] $band_mid]

# ---------------------------------------------------------------------------
# Clock gates
# ---------------------------------------------------------------------------
# Each gate goes to the centre of its registers, where its own tree starts. The legalizer places it later.
set gated_nets {}
foreach inst [[block] getInsts] {
    if {![string match $clock_gate_pattern [[$inst getMaster] getName]]} continue
    set output [[$inst findITerm GCLK] getNet]
    if {$output eq "NULL"} continue
    lappend gated_nets [$output getName]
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
    $inst setLocation [expr {round($sum_x / $count - [$master getWidth] / 2.0)}] [expr {round($sum_y / $count - [$master getHeight] / 2.0)}]
}

# ---------------------------------------------------------------------------
# Trunk and branches
# ---------------------------------------------------------------------------
set port_net [[[block] findBTerm clk] getNet]
set sinks [$port_net getITerms]

set root [place_clock_buffer clock_root $centre_x [expr {[microns [$core yMax]] - $clock_root_inset}]]
set trunk [clock_net clock_trunk]
join_buffer $root $port_net $trunk

# ---------------------------------------------------------------------------
# Taps
# ---------------------------------------------------------------------------
# Every register, gate and macro clock pin goes to the nearest tap point.
set members [dict create]
foreach iterm $sinks {
    lassign [$iterm getAvgXY] ok x y
    set x [microns $x]
    set y [microns $y]
    set best 0
    set best_distance inf
    set tap 0
    foreach point $taps {
        set distance [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
        if {$distance < $best_distance} {
            set best_distance $distance
            set best $tap
        }
        incr tap
    }
    set inst [$iterm getInst]
    set kind register
    if {[string match $clock_gate_pattern [[$inst getMaster] getName]]} {
        set fanout [llength [lmap load [[[$inst findITerm GCLK] getNet] getITerms] { expr {[$load isInputSignal] ? 1 : [continue]} }]]
        set kind [expr {$fanout > $clock_narrow_gate_fanout ? "wide_gate" : "gate"}]
    }
    dict lappend members "$best $kind" [list $iterm $x $y]
}

# A tap point splits its registers and macro pins, its narrow clock gates and its wide ones into bands
# from south to north, each with a buffer at its centre. The gates hang a level above the registers, so
# that a gate and the tree behind it take about as long as the builder's tree below a register buffer.
# The builder puts two levels behind a wide gate and one behind a narrow one, so the two kinds are kept
# apart and trimmed apart.
set tap_nets {}
set gate_tap_nets {}
set tap_buffers {}
foreach tap [lsearch -all $taps *] {
    foreach kind {register gate wide_gate} limit [list $clock_tap_registers $clock_tap_gates $clock_tap_gates] \
            prefix {clock_tap clock_gate_tap clock_wide_gate_tap} {
        if {![dict exists $members "$tap $kind"]} continue
        set items [lsort -real -index 2 [dict get $members "$tap $kind"]]
        set parts [expr {int(ceil([llength $items] / double($limit)))}]
        for {set part 0} {$part < $parts} {incr part} {
            set first [expr {$part * [llength $items] / $parts}]
            set last  [expr {($part + 1) * [llength $items] / $parts - 1}]
            set group [lrange $items $first $last]
            set sum_x 0.0
            set sum_y 0.0
            foreach item $group {
                set sum_x [expr {$sum_x + [lindex $item 1]}]
                set sum_y [expr {$sum_y + [lindex $item 2]}]
            }
            set name ${prefix}_${tap}_$part
            set inst [place_clock_buffer $name [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]]
            set net [clock_net ${name}_net]
            [$inst findITerm X] connect $net
            foreach item $group {
                [lindex $item 0] disconnect
                [lindex $item 0] connect $net
            }
            lappend [expr {$kind eq "register" ? "tap_nets" : "gate_tap_nets"}] $net
            lappend tap_buffers [list $inst [lindex $taps $tap 0]]
            puts [format "clock_trunk: %-24s of tap point (%7.1f, %7.1f) drives %4d %s pins" $name {*}[lindex $taps $tap] \
                [llength $group] $kind]
        }
    }
}

# The tap buffers of the band are shared among the spines from west to east, and those of each edge
# channel have a spine of their own there. Each spine buffer stands amid its taps and is fed by a branch
# buffer of its own at the end of the trunk, over one wire. A branch that fed several spines across half
# the band had edges of up to 0.8 ns once routed, which the estimates put at 0.37 ns.
set tap_buffers [lsort -real -index 1 $tap_buffers]
set edge_west [lmap buffer $tap_buffers { expr {[lindex $buffer 1] < $grid_west ? $buffer : [continue]} }]
set edge_east [lmap buffer $tap_buffers { expr {[lindex $buffer 1] > $grid_east ? $buffer : [continue]} }]
set band_buffers [lrange $tap_buffers [llength $edge_west] end-[llength $edge_east]]
set groups [list $edge_west]
for {set spine 0} {$spine < $clock_spine_count} {incr spine} {
    lappend groups [lrange $band_buffers [expr {$spine * [llength $band_buffers] / $clock_spine_count}] \
        [expr {($spine + 1) * [llength $band_buffers] / $clock_spine_count - 1}]]
}
lappend groups $edge_east
set groups [lmap group $groups { if {![llength $group]} continue; set group }]
set spine_nets {}
set branch_nets {}
foreach group $groups spine [lsearch -all $groups *] {
    set x [expr {[tcl::mathop::+ {*}[lmap buffer $group { lindex $buffer 1 }]] / [llength $group]}]
    set branch_x [expr {$centre_x + ($spine - ([llength $groups] - 1) / 2.0) * $clock_spine_pitch}]
    set inst [place_clock_buffer clock_branch_$spine $branch_x $band_mid]
    set branch_net [clock_net clock_branch_${spine}_net]
    join_buffer $inst $trunk $branch_net
    set inst [place_clock_buffer clock_spine_$spine $x $band_mid]
    set net [clock_net clock_spine_${spine}_net]
    join_buffer $inst $branch_net $net
    foreach buffer $group { [[lindex $buffer 0] findITerm A] connect $net }
    lappend branch_nets $branch_net
    lappend spine_nets $net
}

# ---------------------------------------------------------------------------
# Wires
# ---------------------------------------------------------------------------
create_ndr -name clock_trunk_rule -width $clock_trunk_width -spacing $clock_trunk_spacing
set trunk_nets [lmap net [concat [list $trunk] $branch_nets $spine_nets] { $net getName }]
foreach name $trunk_nets {
    assign_ndr -ndr clock_trunk_rule -net $name
}
if {[info commands router_trunk_layers_hook] ne ""} { router_trunk_layers_hook }

# ---------------------------------------------------------------------------
# Legalize
# ---------------------------------------------------------------------------
# The legalizer moves the trunk buffers off the tap cells, together with the gates, and then they stay.
detailed_placement
foreach inst [[block] getInsts] {
    if {[string match clock_* [$inst getName]] && [[$inst getMaster] getName] eq $clock_trunk_buffer} {
        $inst setPlacementStatus FIRM
    }
}

# ---------------------------------------------------------------------------
# Trim
# ---------------------------------------------------------------------------
# Clock pins below a buffer's or a gate's output, through the builder's buffers and the clock gates
proc clock_sinks {output} {
    global clock_gate_pattern
    set sinks {}
    foreach iterm [[$output getNet] getITerms] {
        if {![$iterm isInputSignal]} continue
        set load [$iterm getInst]
        set master [[$load getMaster] getName]
        if {[string match $clock_gate_pattern $master]} {
            lappend sinks {*}[clock_sinks [$load findITerm GCLK]]
        } elseif {[string match sky130_fd_sc_hd__clkbuf_* $master]} {
            lappend sinks {*}[clock_sinks [$load findITerm X]]
        } else {
            lappend sinks "[$load getName]/[[$iterm getMTerm] getName]"
        }
    }
    return $sinks
}

proc slow_arrival {pin} {
    global slow_corner
    with_output_to_variable text [list report_arrival -scene $slow_corner -digits 4 [get_pins $pin]]
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "clock_trunk: no rising arrival of clk at $pin"
    }
    return [expr {($early + $late) / 2.0}]
}

# Input and output pins of a unit that is trimmed: a tap buffer or a clock gate
proc unit_pins {inst} {
    global clock_gate_pattern
    return [expr {[string match $clock_gate_pattern [[$inst getMaster] getName]] ? {CLK GCLK} : {A X}}]
}

# Name of a unit's trim cells, and the timer's name of one of its pins
proc trim_name {inst} {
    set name [$inst getName]
    return [expr {[string match clock_* $name] ? $name : "clock_[regsub -all {[^A-Za-z0-9_]} $name _]"}]_trim
}

proc unit_pin {inst pin} {
    return [get_pins "[string map {[ \\[ ] \\]} [$inst getName]]/$pin"]
}

# Mean arrival at the slow corner of up to a dozen clock pins spread over those below a tap buffer
proc tap_arrival {inst} {
    set sinks [lsort [clock_sinks [$inst findITerm [lindex [unit_pins $inst] 1]]]]
    set step [expr {max(1, [llength $sinks] / 12)}]
    set arrivals {}
    for {set index 0} {$index < [llength $sinks]} {incr index $step} {
        lappend arrivals [slow_arrival [lindex $sinks $index]]
    }
    return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

# Estimates for the trims, from global routes of the whole design. Estimated from the placement, the long
# branch and spine wires had edges half as slow as once routed, and the outer taps came 0.2 ns late.
proc clock_estimates {} {
    global_route -allow_congestion
    estimate_for setup global_routing
}

# Levels of clock buffers from a gate's output to its first register
proc gate_levels {gate} {
    global clock_gate_pattern
    set levels 0
    set output [$gate findITerm GCLK]
    while 1 {
        set next ""
        foreach iterm [[$output getNet] getITerms] {
            if {[$iterm isInputSignal] && [string match sky130_fd_sc_hd__clkbuf_* [[[$iterm getInst] getMaster] getName]]} {
                set next [[$iterm getInst] findITerm X]
                break
            }
        }
        if {$next eq ""} { return $levels }
        incr levels
        set output $next
    }
}

# The builder put two levels behind a few narrow gates and one behind a few wide ones. Each such gate
# moves to the nearest gate tap of the other kind.
proc regroup_gates {} {
    global clock_gate_pattern
    set taps {}
    foreach inst [[block] getInsts] {
        if {[regexp {^clock_(wide_)?gate_tap_[0-9]+_[0-9]+$} [$inst getName] -> wide]} {
            lassign [$inst getLocation] x y
            lappend taps [list [expr {$wide ne "" ? 2 : 1}] [[$inst findITerm X] getNet] $x $y]
        }
    }
    set moved 0
    foreach inst [[block] getInsts] {
        if {![string match $clock_gate_pattern [[$inst getMaster] getName]]} continue
        set clock [$inst findITerm CLK]
        set driver [[$clock getNet] getName]
        if {![regexp {^clock_(wide_)?gate_tap_} $driver -> wide]} continue
        set levels [gate_levels $inst]
        if {$levels == ($wide ne "" ? 2 : 1)} continue
        lassign [$inst getLocation] gate_x gate_y
        set best ""
        set best_distance inf
        foreach tap $taps {
            lassign $tap tap_levels net x y
            if {$tap_levels != $levels} continue
            set distance [expr {abs($x - $gate_x) + abs($y - $gate_y)}]
            if {$distance < $best_distance} {
                set best_distance $distance
                set best $net
            }
        }
        if {$best eq ""} continue
        $clock disconnect
        $clock connect $best
        incr moved
    }
    puts "clock_trunk: $moved gates moved to a gate tap of the other kind"
}

# Trim cells in front of a unit, the nearest first
proc tap_trims {inst} {
    set trims {}
    set input [$inst findITerm [lindex [unit_pins $inst] 0]]
    while 1 {
        set driver ""
        foreach iterm [[$input getNet] getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "" || ![string match [trim_name $inst]* [$driver getName]]} { return $trims }
        lappend trims $driver
        set input [$driver findITerm A]
    }
}

# Puts a chain of trim cells, the first nearest, in front of a unit in place of the one there.
proc set_trims {inst cells} {
    set input [$inst findITerm [lindex [unit_pins $inst] 0]]
    set trims [tap_trims $inst]
    if {[llength $trims]} {
        set source [[[lindex $trims end] findITerm A] getNet]
        $input disconnect
        foreach trim $trims {
            set net [[$trim findITerm X] getNet]
            odb::dbInst_destroy $trim
            odb::dbNet_destroy $net
        }
        $input connect $source
    }
    set name [trim_name $inst]
    lassign [$inst getLocation] x y
    set load [unit_pin $inst [lindex [unit_pins $inst] 0]]
    foreach cell $cells {
        set trim [insert_buffer -buffer_cell $cell -load_pins $load -location [list [microns $x] [microns $y]] \
            -buffer_name $name -net_name ${name}_net]
        set load [get_pins [get_full_name $trim]/A]
    }
}

# Delays the taps whose registers are clocked early by trim cells beside the tap buffer: one or two cells
# of the trim table, whose delays add up nearest to what the tap lacks against the latest tap without
# trim. Each cell changes the estimates of the others, so the rounds repeat until no tap changes, and a
# tap changes only where it comes nearer to the aim by more than a set gain.
proc trim_taps {buffers} {
    global clock_trim_cells clock_trim_rounds clock_trim_gain
    set choices [list {} 0.0]
    dict for {cell delay} $clock_trim_cells {
        lappend choices [list $cell] $delay
        dict for {second second_delay} $clock_trim_cells {
            if {$second_delay >= $delay} { lappend choices [list $cell $second] [expr {$delay + $second_delay}] }
        }
    }
    for {set round 1} {$round <= $clock_trim_rounds} {incr round} {
        clock_estimates
        set natural [dict create]
        foreach inst $buffers {
            set delay 0.0
            foreach trim [tap_trims $inst] { set delay [expr {$delay + [dict get $clock_trim_cells [[$trim getMaster] getName]]}] }
            dict set natural $inst [expr {[tap_arrival $inst] - $delay}]
        }
        set target [tcl::mathfunc::max {*}[dict values $natural]]
        set changed 0
        dict for {inst arrival} $natural {
            set best {}
            set best_error inf
            foreach {cells delay} $choices {
                if {abs($arrival + $delay - $target) < $best_error} {
                    set best_error [expr {abs($arrival + $delay - $target)}]
                    set best $cells
                }
            }
            set current [lreverse [lmap trim [tap_trims $inst] { [$trim getMaster] getName }]]
            set current_delay [tcl::mathop::+ 0.0 {*}[lmap cell $current { dict get $clock_trim_cells $cell }]]
            if {$best eq $current || abs($arrival + $current_delay - $target) - $best_error < $clock_trim_gain} continue
            set_trims $inst [lreverse $best]
            incr changed
        }
        puts [format "clock_trunk: trim round %d, taps %.3f to %.3f ns before trim, %d changed" $round \
            [tcl::mathfunc::min {*}[dict values $natural]] $target $changed]
        if {!$changed} break
    }
    return $target
}

# Steps below the trim table: a tap still early takes a smaller tap buffer, and a gate whose registers are
# late takes a stronger gate, one size a round, kept only where it comes nearer to the aim.
proc tune_taps {buffers target} {
    global clock_tap_sizes clock_gate_sizes clock_tune_rounds clock_tune_margin clock_gate_pattern
    set gates {}
    foreach inst $buffers {
        if {![string match clock_*gate_tap_* [$inst getName]]} continue
        foreach iterm [[[$inst findITerm X] getNet] getITerms] {
            if {[$iterm isInputSignal] && [string match $clock_gate_pattern [[[$iterm getInst] getMaster] getName]]} {
                lappend gates [$iterm getInst]
            }
        }
    }
    set cells [dict create]
    foreach inst [concat $buffers $gates] { dict set cells $inst [list [[$inst getMaster] getName] inf] }
    for {set round 1} {$round <= $clock_tune_rounds} {incr round} {
        clock_estimates
        set changed 0
        dict for {inst state} $cells {
            lassign $state cell last_error
            set sinks [lsort [clock_sinks [$inst findITerm [expr {[string match $clock_gate_pattern $cell] ? "GCLK" : "X"}]]]]
            set arrivals [lmap pin [lrange $sinks 0 2] { slow_arrival $pin }]
            set error [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals] - $target}]
            if {abs($error) > abs($last_error)} {
                set sizes [expr {[string match $clock_gate_pattern $cell] ? $clock_gate_sizes : $clock_tap_sizes}]
                set cell [lindex $sizes [expr {[lsearch $sizes $cell] - 1}]]
                replace_cell [get_cells [string map {[ \\[ ] \\]} [$inst getName]]] $cell
                dict set cells $inst [list $cell -1]
                continue
            }
            if {$last_error == -1} continue
            set sizes [expr {[string match $clock_gate_pattern $cell] ? $clock_gate_sizes : $clock_tap_sizes}]
            set step [lsearch $sizes $cell]
            if {[string match $clock_gate_pattern $cell]} {
                if {$error < $clock_tune_margin || $step < 0 || $step + 1 >= [llength $sizes]} continue
            } else {
                if {$error > -$clock_tune_margin || $step < 0 || $step + 1 >= [llength $sizes]} continue
            }
            set cell [lindex $sizes [expr {$step + 1}]]
            replace_cell [get_cells [string map {[ \\[ ] \\]} [$inst getName]]] $cell
            dict set cells $inst [list $cell $error]
            incr changed
        }
        puts "clock_trunk: tune round $round, $changed cells changed"
        if {!$changed} break
    }
}
