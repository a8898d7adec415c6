# ===========================================================================
# unit_synth.tcl
# gatesyn build with every module kept, for counts
# ===========================================================================
# Run from the project root: gatesyn tools/unit_synth.tcl OUT_DIR RTL_FILES...
# The build differs from tools/synth.tcl only in the kept hierarchy, and its netlist feeds no layout.

source flow/settings.tcl

set out_dir   [lindex $argv 0]
set rtl_files [lrange $argv 1 end]
if {$out_dir eq "" || ![llength $rtl_files]} {
    error "unit_synth.tcl: give the output folder and the RTL files"
}
file mkdir $out_dir

set_thread_count $threads

read_liberty $slow_lib
foreach view $sram_libs { read_liberty $view }
set_dont_use $dont_use_cells

read_lef $tech_lef
read_lef $cell_lef
foreach view $sram_lefs { read_lef $view }

set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_tie_cells -high [list $tie_cell HI] -low [list $tie_cell LO] -per_port
set_keep_hierarchy -all

set define_args {}
if {[info exists ::env(FLOW_DEFINES)]} {
    foreach define $::env(FLOW_DEFINES) { lappend define_args -define $define }
}
read_rtl -top $top {*}$define_args {*}$rtl_files
read_sdc -read_dir /opt/signoff $func_sdc

synthesize
report_results
write_netlist $out_dir/$top.units.v
