# ===========================================================================
# extract.tcl
# Parasitics of a routed stage at each corner
# ===========================================================================
# Run in OpenROAD on the stage's DEF (EXTRACT_STAGE, 12_final unless set). The router's own extraction gave small nets 17% more and clock nets
# 17% less capacitance than the sign-off command's extraction, and moved final slack by up to 66 ps, so
# the final SPEF comes from the same extractor as sign-off's, with the same cut resistances.

source flow/settings.tcl
source flow/route_settings.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach view $sram_lefs { read_lef $view }
set stage [expr {[info exists ::env(EXTRACT_STAGE)] ? $::env(EXTRACT_STAGE) : "12_final"}]
read_def $build_dir/$stage.def

foreach {layer ohms} $cut_resistance {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X

foreach corner [list $slow_corner $typical_corner $fast_corner] {
    extract_parasitics -ext_model_file [dict get $corner_rc_rules $corner]
    write_spef $build_dir/$stage.$corner.spef.tmp
    file rename -force $build_dir/$stage.$corner.spef.tmp $build_dir/$stage.$corner.spef
}
