# ===========================================================================
# settings.tcl
# Flow settings, by stage
# ===========================================================================

# ---------------------------------------------------------------------------
# Design and kit
# ---------------------------------------------------------------------------
# make gives the block and its build folder (flow/blocks.mk); without them the block is valance_sched.
set top               [expr {[info exists ::env(FLOW_TOP)] ? $::env(FLOW_TOP) : "valance_sched"}]
set threads           8
set build_dir         [expr {[info exists ::env(FLOW_BUILD_ROOT)] ? $::env(FLOW_BUILD_ROOT) : "build"}]/flow
set view_dir          $build_dir/views

set flow_home         [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set pdk_root          [expr {[info exists ::env(PDK_ROOT)] ? $::env(PDK_ROOT) : "/opt/pdk"}]
set platform_dir      $flow_home/platforms/sky130hd
set cell_lib_dir      $pdk_root/sky130A/libs.ref/sky130_fd_sc_hd/lib
set tech_lef          $platform_dir/lef/sky130_fd_sc_hd.tlef
set cell_lef          $platform_dir/lef/sky130_fd_sc_hd_merged.lef
set slow_lib          $cell_lib_dir/sky130_fd_sc_hd__ss_100C_1v60.lib

set sram_masters      {sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_1kbyte_1rw1r_8x1024_8}
set sram_lefs         [lmap master $sram_masters { file join $view_dir $master.lef }]
set sram_libs         [lmap master $sram_masters { file join $view_dir ${master}_TT_1p8V_25C.lib }]

set func_sdc          constraints/valance_sched.func.sdc
set shift_sdc         constraints/valance_sched.shift.sdc

# Probe, low-power and latch cells are barred, and so are scan flops, which the scan stage puts in.
set dont_use_cells {
    sky130_fd_sc_hd__probe_p_*  sky130_fd_sc_hd__probec_p_*  sky130_fd_sc_hd__lpflow_*
    sky130_fd_sc_hd__dlx*       sky130_fd_sc_hd__dlr*        sky130_fd_sc_hd__dlclkp_*
    sky130_fd_sc_hd__sdf*       sky130_fd_sc_hd__sedf*
}

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------
set synth_dir         $build_dir/synth
set synth_netlist     $synth_dir/$top.v
set tie_cell          sky130_fd_sc_hd__conb_1

# ---------------------------------------------------------------------------
# Floorplan
# ---------------------------------------------------------------------------
set utilization       0.46
# Placed cell area from which each block's outline is derived: for valance_sched that of the frozen RTL of
# releases 1.0 and 1.1, for valance_sched_q64 that of its first placement.
set outline_placed_areas {
    valance_sched      411856.3
    valance_sched_q64  459568.3
}
set outline_placed_area [dict get $outline_placed_areas $top]
set aspect_ratios {
    valance_sched      1.5
    valance_sched_q64  1.5
}
set aspect_ratio      [dict get $aspect_ratios $top]
set core_margin       10.0
set site              unithd
set macro_halo        28.0
set edge_channel      50.0
set macro_gap         70.0
set max_aspect_ratio  1.6

# Macro top edges are set 0.8 um above a multiple of 6.9 um, an offset at which sky130 SRAM columns have
# routed to their top pins.
set macro_top_pitch   6.9
set macro_top_offset  0.8

# ---------------------------------------------------------------------------
# Pins
# ---------------------------------------------------------------------------
set pin_layer_h       met3
set pin_layer_v       met2
set pin_spacing       2.0
set pin_keepout       60.0
set pin_sides {
    left    {tm_valid tm_desc[*] tm_ready acm_valid acm_update[*]}
    right   {fr_valid fr_data[*] fr_ready}
    top     {ring_clk ring_rst_n ring_in_valid ring_in_data[*] ring_out_valid ring_out_data[*]}
    centre  {clk rst_n}
    bottom  {test_mode scan_en scan_in[*] scan_out[*]}
}

# ---------------------------------------------------------------------------
# Power grid
# ---------------------------------------------------------------------------
set power_net         VDD
set ground_net        VSS
set tap_cell          sky130_fd_sc_hd__tapvpwrvgnd_1
set tap_distance      14.0
set rail_width        0.48
set strap_width       1.6
set met4_pitch        27.14
set met5_pitch        27.2

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------
set core_chains       9
set ring_chains       1
set scan_port_buffer  sky130_fd_sc_hd__buf_2

# Chain order within a stripe: by location alone, or with the flops of each clock gate kept together
# (flow/scan_stitch.tcl). valance_sched keeps the order of its release 1.2.
set scan_orders {
    valance_sched      location
    valance_sched_q64  gates
}
set scan_order        [dict get $scan_orders $top]

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------
set min_route_layer   met1
set max_route_layer   met5
# At densities under 0.6 the placer spreads the selector tree into the channels beside the terminal map,
# and placed setup slack falls by 1 to 6 ns.
set place_density     0.60
set place_padding     1
set setup_margin      0.1

# Port cells stand within this distance of their pins, and port registers just behind them.
set port_cell_bound   50.0
set port_register_depth 8.0
# Registers that catch a macro output stand this far out from its pin, just past the halo.
set macro_register_depth 30.0

# Spare cells for metal-only changes: groups spread over the rows, each with a tie cell and these kinds
set spare_groups      33
set spare_pitch       40.0
set spare_kinds {
    nand2_1  2
    nor2_1   2
    inv_2    2
    buf_2    2
    mux2_1   1
    a21o_1   1
    dfrtp_1  2
}
