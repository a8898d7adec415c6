// ===========================================================================
// bench_bad_ring_delay.sv
// Ring output one ring cycle late
// ===========================================================================
// Caught by the ring run
module valance_sched (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        tm_valid,
    input  logic [63:0] tm_desc,
    output logic        tm_ready,
    input  logic        acm_valid,
    input  logic [15:0] acm_update,
    output logic        fr_valid,
    output logic [47:0] fr_data,
    input  logic        fr_ready,
    input  logic        ring_clk,
    input  logic        ring_rst_n,
    input  logic        ring_in_valid,
    input  logic [7:0]  ring_in_data,
    output logic        ring_out_valid,
    output logic [7:0]  ring_out_data,
    input  logic        test_mode,
    input  logic        scan_en,
    input  logic [9:0]  scan_in,
    output logic [9:0]  scan_out
);
    valance_sched_core u_core (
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
        .ring_out_valid (core_valid),
        .ring_out_data  (core_data),
        .test_mode      (test_mode),
        .scan_en        (scan_en),
        .scan_in        (scan_in),
        .scan_out       (scan_out)
    );

    // Hold the ring output for one more ring cycle
    logic       core_valid;
    logic [7:0] core_data;

    always_ff @(posedge ring_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            ring_out_valid <= 1'b0;
            ring_out_data <= 8'h0;
        end else begin
            ring_out_valid <= core_valid;
            ring_out_data <= core_data;
        end
    end

endmodule
