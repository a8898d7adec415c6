# ===========================================================================
# extract.tcl
# Parasitics of the final layout at each corner
# ===========================================================================
# Run in OpenROAD on the final DEF. The router's own extraction gave small nets 17% more and clock nets
# 17% less capacitance than the sign-off command's extraction, and moved final slack by up to 66 ps, so
# the final SPEF comes from the same extractor as sign-off's, with the same cut resistances.

source flow/settings.tcl
source flow/route_settings.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach view $sram_lefs { read_lef $view }
read_def $build_dir/12_final.def

foreach {layer ohms} $cut_resistance {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X

foreach corner [list $slow_corner $typical_corner $fast_corner] {
    extract_parasitics -ext_model_file [dict get $corner_rc_rules $corner]
    write_spef $build_dir/12_final.$corner.spef.tmp
    file rename -force $build_dir/12_final.$corner.spef.tmp $build_dir/12_final.$corner.spef
}
