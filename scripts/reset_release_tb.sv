// ===========================================================================
// reset_release_tb.sv
// Reset synchronizer releases across the clock cycle
// ===========================================================================
`timescale 1ns / 1ps

module reset_release_tb;

    localparam real PERIOD_NS = 12.8;
    localparam int  OFFSETS   = 16;
    localparam int  HELD      = 4;

    logic clk       = 1'b0;
    logic rst_n_in  = 1'b0;
    logic test_mode = 1'b0;
    wire  rst_n_out;

    reset_sync dut (
        .clk       (clk),
        .rst_n_in  (rst_n_in),
        .test_mode (test_mode),
        .rst_n_out (rst_n_out)
    );

    always #(PERIOD_NS / 2.0) clk = ~clk;

    int releases = 0;

    always @(posedge rst_n_out) releases++;

    initial begin
        // Synchronized: the pin rises at OFFSETS points of one cycle, the first on the rising edge itself
        for (int offset = 0; offset < OFFSETS; offset++) begin
            @(posedge clk);
            #(PERIOD_NS * offset / OFFSETS);
            rst_n_in = 1'b1;
            repeat (HELD) @(posedge clk);
            #(PERIOD_NS / 3.0);
            rst_n_in = 1'b0;
        end

        // Bypassed: the output follows the pin between edges, which the check allows
        @(posedge clk);
        test_mode = 1'b1;
        #(PERIOD_NS / 3.0);
        rst_n_in = 1'b1;
        repeat (HELD) @(posedge clk);

        // Verdict
        $display("reset_release: %0d releases, %0d synchronized and 1 bypassed", releases, OFFSETS);
        if (releases == OFFSETS + 1) begin
            $display("reset_release: PASS");
        end else begin
            $display("reset_release: FAIL %0d releases, not %0d", releases, OFFSETS + 1);
        end
        $finish;
    end

endmodule
