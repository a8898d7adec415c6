# ===========================================================================
# stage_netlist.tcl
# Verilog netlist of a stage database
# ===========================================================================

source flow/common.tcl

read_views
read_db $build_dir/$::env(NETLIST_STAGE).odb
write_verilog $::env(NETLIST_FILE)
