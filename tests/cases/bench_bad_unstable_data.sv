// ===========================================================================
// bench_bad_unstable_data.sv
// Framer data that changes while a beat waits
// ===========================================================================
// Caught by the stalls run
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
        .fr_data        (core_data),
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

    // Flip bit 0 in every other cycle that a beat waits
    logic [47:0] core_data;
    logic        flip;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            flip <= 1'b0;
        end else begin
            flip <= fr_valid && !fr_ready && !flip;
        end
    end

    assign fr_data = core_data ^ {47'h0, flip};

endmodule
