# ===========================================================================
# views_top.tcl
# Port slacks of the block's timing view in a top
# ===========================================================================
# Run by scripts/check_views.py in the static timer, from the project's root.

set out_dir $::env(VIEWS_OUT)

foreach library $::env(VIEWS_LIBS) { read_liberty $library }
read_liberty $::env(VIEWS_VIEW)
read_verilog $out_dir/top.v
link_design views_top
read_sdc $out_dir/top.sdc

source scripts/views_slacks.tcl
write_port_slacks $out_dir/top.slacks
