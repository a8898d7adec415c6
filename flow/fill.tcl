# ===========================================================================
# fill.tcl
# Filler cells in the row gaps of a routed design
# ===========================================================================
# Sourced by final.tcl on the loaded design.

filler_placement $fill_cells
global_connect
check_placement -verbose
