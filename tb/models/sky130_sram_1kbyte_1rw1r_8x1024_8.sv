// ===========================================================================
// sky130_sram_1kbyte_1rw1r_8x1024_8.sv
// Cycle model of the 1024x8 two-port SRAM macro
// ===========================================================================
module sky130_sram_1kbyte_1rw1r_8x1024_8 (
    input  logic        clk0,
    input  logic        csb0,
    input  logic        web0,
    input  logic        wmask0,
    input  logic [9:0]  addr0,
    input  logic [7:0]  din0,
    output logic [7:0]  dout0,
    input  logic        clk1,
    input  logic        csb1,
    input  logic [9:0]  addr1,
    output logic [7:0]  dout1
);

    logic [7:0]  memory [0:1023];
    logic        read0;
    logic        write0;
    logic        mask0;
    logic [9:0]  address0;
    logic [7:0]  data0;
    logic        read1;
    logic [9:0]  address1;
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
            if (mask0) begin
                memory[address0] <= data0;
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
