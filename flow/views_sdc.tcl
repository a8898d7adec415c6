# ===========================================================================
# views_sdc.tcl
# Hand-off constraints of one mode, as read
# ===========================================================================
# All three corners are loaded with their parasitics before the constraints, so that the register
# that the port budgets count from is the one nearest the mean arrival at every corner.

source flow/route_common.tcl
source flow/views_common.tcl

set mode $::env(VIEW_MODE)
set corners [list $slow_corner $typical_corner $fast_corner]

# ---------------------------------------------------------------------------
# Views and parasitics
# ---------------------------------------------------------------------------
define_corners {*}$corners
read_lef $tech_lef
read_lef $cell_lef
foreach view $sram_lefs { read_lef $view }
foreach corner $corners {
    read_liberty -corner $corner [dict get $corner_libs $corner]
    foreach view $sram_libs { read_liberty -corner $corner $view }
}
read_db $build_dir/12_final.odb
foreach corner $corners {
    read_spef -corner $corner $build_dir/12_final.$corner.spef
}

# ---------------------------------------------------------------------------
# Constraints
# ---------------------------------------------------------------------------
set ::clock_tree_built 1
read_sdc [mode_sdc $mode]
write_sdc -digits 4 $view_raw_dir/$top.$mode.sdc
