# ===========================================================================
# pins.tcl
# Pins by edge, following the data flow
# ===========================================================================

source flow/common.tcl

read_stage 2_macros

# ---------------------------------------------------------------------------
# Regions
# ---------------------------------------------------------------------------
# West and east pins face the band, north and south pins the centre gap between the banks. The core clock
# and reset enter at the middle of the north edge, where the tree starts.
set plan [stack_plan]
lassign [dict get $plan band] band_low band_high
lassign [dict get $plan centre_gap] gap_low gap_high
set die [[block] getDieArea]
set centre [expr {[microns [$die xMax]] / 2.0}]

set regions [dict create \
    left   [format "left:%.2f-%.2f"   $band_low $band_high] \
    right  [format "right:%.2f-%.2f"  $band_low $band_high] \
    top    [format "top:%.2f-%.2f"    $gap_low $gap_high] \
    bottom [format "bottom:%.2f-%.2f" $gap_low $gap_high] \
    centre [format "top:%.2f-%.2f"    [expr {$centre - 10}] [expr {$centre + 10}]]]

foreach {side patterns} $pin_sides {
    set names [lmap port [get_ports $patterns] { get_name $port }]
    set_io_pin_constraint -pin_names $names -region [dict get $regions $side]
}

place_pins -hor_layers $pin_layer_h -ver_layers $pin_layer_v -min_distance $pin_spacing -corner_avoidance $pin_keepout

write_stage 3_pins
