# ===========================================================================
# synth.tcl
# gatesyn script of both blocks
# ===========================================================================
# Run from the project root: gatesyn tools/synth.tcl OUT_DIR RTL_FILES...

source flow/settings.tcl

set out_dir   [lindex $argv 0]
set rtl_files [lrange $argv 1 end]
if {$out_dir eq "" || ![llength $rtl_files]} {
    error "synth.tcl: give the output folder and the RTL files"
}
file mkdir $out_dir

set_thread_count $threads

# Libraries, macros last
read_liberty $slow_lib
foreach view $sram_libs { read_liberty $view }
set_dont_use $dont_use_cells

read_lef $tech_lef
read_lef $cell_lef
foreach view $sram_lefs { read_lef $view }

# Registers keep their names and polarity, so the sign-off RTL check and the equivalence checker can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Each constant output gets a tie cell of its own, which the scan stage replaces on the scan outputs.
set_tie_cells -high [list $tie_cell HI] -low [list $tie_cell LO] -per_port

# The design file's defines choose the top's name and the number of service classes.
set define_args {}
if {[info exists ::env(FLOW_DEFINES)]} {
    foreach define $::env(FLOW_DEFINES) { lappend define_args -define $define }
}
read_rtl -top $top {*}$define_args {*}$rtl_files
read_sdc -read_dir /opt/signoff $func_sdc

synthesize -stages $out_dir/stages
report_results
report_cell_usage
write_netlist $out_dir/$top.v
write_register_record $out_dir/registers.tsv
