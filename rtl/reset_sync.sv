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

`ifndef SYNTHESIS
    // Release check, simulator only
    // The raw reset has no hold or removal check inside its own clock, so the synchronized release must
    // come exactly at a rising edge of clk.
    realtime clock_edge_ns = 0.0;

    always @(posedge clk) clock_edge_ns = $realtime;

    always @(posedge rst_n_out) begin
        release_at_clock_edge: assert (test_mode !== 1'b0 || $realtime == clock_edge_ns)
            else $error("reset_sync: %m, rst_n_out released at %0.3f ns, off the rising edge of clk", $realtime);
    end
`endif

endmodule
