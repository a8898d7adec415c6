// ===========================================================================
// scan_shift_tb.sv
// Pseudo-random flush of every scan chain
// ===========================================================================
`timescale 1ns / 1ps

// The top's name comes from the block's design file.
`ifndef VALANCE_SCHED_TOP
`define VALANCE_SCHED_TOP valance_sched
`endif

module scan_shift_tb;

    localparam int  CHAINS     = 10;
    localparam int  MAX_CYCLES = 8192;
    localparam int  MIN_MATCH  = 128;
    localparam real PERIOD_NS  = 50.0;

    // =======================================================================
    // Design in shift mode
    // =======================================================================
    logic       clk        = 1'b0;
    logic       ring_clk   = 1'b0;
    logic       rst_n      = 1'b1;
    logic       ring_rst_n = 1'b1;
    logic       scan_en    = 1'b1;
    logic [9:0] scan_in    = '0;
    wire  [9:0] scan_out;

    `VALANCE_SCHED_TOP dut (
        .clk            (clk),
        .rst_n          (rst_n),
        .tm_valid       (1'b0),
        .tm_desc        (64'd0),
        .tm_ready       (),
        .acm_valid      (1'b0),
        .acm_update     (16'd0),
        .fr_valid       (),
        .fr_data        (),
        .fr_ready       (1'b0),
        .ring_clk       (ring_clk),
        .ring_rst_n     (ring_rst_n),
        .ring_in_valid  (1'b0),
        .ring_in_data   (8'd0),
        .ring_out_valid (),
        .ring_out_data  (),
        .test_mode      (1'b1),
        .scan_en        (scan_en),
        .scan_in        (scan_in),
        .scan_out       (scan_out)
    );

    // Both clocks in phase at the shift period
    always #(PERIOD_NS / 2.0) clk      = ~clk;
    always #(PERIOD_NS / 2.0) ring_clk = ~ring_clk;

    // =======================================================================
    // Resets during shift
    // =======================================================================
    // The tester holds both resets high while scan_en is high. With test_mode high they reach the flops'
    // reset pins directly, so a low level clears the chains, at an edge or between edges.
    always @(posedge clk) begin
        resets_high_at_clk: assert (scan_en !== 1'b1 || (rst_n === 1'b1 && ring_rst_n === 1'b1))
            else $error("scan_shift: FAIL rst_n %b and ring_rst_n %b at the rising edge of clk at %0.1f ns in shift",
                        rst_n, ring_rst_n, $realtime);
    end

    always @(posedge ring_clk) begin
        resets_high_at_ring_clk: assert (scan_en !== 1'b1 || (rst_n === 1'b1 && ring_rst_n === 1'b1))
            else $error("scan_shift: FAIL rst_n %b and ring_rst_n %b at the rising edge of ring_clk at %0.1f ns in shift",
                        rst_n, ring_rst_n, $realtime);
    end

    always @(negedge rst_n or negedge ring_rst_n) begin
        resets_held_in_shift: assert (scan_en !== 1'b1)
            else $error("scan_shift: FAIL rst_n %b and ring_rst_n %b fell at %0.1f ns in shift",
                        rst_n, ring_rst_n, $realtime);
    end

    // +reset_pulse=N and +ring_reset_pulse=N pull a reset low for half a period around the Nth rising edge
    initial begin
        int rising_edge;
        if ($value$plusargs("reset_pulse=%d", rising_edge)) begin
            #((rising_edge - 0.75) * PERIOD_NS);
            rst_n = 1'b0;
            #(PERIOD_NS / 2.0);
            rst_n = 1'b1;
        end
    end

    initial begin
        int rising_edge;
        if ($value$plusargs("ring_reset_pulse=%d", rising_edge)) begin
            #((rising_edge - 0.75) * PERIOD_NS);
            ring_rst_n = 1'b0;
            #(PERIOD_NS / 2.0);
            ring_rst_n = 1'b1;
        end
    end

    // =======================================================================
    // Shift
    // =======================================================================
    // Each cycle samples scan_out and then drives the next bit, a quarter period before the rising edge
    // and after the falling one, so that a chain of n flops returns bit k at sample k + n whichever edge
    // its flops take.
    logic [MAX_CYCLES-1:0] sent [CHAINS];
    logic [MAX_CYCLES-1:0] seen [CHAINS];
    logic [30:0]           lfsr [CHAINS];
    int                    cycles;

    initial begin
        if (!$value$plusargs("cycles=%d", cycles) || cycles < MIN_MATCH || cycles > MAX_CYCLES) begin
            $fatal(1, "scan_shift: give +cycles=N, %0d to %0d", MIN_MATCH, MAX_CYCLES);
        end

        // A seed of its own for each chain, so that a chain fed from another input is caught
        for (int chain = 0; chain < CHAINS; chain++) begin
            lfsr[chain] = 31'h2545_f491 ^ (31'(chain + 1) * 31'h0001_9d3b);
        end

        #(0.75 * PERIOD_NS);
        for (int cycle = 0; cycle < cycles; cycle++) begin
            for (int chain = 0; chain < CHAINS; chain++) begin
                seen[chain][cycle] = scan_out[chain];
                lfsr[chain]        = {lfsr[chain][29:0], lfsr[chain][30] ^ lfsr[chain][27]};
                sent[chain][cycle] = lfsr[chain][0];
                scan_in[chain]     = lfsr[chain][0];
            end
            #(PERIOD_NS);
        end

        // -------------------------------------------------------------------
        // Delay of each chain
        // -------------------------------------------------------------------
        // The smallest delay at which every later sample equals the bit sent that many cycles before.
        for (int chain = 0; chain < CHAINS; chain++) begin
            int delay;
            delay = -1;
            for (int lag = 1; lag <= cycles - MIN_MATCH && delay < 0; lag++) begin
                bit match;
                match = 1'b1;
                for (int cycle = lag; cycle < cycles && match; cycle++) begin
                    match = (seen[chain][cycle] === sent[chain][cycle - lag]);
                end
                if (match) delay = lag;
            end
            if (delay < 0) begin
                $display("scan_shift: chain %0d delay none", chain);
            end else begin
                $display("scan_shift: chain %0d delay %0d", chain, delay);
            end
        end
        $display("scan_shift: %0d cycles shifted", cycles);
        $finish;
    end

endmodule
