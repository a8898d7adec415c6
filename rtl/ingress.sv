// ===========================================================================
// ingress.sv
// Descriptor checks, cost and enqueue commit
// ===========================================================================
module ingress #(
    parameter  int CLASSES    = 4,
    localparam int QUEUES     = 16 * CLASSES,
    localparam int QUEUE_BITS = $clog2(QUEUES),
    localparam int CLASS_BITS = $clog2(CLASSES)
) (
    input  logic                    clk,
    input  logic                    rst_n,

    // Traffic manager
    input  logic                    tm_valid,
    // [63:42] are ignored
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [63:0]             tm_desc,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic                    tm_ready,

    // Configuration
    input  logic [16*11-1:0]        cfg_payload,
    input  logic [16*12-1:0]        cfg_symbols_per_byte,
    input  logic [QUEUES*8-1:0]     cfg_inverse_weight,
    // Only the low byte stamps descriptors
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [15:0]             cycle_count,
    /* verilator lint_on UNUSEDSIGNAL */

    // Terminal map
    input  logic                    clear_busy,
    output logic                    lookup_valid,
    output logic [9:0]              lookup_terminal,
    input  logic [7:0]              lookup_entry,

    // Queue manager
    input  logic [10:0]             free_rows,
    output logic                    row_reserve,
    output logic                    row_release,
    output logic                    row_request,
    input  logic [9:0]              allocated_row,
    output logic                    commit_valid,
    output logic [QUEUE_BITS-1:0]   commit_queue,
    output logic [9:0]              commit_row,
    output logic [19:0]             commit_cost,
    output logic [15:0]             commit_handle,
    output logic [10:0]             commit_length,
    input  logic                    commit_queue_empty,

    // Status
    output logic                    accept_event,
    output logic                    drop_zero_event,
    output logic                    drop_oversize_event,
    output logic                    drop_disabled_event,
    output logic                    drop_class_event,
    output logic                    enqueue_latency_valid,
    output logic [7:0]              enqueue_latency
);

    // -----------------------------------------------------------------------
    // Ready
    // -----------------------------------------------------------------------
    // A descriptor accepted at the last edge is not yet counted in
    // free_rows, and one more can arrive while the new value takes effect,
    // so free_rows must exceed the first for tm_ready to rise.
    logic s0_valid;
    logic rows_left;

    assign rows_left = free_rows > 11'(s0_valid);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tm_ready <= 1'b0;
        end else begin
            tm_ready <= ~clear_busy & ~(tm_valid & tm_ready) & rows_left;
        end
    end

    // -----------------------------------------------------------------------
    // Edge 0: input register
    // -----------------------------------------------------------------------
    logic [15:0] s0_handle;
    logic [15:0] s0_length;
    logic [9:0]  s0_terminal;
    logic [7:0]  s0_stamp;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            s0_valid <= 1'b0;
        end else begin
            s0_valid <= tm_valid & tm_ready;
        end
    end

    always_ff @(posedge clk) begin
        s0_handle   <= tm_desc[15:0];
        s0_length   <= tm_desc[31:16];
        s0_terminal <= tm_desc[41:32];
        s0_stamp    <= cycle_count[7:0];
    end

    assign lookup_valid    = s0_valid;
    assign lookup_terminal = s0_terminal;
    assign row_reserve     = s0_valid;
    assign accept_event    = s0_valid;

    // -----------------------------------------------------------------------
    // Edges 1 and 2: terminal map read
    // -----------------------------------------------------------------------
    logic        s1_valid;
    logic [15:0] s1_handle;
    logic [10:0] s1_length;
    logic        s1_length_zero;
    logic        s1_length_above;
    logic [7:0]  s1_stamp;
    logic        s2_valid;
    logic [15:0] s2_handle;
    logic [10:0] s2_length;
    logic        s2_length_zero;
    logic        s2_length_above;
    logic [7:0]  s2_stamp;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            s1_valid <= 1'b0;
            s2_valid <= 1'b0;
        end else begin
            s1_valid <= s0_valid;
            s2_valid <= s1_valid;
        end
    end

    always_ff @(posedge clk) begin
        s1_handle       <= s0_handle;
        s1_length       <= s0_length[10:0];
        s1_length_zero  <= s0_length == 16'd0;
        s1_length_above <= |s0_length[15:11];
        s1_stamp        <= s0_stamp;
        s2_handle       <= s1_handle;
        s2_length       <= s1_length;
        s2_length_zero  <= s1_length_zero;
        s2_length_above <= s1_length_above;
        s2_stamp        <= s1_stamp;
    end

    // -----------------------------------------------------------------------
    // Edge 3: checks and per-queue factors
    // -----------------------------------------------------------------------
    logic [10:0]          payload_table [16];
    logic [11:0]          symbols_table [16];
    logic [CLASSES*8-1:0] weight_table  [16];
    logic [7:0]           class_weight  [2**CLASS_BITS];
    logic [3:0]           entry_modcod;
    logic [2:0]           entry_class;
    logic                 entry_enable;
    logic [10:0]          payload;
    logic [CLASSES*8-1:0] modcod_weights;
    logic                 check_zero;
    logic                 check_oversize;
    logic                 check_disabled;
    logic                 check_class;

    for (genvar m = 0; m < 16; m++) begin : g_table
        assign payload_table[m] = cfg_payload[m*11 +: 11];
        assign symbols_table[m] = cfg_symbols_per_byte[m*12 +: 12];
        assign weight_table[m]  = cfg_inverse_weight[m*CLASSES*8 +: CLASSES*8];
    end

    // Class codes beyond CLASSES select weight 0, so no select runs past the
    // table. Their descriptors are dropped at edge 3 anyway.
    for (genvar c = 0; c < 2**CLASS_BITS; c++) begin : g_class_weight
        if (c < CLASSES) begin : g_used
            assign class_weight[c] = modcod_weights[c*8 +: 8];
        end else begin : g_unused
            assign class_weight[c] = 8'd0;
        end
    end

    assign entry_modcod   = lookup_entry[3:0];
    assign entry_class    = lookup_entry[6:4];
    assign entry_enable   = lookup_entry[7];
    assign payload        = payload_table[entry_modcod];
    assign modcod_weights = weight_table[entry_modcod];

    // One reason per drop, taken in this order
    assign check_zero     = s2_length_zero;
    assign check_oversize = ~check_zero & (s2_length_above | (s2_length > payload));
    assign check_disabled = ~check_zero & ~check_oversize & ~entry_enable;
    assign check_class    = ~check_zero & ~check_oversize & entry_enable & (entry_class >= 3'(CLASSES));

    logic                  s3_valid;
    logic [15:0]           s3_handle;
    logic [10:0]           s3_length;
    logic [QUEUE_BITS-1:0] s3_queue;
    logic [11:0]           s3_symbols_per_byte;
    logic [7:0]            s3_inverse_weight;
    logic [7:0]            s3_stamp;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            s3_valid            <= 1'b0;
            drop_zero_event     <= 1'b0;
            drop_oversize_event <= 1'b0;
            drop_disabled_event <= 1'b0;
            drop_class_event    <= 1'b0;
            row_release         <= 1'b0;
        end else begin
            s3_valid            <= s2_valid & ~(check_zero | check_oversize | check_disabled | check_class);
            drop_zero_event     <= s2_valid & check_zero;
            drop_oversize_event <= s2_valid & check_oversize;
            drop_disabled_event <= s2_valid & check_disabled;
            drop_class_event    <= s2_valid & check_class;
            row_release         <= s2_valid & (check_zero | check_oversize | check_disabled | check_class);
        end
    end

    always_ff @(posedge clk) begin
        s3_handle           <= s2_handle;
        s3_length           <= s2_length;
        s3_queue            <= QUEUE_BITS'(entry_modcod * CLASSES + entry_class);
        s3_symbols_per_byte <= symbols_table[entry_modcod];
        s3_inverse_weight   <= class_weight[entry_class[CLASS_BITS-1:0]];
        s3_stamp            <= s2_stamp;
    end

    // -----------------------------------------------------------------------
    // Edges 4 and 5: air time and cost
    // -----------------------------------------------------------------------
    logic                  s4_valid;
    logic [15:0]           s4_handle;
    logic [10:0]           s4_length;
    logic [QUEUE_BITS-1:0] s4_queue;
    logic [16:0]           s4_air_time;
    logic [7:0]            s4_inverse_weight;
    logic [7:0]            s4_stamp;
    logic [22:0]           air_product;
    logic [24:0]           cost_product;
    logic                  s5_valid;
    logic [15:0]           s5_handle;
    logic [10:0]           s5_length;
    logic [QUEUE_BITS-1:0] s5_queue;
    logic [19:0]           s5_cost;
    logic [7:0]            s5_stamp;

    // Symbols per byte is u6.6
    assign air_product  = s3_length * s3_symbols_per_byte;
    assign cost_product = s4_air_time * s4_inverse_weight;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            s4_valid <= 1'b0;
            s5_valid <= 1'b0;
        end else begin
            s4_valid <= s3_valid;
            s5_valid <= s4_valid;
        end
    end

    always_ff @(posedge clk) begin
        s4_handle         <= s3_handle;
        s4_length         <= s3_length;
        s4_queue          <= s3_queue;
        s4_air_time       <= 17'(air_product >> 6);
        s4_inverse_weight <= s3_inverse_weight;
        s4_stamp          <= s3_stamp;
        s5_handle         <= s4_handle;
        s5_length         <= s4_length;
        s5_queue          <= s4_queue;
        s5_cost           <= (|cost_product[24:20]) ? 20'hfffff : cost_product[19:0];
        s5_stamp          <= s4_stamp;
    end

    // -----------------------------------------------------------------------
    // Edge 6: row allocation
    // -----------------------------------------------------------------------
    logic [7:0] s6_stamp;

    assign row_request = s5_valid;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            commit_valid <= 1'b0;
        end else begin
            commit_valid <= s5_valid;
        end
    end

    always_ff @(posedge clk) begin
        commit_queue  <= s5_queue;
        commit_row    <= allocated_row;
        commit_cost   <= s5_cost;
        commit_handle <= s5_handle;
        commit_length <= s5_length;
        s6_stamp      <= s5_stamp;
    end

    // -----------------------------------------------------------------------
    // Edge 7: commit and enqueue latency
    // -----------------------------------------------------------------------
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            enqueue_latency_valid <= 1'b0;
        end else begin
            enqueue_latency_valid <= commit_valid & commit_queue_empty;
        end
    end

    always_ff @(posedge clk) begin
        enqueue_latency <= cycle_count[7:0] - s6_stamp;
    end

endmodule
