# ===========================================================================
# pdn.tcl
# Power grid: met1 rails, met4 and met5 straps, macro rings
# ===========================================================================

source flow/common.tcl

read_stage 3_pins

# ---------------------------------------------------------------------------
# Supply nets
# ---------------------------------------------------------------------------
add_global_connection -net $power_net  -pin_pattern {^VPWR$|^VPB$|^vccd1$} -power
add_global_connection -net $ground_net -pin_pattern {^VGND$|^VNB$|^vssd1$} -ground
global_connect

set_voltage_domain -name CORE -power $power_net -ground $ground_net

# ---------------------------------------------------------------------------
# Core grid
# ---------------------------------------------------------------------------
define_pdn_grid -name core -voltage_domains CORE -pins met5
add_pdn_stripe -grid core -layer met1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer met4 -width $strap_width -pitch $met4_pitch -offset [expr {$met4_pitch / 2}]
add_pdn_stripe -grid core -layer met5 -width $strap_width -pitch $met5_pitch -offset [expr {$met5_pitch / 2}]
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# ---------------------------------------------------------------------------
# Macro grids
# ---------------------------------------------------------------------------
# Over a macro only the met5 straps run, and they land on its met4 supply ring.
define_pdn_grid -name macros -voltage_domains CORE -macro -default -halo 2.0 -grid_over_boundary
add_pdn_connect -grid macros -layers {met4 met5}

pdngen

check_power_grid -net $power_net
check_power_grid -net $ground_net

write_stage 4_pdn
