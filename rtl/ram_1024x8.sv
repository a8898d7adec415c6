// ===========================================================================
// ram_1024x8.sv
// Two-port 1024x8 SRAM macro wrapper
// ===========================================================================
module ram_1024x8 (
    input  logic       clk,
    input  logic       p0_enable,
    input  logic       p0_write,
    input  logic [9:0] p0_address,
    input  logic [7:0] p0_write_data,
    output logic [7:0] p0_read_data,
    input  logic       p1_enable,
    input  logic [9:0] p1_address,
    output logic [7:0] p1_read_data
);

    // Same timing as ram_256x32: data after the falling edge, caught at the
    // next rising edge
    sky130_sram_1kbyte_1rw1r_8x1024_8 u_ram (
        .clk0   (clk),
        .csb0   (~p0_enable),
        .web0   (~p0_write),
        .wmask0 (1'b1),
        .addr0  (p0_address),
        .din0   (p0_write_data),
        .dout0  (p0_read_data),
        .clk1   (clk),
        .csb1   (~p1_enable),
        .addr1  (p1_address),
        .dout1  (p1_read_data)
    );

endmodule
