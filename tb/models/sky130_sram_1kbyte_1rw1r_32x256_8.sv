// ===========================================================================
// sky130_sram_1kbyte_1rw1r_32x256_8.sv
// Cycle model of the 256x32 two-port SRAM macro
// ===========================================================================
module sky130_sram_1kbyte_1rw1r_32x256_8 (
    input  logic        clk0,
    input  logic        csb0,
    input  logic        web0,
    input  logic [3:0]  wmask0,
    input  logic [7:0]  addr0,
    input  logic [31:0] din0,
    output logic [31:0] dout0,
    input  logic        clk1,
    input  logic        csb1,
    input  logic [7:0]  addr1,
    output logic [31:0] dout1
);

    logic [31:0] memory [0:255];
    logic        read0;
    logic        write0;
    logic [3:0]  mask0;
    logic [7:0]  address0;
    logic [31:0] data0;
    logic        read1;
    logic [7:0]  address1;
    logic        collision;

    // Pins sampled at the rising edge
    always_ff @(posedge clk0) begin
        read0    <= !csb0 && web0;
        write0   <= !csb0 && !web0;
        mask0    <= wmask0;
        address0 <= addr0;
        data0    <= din0;
    end

    always_ff @(posedge clk1) begin
        read1     <= !csb1;
        address1  <= addr1;
        collision <= !csb1 && !csb0 && !web0 && (addr0 == addr1);
    end

    // Write and read after the falling edge. Data is undefined from the
    // next rising edge, as in the macro.
    always @(clk0) begin
        if (clk0) begin
            dout0 <= 'x;
        end else begin
            if (write0) begin
            for (int lane = 0; lane < 4; lane++) begin
                if (mask0[lane]) begin
                    memory[address0][lane*8 +: 8] <= data0[lane*8 +: 8];
                end
            end
            end
            dout0 <= read0 ? memory[address0] : 'x;
        end
    end

    always @(clk1) begin
        if (clk1) begin
            dout1 <= 'x;
        end else begin
            dout1 <= (read1 && !collision) ? memory[address1] : 'x;
        end
    end

endmodule
