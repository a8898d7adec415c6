# ===========================================================================
# views.tcl
# Hand-off timing view of one corner and mode
# ===========================================================================
# VIEW_CORNER names the one corner of this session. With several corners
# loaded, the fast view would take the slow corner's clock-to-output.

source flow/route_common.tcl
source flow/views_common.tcl

set corner $::env(VIEW_CORNER)
set mode   $::env(VIEW_MODE)

set ::clock_tree_built 1
set ::views_without_driver 1
read_corners 12_final [list $corner] [mode_sdc $mode]
read_spef -corner $corner $build_dir/12_final.$corner.spef

write_timing_model -corner $corner -library_name ${top}_${mode}_$corner \
    $view_raw_dir/$top.$mode.$corner.lib
