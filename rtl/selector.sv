// ===========================================================================
// selector.sv
// Tournament minimum of eligible head tags
// ===========================================================================
module selector #(
    parameter  int CLASSES    = 4,
    localparam int QUEUES     = 16 * CLASSES,
    localparam int QUEUE_BITS = $clog2(QUEUES)
) (
    input  logic                    clk,
    // rst_n also disables the assertions
    /* verilator lint_off SYNCASYNCNET */
    input  logic                    rst_n,
    /* verilator lint_on SYNCASYNCNET */
    input  logic                    scan_en,

    // Queue state
    input  logic [QUEUES*24-1:0]    head_tag,
    input  logic [QUEUES*10-1:0]    head_index,
    input  logic [QUEUES-1:0]       queue_nonempty,
    input  logic [15:0]             modcod_eligible,
    input  logic [15:0]             cycle_count,

    // Pick to the queue manager
    output logic                    stage_p2,
    output logic                    stage_p3,
    output logic                    stage_p4,
    output logic [3:0]              pick_read_enable,
    output logic [7:0]              pick_read_address,
    output logic [QUEUE_BITS-1:0]   winner_queue,
    output logic [9:0]              winner_index,
    output logic [23:0]             winner_tag,
    output logic [15:0]             winner_time,
    output logic [23:0]             virtual_time,
    output logic [QUEUES-1:0]       scrub_raise,

    // Frame builder
    output logic [15:0]             candidate_modcods,
    output logic                    inflight_valid,
    output logic [3:0]              inflight_modcod,

    // Status
    output logic                    pick_event,
    output logic                    pick_interval_valid,
    output logic [15:0]             pick_interval
);

    localparam int LEVELS = QUEUE_BITS;
    localparam int LEAVES = 1 << LEVELS;
    localparam int GROUPS = QUEUES / 4;

    typedef struct packed {
        logic                  valid;
        logic [23:0]           tag;
        logic [QUEUE_BITS-1:0] number;
        logic [9:0]            index;
    } node_t;

    // a is earlier than b when (a - b) mod 2^24 is 2^23 or more
    function automatic logic earlier(logic [23:0] a, logic [23:0] b);
        earlier = 24'(a - b) >= 24'h800000;
    endfunction

    // Ties go to the left input, which holds the lower queue numbers
    function automatic node_t earlier_node(node_t left, node_t right);
        earlier_node = (right.valid && (!left.valid || earlier(right.tag, left.tag))) ? right : left;
    endfunction

    // -----------------------------------------------------------------------
    // Pick stage
    // -----------------------------------------------------------------------
    logic [4:0]        stage;
    logic [QUEUES-1:0] eligible;
    logic              any_eligible;

    for (genvar q = 0; q < QUEUES; q++) begin : g_eligible
        assign eligible[q] = queue_nonempty[q] & modcod_eligible[q / CLASSES];
    end

    assign any_eligible = |eligible;

    // P0 repeats until some queue is eligible
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage <= 5'b00001;
        end else if (!stage[0] || any_eligible) begin
            stage <= {stage[3:0], stage[4]};
        end
    end

    assign stage_p2 = stage[2];
    assign stage_p3 = stage[3];
    assign stage_p4 = stage[4];

    // -----------------------------------------------------------------------
    // Compare-and-select tree
    // -----------------------------------------------------------------------
    // Node n takes nodes 2n and 2n+1, and queue q is leaf LEAVES + q. Depth
    // LEVELS-2 is held at the end of P0 and depth 2 at the end of P1. At 80
    // queues P1 takes the seventh level, because it runs between registers
    // in the die centre while P0 gathers the head-tag array and P2 drives
    // the store addresses.
    //
    // Each held level is clocked only in the stage whose result the next
    // stage uses, to save the clock power of about 560 registers.
    logic level_low_clock;
    logic level_two_clock;

    clock_gate u_level_low_gate (
        .clk         (clk),
        .enable      (stage[0]),
        .test_enable (scan_en),
        .gated_clk   (level_low_clock)
    );

    clock_gate u_level_two_gate (
        .clk         (clk),
        .enable      (stage[1]),
        .test_enable (scan_en),
        .gated_clk   (level_two_clock)
    );

    for (genvar n = 1; n < 2 * LEAVES; n++) begin : g_tree
        // Below a padding node at 48 and 80 queues nothing reads the node
        /* verilator lint_off UNUSEDSIGNAL */
        node_t node;
        /* verilator lint_on UNUSEDSIGNAL */

        if (n >= LEAVES) begin : g_leaf
            if (n - LEAVES < QUEUES) begin : g_queue
                assign node = '{valid:  eligible[n-LEAVES],
                                tag:    head_tag[(n-LEAVES)*24 +: 24],
                                number: QUEUE_BITS'(n - LEAVES),
                                index:  head_index[(n-LEAVES)*10 +: 10]};
            end else begin : g_pad
                assign node = '0;
            end
        end else if ((n >= 4 && n < 8) || (n >= LEAVES / 4 && n < LEAVES / 2)) begin : g_held
            localparam int DEPTH_FIRST = (n < 8) ? 4 : LEAVES / 4;
            localparam int OFFSET_BITS = (n < 8) ? LEVELS - 2 : 2;
            localparam int FIRST_QUEUE = (n - DEPTH_FIRST) << OFFSET_BITS;

            // Only the queue bits below the node's own position are stored
            if (FIRST_QUEUE < QUEUES) begin : g_used
                node_t                  next_node;
                logic                   held_valid;
                logic [23:0]            held_tag;
                logic [OFFSET_BITS-1:0] held_offset;
                logic [9:0]             held_index;
                logic                   held_clock;

                assign next_node = earlier_node(g_tree[2*n].node, g_tree[2*n+1].node);

                if (n < 8) begin : g_level_two
                    assign held_clock = level_two_clock;
                end else begin : g_level_low
                    assign held_clock = level_low_clock;
                end

                always_ff @(posedge held_clock) begin
                    held_valid  <= next_node.valid;
                    held_tag    <= next_node.tag;
                    held_offset <= next_node.number[OFFSET_BITS-1:0];
                    held_index  <= next_node.index;
                end

                assign node = '{valid:  held_valid,
                                tag:    held_tag,
                                number: QUEUE_BITS'(FIRST_QUEUE) | QUEUE_BITS'(held_offset),
                                index:  held_index};
            end else begin : g_pad
                assign node = '0;
            end
        end else begin : g_compare
            assign node = earlier_node(g_tree[2*n].node, g_tree[2*n+1].node);
        end
    end

    // -----------------------------------------------------------------------
    // P2: winner to the store and virtual time
    // -----------------------------------------------------------------------
    node_t      winner;
    logic [3:0] ahead_of_virtual;
    logic       winner_ahead;

    assign winner = g_tree[1].node;

    // Bank read enables
    for (genvar b = 0; b < 4; b++) begin : g_bank_read
        assign pick_read_enable[b] = stage[2] & (winner.index[1:0] == 2'(b));
    end

    assign pick_read_address = winner.index[9:2];

    // V is compared with the four P2 inputs beside the last two levels, and
    // the winner's top queue bits pick the result
    for (genvar k = 0; k < 4; k++) begin : g_ahead
        assign ahead_of_virtual[k] = earlier(virtual_time, g_tree[4+k].node.tag);
    end

    assign winner_ahead = ahead_of_virtual[winner.number[QUEUE_BITS-1 -: 2]];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            virtual_time <= '0;
        end else if (stage[2] && winner_ahead) begin
            virtual_time <= winner.tag;
        end
    end

    // Winner held through P3 and P4
    logic winner_clock;

    clock_gate u_winner_gate (
        .clk         (clk),
        .enable      (stage[2]),
        .test_enable (scan_en),
        .gated_clk   (winner_clock)
    );

    always_ff @(posedge winner_clock) begin
        winner_queue    <= winner.number;
        winner_index    <= winner.index;
        winner_tag      <= winner.tag;
        winner_time     <= cycle_count;
        inflight_modcod <= 4'(winner.number / QUEUE_BITS'(CLASSES));
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            inflight_valid <= 1'b0;
        end else begin
            inflight_valid <= stage[2] | stage[3];
        end
    end

    // -----------------------------------------------------------------------
    // Candidate MODCODs
    // -----------------------------------------------------------------------
    logic [15:0] modcod_candidate;
    logic [15:0] held_candidates;

    for (genvar m = 0; m < 16; m++) begin : g_candidate
        assign modcod_candidate[m] = modcod_eligible[m] & (|queue_nonempty[m*CLASSES +: CLASSES]);
    end

    always_ff @(posedge level_low_clock) begin
        held_candidates <= modcod_candidate;
    end

    // Not registered in P0, where the mask is the one applied in that cycle
    assign candidate_modcods = stage[0]              ? modcod_candidate :
                               (stage[1] | stage[2]) ? held_candidates  :
                                                       16'b0;

    // -----------------------------------------------------------------------
    // Pick interval
    // -----------------------------------------------------------------------
    // An idle P0 is the only cycle with neither an eligible queue nor a pick
    // in flight, and it voids the interval
    logic interval_busy;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            interval_busy       <= 1'b0;
            pick_event          <= 1'b0;
            pick_interval_valid <= 1'b0;
        end else begin
            pick_event          <= stage[2];
            pick_interval_valid <= stage[2] & interval_busy;
            if (stage[2]) begin
                interval_busy <= 1'b1;
            end else if (stage[0] && !any_eligible) begin
                interval_busy <= 1'b0;
            end
        end
    end

    // winner_time still holds the previous pick's P2 time here
    always_ff @(posedge winner_clock) begin
        pick_interval <= cycle_count - winner_time;
    end

    // -----------------------------------------------------------------------
    // Tag scrubber
    // -----------------------------------------------------------------------
    // Queues 4g to 4g+3 in cycle g, so each queue is visited once in GROUPS
    // cycles. A refill or enqueue of the same queue wins (hazard 7).
    logic [$clog2(GROUPS)-1:0] scrub_group;
    logic [23:0]               tag_array [QUEUES];
    logic [3:0]                scrub_behind;

    for (genvar q = 0; q < QUEUES; q++) begin : g_tag_array
        assign tag_array[q] = head_tag[q*24 +: 24];
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            scrub_group <= '0;
        end else if (scrub_group == $clog2(GROUPS)'(GROUPS - 1)) begin
            scrub_group <= '0;
        end else begin
            scrub_group <= scrub_group + 1'b1;
        end
    end

    // Four tags behind V
    for (genvar slot = 0; slot < 4; slot++) begin : g_scrub_slot
        logic [QUEUE_BITS-1:0] number;
        assign number             = {scrub_group, 2'(slot)};
        assign scrub_behind[slot] = queue_nonempty[number] & earlier(tag_array[number], virtual_time);
    end

    for (genvar q = 0; q < QUEUES; q++) begin : g_scrub_raise
        assign scrub_raise[q] = (scrub_group == $clog2(GROUPS)'(q / 4)) & scrub_behind[q % 4];
    end

    // -----------------------------------------------------------------------
    // Checks
    // -----------------------------------------------------------------------
    winner_in_p2: assert property (@(posedge clk) disable iff (!rst_n)
        stage[2] |-> winner.valid);

endmodule
