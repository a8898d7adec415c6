# ===========================================================================
# macros.tcl
# Macro stack, row cuts and taps
# ===========================================================================

source flow/common.tcl

read_stage 1_floorplan

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------
set plan [stack_plan]
set placed {}
foreach master $sram_masters {
    foreach inst [macros_of $master] {
        set role [macro_role $inst]
        if {$role in $placed} { error "macros: two macros take the place of $role" }
        lassign [dict get $plan $role] x y orient
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
        $inst setPlacementStatus FIRM
        lappend placed $role
    }
}
if {[llength $placed] != 10} { error "macros: placed [llength $placed] macros of 10" }

# ---------------------------------------------------------------------------
# Rows and taps
# ---------------------------------------------------------------------------
# Rows keep the halo free around each macro, and row pieces under 14 um are dropped, since they get no tap.
tapcell -tapcell_master $tap_cell -distance $tap_distance \
    -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width 14

write_stage 2_macros
