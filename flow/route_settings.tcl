# ===========================================================================
# route_settings.tcl
# Clock tree, routing and final stage settings
# ===========================================================================

# ---------------------------------------------------------------------------
# Timing corners
# ---------------------------------------------------------------------------
# Setup is repaired at the slow corner and hold at both. The SRAMs have a typical view only, which is read
# into both corners and derated by the constraints.
set slow_corner       ss_100C_1v60
set fast_corner       ff_n40C_1v95
set typical_corner    tt_025C_1v80
set corner_libs [dict create \
    $slow_corner    $slow_lib \
    $fast_corner    $cell_lib_dir/sky130_fd_sc_hd__ff_n40C_1v95.lib \
    $typical_corner $cell_lib_dir/sky130_fd_sc_hd__tt_025C_1v80.lib]

set rc_rules_dir      $pdk_root/sky130A/libs.tech/openlane
set corner_rc_rules [dict create \
    $slow_corner    $rc_rules_dir/rules.openrcx.sky130A.max.calibre \
    $fast_corner    $rc_rules_dir/rules.openrcx.sky130A.min.calibre \
    $typical_corner $rc_rules_dir/rules.openrcx.sky130A.nom.calibre]

# Ohms a cut, as the kit's process figures give them. The technology LEF has none, so extraction took the
# vias for shorts, and the fast corner's hold read 45 ps better than with them.
set cut_resistance {
    mcon  9.3
    via   4.5
    via2  3.41
    via3  3.41
    via4  0.38
}

# ---------------------------------------------------------------------------
# Cells
# ---------------------------------------------------------------------------
set port_buffer       sky130_fd_sc_hd__buf_2

# The NPC shapes of these cells come within 0.27 um of those of some neighbours (npc.2 of the kit's deck),
# so each keeps one free site on either side whenever cells are legalized. Every such pair of the kit's
# cells that the block uses has one of the two in it.
set npc_padded_cells  {sky130_fd_sc_hd__conb_1 sky130_fd_sc_hd__and2_0}

# ---------------------------------------------------------------------------
# Clock tree
# ---------------------------------------------------------------------------
set clock_buffers     {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
set clock_root_buffer sky130_fd_sc_hd__clkbuf_16
set clock_max_skew    0.20
set min_clock_layer   met3

# The tree is given a slew aim of 180 ps at the slow corner. With the libraries' own aim the register clock
# pins ended at 151 ps at the typical corner, over the 150 ps that sign-off allows, and with this one at
# 113 ps.
set clock_max_slew    0.18

# Tree options that only the router in use knows, set by its hook file
set tree_options      {}

# Top of the clk tree: the tree builder alone (builder), or the trunk, spines and taps of
# flow/clock_trunk.tcl with the builder below the taps (designed). On the routed layout the designed top
# cut the mean insertion at ss_100C_1v60 from 3.72 to 3.20 ns but raised the register skew from 0.28 to
# 0.39 ns and the tree's cells from 948 to 1,880 (run clock-top), so the builder alone is used.
set clock_top         [expr {[info exists ::env(CLOCK_TOP)] ? $::env(CLOCK_TOP) : "builder"}]
if {$clock_top ni {builder designed}} { error "route_settings: CLOCK_TOP is builder or designed, not $clock_top" }

# Clock gates of the builder's tree: where placement left them (placed), or at the centre of their
# registers (registers). valance_sched keeps the tree of its release 1.2.
set clock_gate_places {
    valance_sched      placed
    valance_sched_q64  registers
}
set clock_gate_place  [dict get $clock_gate_places $top]
set clock_gate_move_min 50.0

# Trunk from the port to the middle of the band, a branch from there to each spine, and taps
set clock_trunk_buffer  sky130_fd_sc_hd__clkbuf_16
set clock_gate_pattern  sky130_fd_sc_hd__sdlclkp_*
set clock_root_inset    20.0
set clock_spine_count   8
set clock_spine_pitch   12.0
set clock_tap_columns   8
set clock_tap_rows      2
set clock_tap_registers 100
set clock_tap_gates     10
set clock_trunk_layers  met4-met5
set clock_trunk_width   {met4:met5 *2}
set clock_trunk_spacing {met4:met5 *2}

# The builder puts two levels of buffers behind a clock gate with more registers than this, and one level
# behind the others.
set clock_narrow_gate_fanout 16

# Cells that delay an early tap or gate, with the delay in ns that each adds at the slow corner in front
# of a tap buffer, as estimated from the placement
set clock_trim_rounds   6
set clock_trim_gain     0.02
set clock_trim_cells {
    sky130_fd_sc_hd__clkbuf_2        0.19
    sky130_fd_sc_hd__dlymetal6s2s_1  0.23
    sky130_fd_sc_hd__clkbuf_4        0.25
    sky130_fd_sc_hd__clkdlybuf4s18_2 0.32
    sky130_fd_sc_hd__clkdlybuf4s15_2 0.35
    sky130_fd_sc_hd__dlymetal6s4s_1  0.37
    sky130_fd_sc_hd__dlygate4sd1_1   0.40
    sky130_fd_sc_hd__dlygate4sd2_1   0.44
    sky130_fd_sc_hd__clkdlybuf4s25_2 0.48
    sky130_fd_sc_hd__dlymetal6s6s_1  0.50
    sky130_fd_sc_hd__clkdlybuf4s25_1 0.54
    sky130_fd_sc_hd__clkdlybuf4s50_1 0.87
}

# Smaller steps for taps and gates that the trim cells leave more than the margin, in ns, from the aim:
# tap buffers from the strongest down, clock gates from the weakest up
set clock_tune_rounds   4
set clock_tune_margin   0.04
set clock_tap_sizes     {sky130_fd_sc_hd__clkbuf_16 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_2}
set clock_gate_sizes    {sky130_fd_sc_hd__sdlclkp_1 sky130_fd_sc_hd__sdlclkp_2 sky130_fd_sc_hd__sdlclkp_4}

# ---------------------------------------------------------------------------
# Timing repair
# ---------------------------------------------------------------------------
# Hold margins by stage, in ns, on top of the constraints' 50 ps. After routing the flow times hold as
# sign-off does but at the SRAM inputs, so the margin there covers the SRAMs' early check factor and the
# difference allowed between the timing views and flat timing (10 ps). The router's timer reads the factor
# of 1.10 as a hold time of -0.050 ns, 19 ps above the -0.031 ns of the fast corner's 0.553, and the
# repair is timed by that reading, so 19 ps is kept for it. Sign-off asks -0.062 ns, 31 ps under the
# fast corner's figure, and shows none of that margin. The chip's tree is common to both ends of every path inside the block and adds nothing there. Before routing,
# the estimate's miss against the routed layout is added, at its 99th percentile for endpoints within
# 0.2 ns of failing (64 ps from the placement, 39 ps from the global routes, release 1.0), so that about
# one endpoint in a hundred is left to the repair after routing.
set eco_hold_margin   0.030
set hold_margin       0.095
set route_hold_margin 0.070

# Shares of the slew and load limits, in percent, kept in hand before routing. Without them the read data
# nets of the macros came out 0.01 pF over the 0.03 pF limit of their output pins.
set slew_margin       20
set cap_margin        20

# Setup repair options on the global routes that only the router in use knows, set by its hook file
set route_repair_options {}

# ---------------------------------------------------------------------------
# Global route
# ---------------------------------------------------------------------------
# Signals stay below met5 and only the clock uses it. A signal that crossed a macro on met5 reached the
# macro's input through a via4 with no row below it for a diode, and antenna repair could not mend it.
set max_signal_layer  met4

# Capacity is held back on met1 alone, for pin access. The detailed router cleared this block within ten
# iterations and a minute at every adjustment tried, and larger ones left single tracks over capacity at
# the corner of the terminal map and in the head-tag array.
set layer_adjustments {
    met1  0.15
    met2  0.00
    met3  0.00
    met4  0.00
    met5  0.00
}

# ---------------------------------------------------------------------------
# Antennas
# ---------------------------------------------------------------------------
set antenna_diode     sky130_fd_sc_hd__diode_2
set antenna_margin    30

# ---------------------------------------------------------------------------
# Detailed route
# ---------------------------------------------------------------------------
set route_iterations  64

# ---------------------------------------------------------------------------
# Fill
# ---------------------------------------------------------------------------
set fill_cells {
    sky130_fd_sc_hd__fill_8  sky130_fd_sc_hd__fill_4
    sky130_fd_sc_hd__fill_2  sky130_fd_sc_hd__fill_1
}
