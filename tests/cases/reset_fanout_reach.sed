# ===========================================================================
# reset_fanout_reach.sed
# Raw resets onto core logic and an open bypass mux
# ===========================================================================
# Written for the placed netlist of release 1.1, where net8650 and net134 are
# rst_n and ring_rst_n behind their input buffers and net8252 is test_mode
/^ sky130_fd_sc_hd__sdfrtp_1 \\u_frame_out\.fr_valid\$_DFF_PP0_ /,/;$/s/\.RESET_B(net6944)/.RESET_B(net8650)/
/^ sky130_fd_sc_hd__nand2b_1 _28207_ /,/;$/s/\.B(\\u_cfg_regs\.access_address\[0\] )/.B(net134)/
/^ sky130_fd_sc_hd__mux2i_1 _28202_ /,/;$/s/\.S(net8252)/.S(\\u_core_reset.first_stage )/
