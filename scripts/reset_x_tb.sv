// ===========================================================================
// reset_x_tb.sv
// Outputs known after both resets, in four states
// ===========================================================================
`timescale 1ns / 1ps

// The top's name comes from the block's design file.
`ifndef VALANCE_SCHED_TOP
`define VALANCE_SCHED_TOP valance_sched
`endif

module reset_x_tb;

    localparam real FUNC_CLK_NS   = 12.8;
    localparam real FUNC_RING_NS  = 100.0;
    localparam real SHIFT_NS      = 50.0;
    localparam int  RESET_CYCLES  = 20;
    localparam int  SETTLE_CYCLES = 1400;
    localparam int  SHIFT_CYCLES  = 64;
    localparam int  WAIT_CYCLES   = 400;

    // A terminal enabled on MODCOD 0, class 0, and one packet of that MODCOD's full payload, so that one
    // frame closes full and is sent at once
    localparam logic [15:0] TERMINAL = 16'd5;
    localparam logic [15:0] PAYLOAD  = 16'd374;
    localparam logic [15:0] HANDLE   = 16'h5a3c;

    // =======================================================================
    // Design
    // =======================================================================
    logic        clk            = 1'b0;
    logic        ring_clk       = 1'b0;
    logic        rst_n          = 1'b1;
    logic        ring_rst_n     = 1'b1;
    logic        tm_valid       = 1'b0;
    logic [63:0] tm_desc        = '0;
    wire         tm_ready;
    logic        acm_valid      = 1'b0;
    logic [15:0] acm_update     = '0;
    wire         fr_valid;
    wire  [47:0] fr_data;
    logic        fr_ready       = 1'b0;
    logic        ring_in_valid  = 1'b0;
    logic [7:0]  ring_in_data   = '0;
    wire         ring_out_valid;
    wire  [7:0]  ring_out_data;
    logic        test_mode      = 1'b0;
    logic        scan_en        = 1'b0;
    logic [9:0]  scan_in        = '0;
    wire  [9:0]  scan_out;

    `VALANCE_SCHED_TOP dut (
        .clk            (clk),
        .rst_n          (rst_n),
        .tm_valid       (tm_valid),
        .tm_desc        (tm_desc),
        .tm_ready       (tm_ready),
        .acm_valid      (acm_valid),
        .acm_update     (acm_update),
        .fr_valid       (fr_valid),
        .fr_data        (fr_data),
        .fr_ready       (fr_ready),
        .ring_clk       (ring_clk),
        .ring_rst_n     (ring_rst_n),
        .ring_in_valid  (ring_in_valid),
        .ring_in_data   (ring_in_data),
        .ring_out_valid (ring_out_valid),
        .ring_out_data  (ring_out_data),
        .test_mode      (test_mode),
        .scan_en        (scan_en),
        .scan_in        (scan_in),
        .scan_out       (scan_out)
    );

    // The ring clock starts 3.7 ns late, so that in functional mode its edges never meet those of clk
    real clk_ns  = FUNC_CLK_NS;
    real ring_ns = FUNC_RING_NS;

    always #(clk_ns / 2.0) clk = ~clk;

    initial begin
        #3.7;
        forever #(ring_ns / 2.0) ring_clk = ~ring_clk;
    end

    // =======================================================================
    // Checks
    // =======================================================================
    // Outputs are sampled at the falling edge of their clock. Each signal reports its first unknown
    // value only.
    bit core_checked  = 1'b0;
    bit ring_checked  = 1'b0;
    bit shift_checked = 1'b0;
    int unknowns      = 0;
    int frame_beats   = 0;
    int ring_bytes    = 0;
    bit    reported [string];

    task automatic unknown(string name, logic [63:0] value);
        unknowns++;
        if (!reported.exists(name)) begin
            reported[name] = 1'b1;
            $error("reset_x: %s is %0h at %0.1f ns", name, value, $realtime);
        end
    endtask

    always @(negedge clk) begin
        if (core_checked) begin
            if ($isunknown(tm_ready)) unknown("tm_ready", 64'(tm_ready));
            if ($isunknown(fr_valid)) unknown("fr_valid", 64'(fr_valid));
            if (fr_valid === 1'b1 && $isunknown(fr_data)) unknown("fr_data", 64'(fr_data));
            if (fr_valid === 1'b1 && fr_ready) frame_beats++;
        end
        if (shift_checked && $isunknown(scan_out)) unknown("scan_out", 64'(scan_out));
    end

    always @(negedge ring_clk) begin
        if (ring_checked) begin
            if ($isunknown(ring_out_valid)) unknown("ring_out_valid", 64'(ring_out_valid));
            if (ring_out_valid === 1'b1 && $isunknown(ring_out_data)) unknown("ring_out_data", 64'(ring_out_data));
            if (ring_out_valid === 1'b1) ring_bytes++;
        end
    end

    // =======================================================================
    // Stimulus
    // =======================================================================
    task automatic ring_byte(logic [7:0] data);
        @(negedge ring_clk);
        ring_in_valid = 1'b1;
        ring_in_data  = data;
    endtask

    initial begin
        logic [55:0] request;

        // Both resets asserted between clock edges, and released at different times
        #31.0;
        rst_n      = 1'b0;
        ring_rst_n = 1'b0;
        repeat (RESET_CYCLES) @(posedge clk);
        #2.9;
        rst_n        = 1'b1;
        core_checked = 1'b1;
        repeat (3) @(posedge ring_clk);
        #41.0;
        ring_rst_n   = 1'b1;
        ring_checked = 1'b1;

        // Terminal map clear and idle, with the framer not ready
        repeat (SETTLE_CYCLES) @(posedge clk);
        @(negedge clk);
        fr_ready = 1'b1;

        // Ring write of TERMINAL (kind 2, hop count 0): enable, MODCOD 0, class 0
        request = {2'd2, 6'd0, TERMINAL, 32'h0000_0080};
        for (int index = 6; index >= 0; index--) ring_byte(request[index * 8 +: 8]);
        @(negedge ring_clk);
        ring_in_valid = 1'b0;
        ring_in_data  = '0;
        repeat (20) @(posedge ring_clk);

        // Ring write of INGRESS, HOLD cleared. The block of release 1.5 sets HOLD at a core reset, and the
        // released block answers the address not decoded.
        request = {2'd2, 6'd0, 16'h0601, 32'h0000_0000};
        for (int index = 6; index >= 0; index--) ring_byte(request[index * 8 +: 8]);
        @(negedge ring_clk);
        ring_in_valid = 1'b0;
        ring_in_data  = '0;
        repeat (20) @(posedge ring_clk);

        // One descriptor of the full payload
        @(negedge clk);
        tm_valid = 1'b1;
        tm_desc  = {22'd0, TERMINAL[9:0], PAYLOAD, HANDLE};
        while (tm_ready !== 1'b1) @(negedge clk);
        @(negedge clk);
        tm_valid = 1'b0;
        tm_desc  = '0;
        repeat (WAIT_CYCLES) @(posedge clk);

        // Shift mode, both clocks at the shift period
        @(negedge clk);
        core_checked  = 1'b0;
        ring_checked  = 1'b0;
        test_mode     = 1'b1;
        scan_en       = 1'b1;
        clk_ns        = SHIFT_NS;
        ring_ns       = SHIFT_NS;
        @(posedge clk);
        shift_checked = 1'b1;
        repeat (SHIFT_CYCLES) @(posedge clk);
        shift_checked = 1'b0;

        // Verdict
        $display("reset_x: %0d unknown samples, %0d frame beats, %0d ring bytes out", unknowns, frame_beats, ring_bytes);
        if (frame_beats < 2) $error("reset_x: the frame did not come out, so fr_data was never checked");
        if (ring_bytes < 7) $error("reset_x: the ring response did not come out, so ring_out_data was never checked");
        if (unknowns == 0 && frame_beats >= 2 && ring_bytes >= 7) begin
            $display("reset_x: PASS");
        end else begin
            $display("reset_x: FAIL");
        end
        $finish;
    end

endmodule
