// ===========================================================================
// netlist_512x32.v
// Descriptor bank 0 on the withdrawn 512x32
// ===========================================================================
module valance_sched (clk,
    bank0_read_data);
 input clk;
 output [31:0] bank0_read_data;

 wire       bank0_low;
 wire [8:0] bank0_address;

 sky130_fd_sc_hd__conb_1 bank0_tie (.LO(bank0_low));
 sky130_sram_2kbyte_1rw1r_32x512_8 \u_queue_mgr.u_bank0_w0.u_ram  (.clk0(clk),
    .csb0(bank0_low),
    .web0(bank0_low),
    .wmask0({bank0_low, bank0_low, bank0_low, bank0_low}),
    .addr0(bank0_address),
    .din0(32'h0),
    .dout0(bank0_read_data),
    .clk1(clk),
    .csb1(bank0_low),
    .addr1(bank0_address),
    .dout1());
endmodule
