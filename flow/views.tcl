# ===========================================================================
# views.tcl
# Hand-off abstract and timing views of the block
# ===========================================================================
# VIEW_CORNER names the one corner of this session. With several corners
# loaded, the fast view would take the slow corner's clock-to-output.

source flow/route_common.tcl

set corner $::env(VIEW_CORNER)
set view_dir $build_dir/handoff
file mkdir $view_dir

set ::clock_tree_built 1
set ::views_without_driver 1
read_corners 12_final [list $corner]
read_spef -corner $corner $build_dir/12_final.$corner.spef

write_timing_model -corner $corner $view_dir/valance_sched_$corner.lib

if {$corner eq $typical_corner} {
    write_abstract_lef $view_dir/valance_sched.lef
}
