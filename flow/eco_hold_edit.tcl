# ===========================================================================
# eco_hold_edit.tcl
# Spare cells rewired for the ingress hold
# ===========================================================================
# Reads the released routed layout and the pin moves that eco_hold_map.py wrote, moves each pin, and takes
# the wires off every net whose pins changed, so that only those nets are routed again.

source flow/common.tcl

set start_def $::env(ECO_START_DEF)
set moves     $::env(ECO_MOVES)
set changed   $::env(ECO_NETS)

read_views
read_def $start_def
source $moves

# ---------------------------------------------------------------------------
# Pin moves
# ---------------------------------------------------------------------------
set cells_before [llength [[block] getInsts]]
set created 0
foreach move $eco_pin_moves {
    lassign $move cell pin name
    set inst [[block] findInst $cell]
    if {$inst eq "NULL"} { error "eco_hold_edit: no cell $cell" }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "eco_hold_edit: no pin $pin on $cell" }
    set net [[block] findNet $name]
    if {$net eq "NULL"} {
        if {![string match eco_hold_* $name]} { error "eco_hold_edit: no net $name" }
        set net [odb::dbNet_create [block] $name]
        $net setSigType SIGNAL
        incr created
    }
    if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
    $iterm connect $net
}
if {[llength [[block] getInsts]] != $cells_before} { error "eco_hold_edit: the cell count changed" }

# The spare flop is a sink of the tree now, and every spare stays fixed.
[[block] findInst $eco_hold_flop] setDoNotTouch 1

# ---------------------------------------------------------------------------
# Wires of the changed nets
# ---------------------------------------------------------------------------
set channel [open $changed]
set names [split [string trim [read $channel]] "\n"]
close $channel
set unrouted 0
foreach name $names {
    set net [[block] findNet $name]
    if {$net eq "NULL"} { error "eco_hold_edit: no net $name" }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr unrouted
    }
}
puts "eco_hold_edit: [llength $eco_pin_moves] pin moves, $created nets created, $unrouted of [llength $names] changed nets unrouted"

write_def $build_dir/12_hold_edit.def
