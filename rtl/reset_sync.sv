// ===========================================================================
// reset_sync.sv
// Asynchronous assert, synchronous release reset
// ===========================================================================
module reset_sync (
    input  logic clk,
    input  logic rst_n_in,
    input  logic test_mode,
    output logic rst_n_out
);

    logic first_stage;
    logic released;

    always_ff @(posedge clk or negedge rst_n_in) begin
        if (!rst_n_in) begin
            first_stage <= 1'b0;
            released    <= 1'b0;
        end else begin
            first_stage <= 1'b1;
            released    <= first_stage;
        end
    end

    // Scan tests drive the reset straight from the pin
    assign rst_n_out = test_mode ? rst_n_in : released;

endmodule
