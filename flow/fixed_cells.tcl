# ===========================================================================
# fixed_cells.tcl
# Port cells, port and macro registers and spare cells placed by hand
# ===========================================================================
# Sourced by the placement and scan stitch stages on a loaded design.

# ---------------------------------------------------------------------------
# Free sites
# ---------------------------------------------------------------------------
# Rows by index with their origin, site width, site count and orientation, and the sites that fixed cells
# hold. Cells placed here are fixed before global placement, so they are placed on free sites of their own.
proc site_map_init {} {
    global site_rows site_taken
    set site_rows {}
    array unset site_taken
    foreach row [[block] getRows] {
        lassign [$row getOrigin] x y
        set site [$row getSite]
        lappend site_rows [list $y $x [$site getWidth] [$row getSiteCount] [$row getOrient] [$site getHeight]]
    }
    set site_rows [lsort -integer -index 0 $site_rows]
    foreach inst [[block] getInsts] {
        if {[$inst getPlacementStatus] ni {FIRM FIXED LOCKED COVER}} continue
        if {[[$inst getMaster] isBlock]} continue
        site_map_take $inst 0
    }
}

# Marks the sites under a placed cell, with a number of free sites kept on either side.
proc site_map_take {inst padding} {
    global site_rows site_taken
    set box [$inst getBBox]
    set index 0
    foreach row $site_rows {
        lassign $row y x width count orient height
        if {$y >= [$box yMin] && $y < [$box yMax]} {
            set first [expr {([$box xMin] - $x) / $width - $padding}]
            set last  [expr {([$box xMax] - $x + $width - 1) / $width - 1 + $padding}]
            for {set site $first} {$site <= $last} {incr site} { set site_taken($index,$site) 1 }
        }
        incr index
    }
}

proc sites_free {index first sites} {
    global site_taken
    for {set site $first} {$site < $first + $sites} {incr site} {
        if {[info exists site_taken($index,$site)]} { return 0 }
    }
    return 1
}

# Places an instance on the free sites nearest to a point in microns, fixes it there and returns its
# distance from the point in microns.
proc place_near {inst x y {padding 0} {status FIRM}} {
    global site_rows
    set master [$inst getMaster]
    set target_x [dbu $x]
    set target_y [dbu $y]
    set best ""
    set index 0
    foreach row $site_rows {
        lassign $row row_y row_x width count orient height
        set row_cost [expr {abs($row_y + $height / 2 - $target_y)}]
        if {$best ne "" && $row_cost >= [lindex $best 0]} { incr index; continue }
        set sites [expr {([$master getWidth] + $width - 1) / $width + 2 * $padding}]
        set start [expr {round(double($target_x - $row_x - [$master getWidth] / 2) / $width) - $padding}]
        set start [expr {max(0, min($count - $sites, $start))}]
        for {set step 0} {$step < $count} {incr step} {
            set found ""
            foreach first [list [expr {$start + $step}] [expr {$start - $step}]] {
                if {$first < 0 || $first + $sites > $count} continue
                if {[sites_free $index $first $sites]} { set found $first; break }
            }
            if {$found eq ""} continue
            set cell_x [expr {$row_x + ($found + $padding) * $width}]
            set cost [expr {$row_cost + abs($cell_x + [$master getWidth] / 2 - $target_x)}]
            if {$best eq "" || $cost < [lindex $best 0]} { set best [list $cost $cell_x $row_y $orient] }
            break
        }
        incr index
    }
    if {$best eq ""} { error "place_near: no free sites for [$inst getName]" }
    lassign $best cost cell_x cell_y orient
    $inst setOrient $orient
    $inst setLocation $cell_x $cell_y
    $inst setPlacementStatus $status
    site_map_take $inst $padding
    return [microns $cost]
}

# ---------------------------------------------------------------------------
# Ports
# ---------------------------------------------------------------------------
proc pin_centre {bterm} {
    set box [$bterm getBBox]
    return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# A point inside the core, the given distance in from the pin's place on the die edge.
proc inside_pin {bterm depth} {
    lassign [pin_centre $bterm] x y
    set core [[block] getCoreArea]
    set x0 [expr {[microns [$core xMin]] + $depth}]
    set y0 [expr {[microns [$core yMin]] + $depth}]
    set x1 [expr {[microns [$core xMax]] - $depth}]
    set y1 [expr {[microns [$core yMax]] - $depth}]
    return [list [expr {max($x0, min($x1, $x))}] [expr {max($y0, min($y1, $y))}]]
}

# The one cell on an input port's net, or the cell that drives an output port; empty if the net has
# none or several.
proc port_cell {bterm} {
    set net [$bterm getNet]
    if {$net eq "NULL"} { return "" }
    set cells {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] getType] eq "CORE_ANTENNACELL"} continue
        if {[$bterm getIoType] eq "OUTPUT" && ![$iterm isOutputSignal]} { return "" }
        lappend cells $inst
    }
    return [expr {[llength $cells] == 1 ? [lindex $cells 0] : ""}]
}

proc is_register {inst} {
    return [expr {[$inst findITerm CLK] ne "NULL" && [$inst findITerm Q] ne "NULL"}]
}

# Registers next to a port cell: those that its output reaches directly or through one gate of fanout
# one, and the register that drives an output's cell directly.
proc port_registers {bterm cell} {
    set found {}
    if {[$bterm getIoType] eq "OUTPUT"} {
        set input [$cell findITerm A]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} { return {} }
        foreach iterm [[$input getNet] getITerms] {
            if {[$iterm isOutputSignal] && [is_register [$iterm getInst]]} { lappend found [$iterm getInst] }
        }
        return $found
    }
    set output [$cell findITerm X]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} { return {} }
    foreach iterm [[$output getNet] getITerms] {
        if {[$iterm isOutputSignal]} continue
        set load [$iterm getInst]
        if {[is_register $load]} {
            if {[[$iterm getMTerm] getName] eq "D"} { lappend found $load }
            continue
        }
        set outputs [lmap pin [$load getITerms] { expr {[$pin isOutputSignal] && [$pin getNet] ne "NULL" ? $pin : [continue]} }]
        if {[llength $outputs] != 1} continue
        set loads [lmap pin [[[lindex $outputs 0] getNet] getITerms] { expr {[$pin isInputSignal] ? $pin : [continue]} }]
        if {[llength $loads] == 1 && [is_register [[lindex $loads 0] getInst]] && [[[lindex $loads 0] getMTerm] getName] eq "D"} {
            lappend found [[lindex $loads 0] getInst]
        }
    }
    return $found
}

# ---------------------------------------------------------------------------
# Macro output registers
# ---------------------------------------------------------------------------
# Registers whose data input a macro's output pin drives, each with that pin.
proc macro_output_registers {} {
    set found {}
    foreach inst [[block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
            foreach load [[$iterm getNet] getITerms] {
                if {![$load isInputSignal] || [[$load getMTerm] getName] ne "D"} continue
                if {[is_register [$load getInst]]} { dict set found [$load getInst] $iterm }
            }
        }
    }
    return $found
}

# A point the given distance out from a macro pin, past the macro's nearest edge.
proc beside_macro_pin {iterm depth} {
    set pin [$iterm getBBox]
    set macro [[$iterm getInst] getBBox]
    set x [microns [expr {([$pin xMin] + [$pin xMax]) / 2}]]
    set y [microns [expr {([$pin yMin] + [$pin yMax]) / 2}]]
    set edges [list \
        [list [expr {$x - [microns [$macro xMin]]}] [expr {[microns [$macro xMin]] - $depth}] $y] \
        [list [expr {[microns [$macro xMax]] - $x}] [expr {[microns [$macro xMax]] + $depth}] $y] \
        [list [expr {$y - [microns [$macro yMin]]}] $x [expr {[microns [$macro yMin]] - $depth}]] \
        [list [expr {[microns [$macro yMax]] - $y}] $x [expr {[microns [$macro yMax]] + $depth}]]]
    return [lrange [lindex [lsort -real -index 0 $edges] 0] 1 2]
}

# ---------------------------------------------------------------------------
# Spare cells
# ---------------------------------------------------------------------------
# Points of a fine grid that lie on rows, thinned to a given count by taking each time the point farthest
# from those taken, from the core's centre on. The groups so spread evenly over the band and the channels.
proc spare_points {count pitch} {
    global site_rows
    set core [[block] getCoreArea]
    set points {}
    foreach row $site_rows {
        lassign $row y x width sites orient height
        set row_end [expr {$x + $sites * $width}]
        set centre_y [microns [expr {$y + $height / 2}]]
        if {abs(fmod($centre_y - [microns [$core yMin]], $pitch)) > [microns $height]} continue
        for {set point [expr {[microns $x] + $pitch / 2.0}]} {$point < [microns $row_end] - 10} {set point [expr {$point + $pitch}]} {
            lappend points [list $point $centre_y]
        }
    }
    if {[llength $points] < $count} { error "spare_points: [llength $points] points on rows, $count wanted" }
    set middle [list [microns [expr {([$core xMin] + [$core xMax]) / 2}]] [microns [expr {([$core yMin] + [$core yMax]) / 2}]]]
    set nearest [lmap point $points { expr {hypot([lindex $point 0] - [lindex $middle 0], [lindex $point 1] - [lindex $middle 1])} }]
    set taken {}
    for {set round 0} {$round < $count} {incr round} {
        set best -1
        set best_gap -1
        set index 0
        foreach gap $nearest {
            if {$gap > $best_gap} { set best_gap $gap; set best $index }
            incr index
        }
        set chosen [lindex $points $best]
        lappend taken $chosen
        set nearest [lmap point $points gap $nearest {
            expr {min($gap, hypot([lindex $point 0] - [lindex $chosen 0], [lindex $point 1] - [lindex $chosen 1]))}
        }]
    }
    return $taken
}

# One group of spare cells near a point: a tie cell, whose low output holds every input, and the cells of
# the kit named in the list, none with an output connected. The flops take the clock given, so that they
# stand on a tree as sinks, and are held in reset.
proc spare_group {index x y kinds clock} {
    global tie_cell
    set db [ord::get_db]
    set prefix [format "spare_%02d" $index]
    set tie [odb::dbInst_create [block] [$db findMaster $tie_cell] ${prefix}_tie]
    set low [odb::dbNet_create [block] ${prefix}_low]
    [$tie findITerm LO] connect $low
    place_near $tie $x $y 1
    set cells [list $tie]
    set count 0
    foreach {kind copies} $kinds {
        set master [$db findMaster sky130_fd_sc_hd__$kind]
        if {$master eq "NULL"} { error "spare_group: no cell sky130_fd_sc_hd__$kind" }
        for {set copy 0} {$copy < $copies} {incr copy} {
            set inst [odb::dbInst_create [block] $master ${prefix}_[lindex [split $kind _] 0]_$copy]
            foreach mterm [$master getMTerms] {
                if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} continue
                set pin [$mterm getName]
                [$inst findITerm $pin] connect [expr {$pin eq "CLK" ? $clock : $low}]
            }
            place_near $inst $x $y
            lappend cells $inst
        }
    }
    $low setDoNotTouch 1
    return $cells
}

# Moves each spare flop's clock to the gated clock with the nearest register, and returns the moves as
# lines. A gated clock runs in a few cycles in a thousand on the workload, where the core clock runs in
# every one, and the flops only have to stand on a tree. A metal-only change that uses a spare flop joins
# its clock to the net that it needs.
proc spare_flops_to_gated_clocks {gate_pattern} {
    set sinks {}
    foreach inst [[block] getInsts] {
        if {![string match $gate_pattern [[$inst getMaster] getName]]} continue
        set net [[$inst findITerm GCLK] getNet]
        if {$net eq "NULL"} continue
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ne "CLOCK"} continue
            if {[$iterm getInst] eq $inst} continue
            lassign [[$iterm getInst] getLocation] x y
            lappend sinks [list $net $x $y]
        }
    }
    if {![llength $sinks]} { error "spare_flops_to_gated_clocks: no register behind a $gate_pattern gate" }
    set lines {}
    foreach inst [[block] getInsts] {
        if {![string match spare_*_dfrtp_* [$inst getName]]} continue
        lassign [$inst getLocation] x y
        set best ""
        foreach sink $sinks {
            lassign $sink net sink_x sink_y
            set distance [expr {abs($sink_x - $x) + abs($sink_y - $y)}]
            if {$best eq "" || $distance < [lindex $best 1]} { set best [list $net $distance] }
        }
        lassign $best net distance
        set clock [$inst findITerm CLK]
        $clock disconnect
        $clock connect $net
        lappend lines [format "%-20s %-40s %7.1f um" [$inst getName] [$net getName] [microns $distance]]
    }
    return $lines
}

# ---------------------------------------------------------------------------
# Clock roots
# ---------------------------------------------------------------------------
# Moves the one cell on a clock port's net to the pin and fixes it there, and returns its distance.
proc root_at_pin {port} {
    set bterm [[block] findBTerm $port]
    set root [port_cell $bterm]
    if {$root eq ""} { error "root_at_pin: $port reaches more than one cell" }
    lassign [inside_pin $bterm 1.0] x y
    set distance [place_near $root $x $y]
    $root setDoNotTouch 1
    return $distance
}
