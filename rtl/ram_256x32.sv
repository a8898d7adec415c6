// ===========================================================================
// ram_256x32.sv
// Two-port 256x32 SRAM macro wrapper
// ===========================================================================
module ram_256x32 (
    input  logic        clk,
    input  logic        p0_enable,
    input  logic        p0_write,
    input  logic [3:0]  p0_byte_mask,
    input  logic [7:0]  p0_address,
    input  logic [31:0] p0_write_data,
    output logic [31:0] p0_read_data,
    input  logic        p1_enable,
    input  logic [7:0]  p1_address,
    output logic [31:0] p1_read_data
);

    // Macro pins are sampled at the rising edge. Read data is valid after
    // the falling edge and must be caught at the next rising edge.
    sky130_sram_1kbyte_1rw1r_32x256_8 u_ram (
        .clk0   (clk),
        .csb0   (~p0_enable),
        .web0   (~p0_write),
        .wmask0 (p0_byte_mask),
        .addr0  (p0_address),
        .din0   (p0_write_data),
        .dout0  (p0_read_data),
        .clk1   (clk),
        .csb1   (~p1_enable),
        .addr1  (p1_address),
        .dout1  (p1_read_data)
    );

endmodule
