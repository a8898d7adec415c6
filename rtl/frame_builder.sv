// ===========================================================================
// frame_builder.sv
// Open frames per MODCOD, close rules and frame list
// ===========================================================================
module frame_builder (
    input  logic              clk,
    // rst_n also disables the assertions
    /* verilator lint_off SYNCASYNCNET */
    input  logic              rst_n,
    /* verilator lint_on SYNCASYNCNET */
    input  logic              scan_en,

    input  logic [16*11-1:0]  cfg_payload,
    input  logic [16*16-1:0]  cfg_latency_bound,
    input  logic [15:0]       cycle_count,

    input  logic [15:0]       candidate_modcods,
    input  logic              inflight_valid,
    input  logic [3:0]        inflight_modcod,
    input  logic              pick_valid,
    input  logic [3:0]        pick_modcod,
    input  logic [15:0]       pick_handle,
    input  logic [10:0]       pick_length,
    input  logic [15:0]       pick_time,
    input  logic              any_queue_nonempty,
    output logic [15:0]       modcod_eligible,

    output logic              drop_append_event,
    output logic              frame_close_event,
    output logic [1:0]        frame_close_reason,

    output logic              closed_valid,
    output logic [3:0]        closed_modcod,
    output logic [1:0]        closed_reason,
    output logic [9:0]        closed_count,
    output logic [10:0]       closed_length,
    output logic [15:0]       closed_time,
    output logic [5:0]        closed_head,
    input  logic              closed_take,

    input  logic              stream_busy,
    input  logic [5:0]        stream_block,
    output logic [5:0]        stream_next_block,
    input  logic              block_free_valid,
    input  logic [5:0]        block_free_index,

    input  logic              list_read_enable,
    input  logic [7:0]        list_read_address,
    output logic [31:0]       list_read_data
);

    // =======================================================================
    // Declarations
    // =======================================================================
    localparam logic [1:0] REASON_FULL    = 2'd0;
    localparam logic [1:0] REASON_PADDED  = 2'd1;
    localparam logic [1:0] REASON_LATENCY = 2'd2;
    localparam logic [1:0] REASON_LIST    = 2'd3;

    // open frames
    logic [15:0] open_active;
    logic [15:0] open_pending;
    logic [15:0] open_expired;
    logic [9:0]  open_count [16];
    logic [10:0] open_fill  [16];
    logic [15:0] open_time  [16];
    logic [5:0]  open_head  [16];
    logic [5:0]  open_tail  [16];
    logic [15:0] open_late;

    // closed-frame entries in use
    logic [1:0]  entries_used [16];

    // frame list blocks
    logic [63:0] free_mask;
    logic [6:0]  free_blocks;
    logic [5:0]  free_first;
    logic [5:0]  free_lowest;
    logic [5:0]  next_block [64];

    // selected MODCOD
    logic        select_clock;
    logic        sel_active;
    logic        sel_pending;
    logic [9:0]  sel_count;
    logic [10:0] sel_fill;
    logic [15:0] sel_time;
    logic [5:0]  sel_head;
    logic [5:0]  sel_tail;
    logic [10:0] sel_payload;

    // append
    logic        append;
    logic        drop;
    logic [11:0] sum;
    logic        expired_now;
    logic        close_old;
    logic [1:0]  old_reason;
    logic        opens;
    logic [10:0] new_fill;
    logic [9:0]  new_count;
    logic        new_full;
    logic        need_block;
    logic [2:0]  slot;
    logic [5:0]  write_block;
    logic [5:0]  new_head;
    logic [15:0] new_time;
    logic        pending_set;
    logic        closes_direct;

    // close without a pick
    logic [15:0] closable;
    logic [15:0] pending_ready;
    logic [15:0] latency_ready;
    logic        list_condition;
    logic        list_condition_held;
    logic [3:0]  list_target;
    logic [3:0]  list_target_next;
    logic        close_due;
    logic        close_vetoed;
    logic        close_now;
    logic [3:0]  close_modcod;
    logic [1:0]  close_reason;

    // closed-frame queue
    logic        push;
    logic        push_new;
    logic [3:0]  push_modcod;
    logic [1:0]  push_reason;
    logic [48:0] push_record;
    logic [48:0] fifo_entry [32];
    logic [4:0]  fifo_write_pointer;
    logic [4:0]  fifo_read_pointer;
    logic [5:0]  fifo_count;
    logic [48:0] head_record;
    logic        pop;

    // eligibility
    logic [15:0] inflight_one;
    logic        any_inflight;
    logic        blocks_ok;
    logic [15:0] eligible_next;

    // frame list write port
    logic        list_write_valid;
    logic [7:0]  list_write_address;
    logic [3:0]  list_write_mask;
    logic [15:0] list_write_handle;

    // Bit 7 is implied when bits 0 to 6 are clear
    /* verilator lint_off UNUSEDSIGNAL */
    function automatic logic [2:0] lowest_of_eight(input logic [7:0] bits);
        logic [2:0] index;
        index[2] = bits[3:0] == 4'd0;
        index[1] = index[2] ? bits[5:4] == 2'd0 : bits[1:0] == 2'd0;
        case (index[2:1])
            2'd0:    index[0] = !bits[0];
            2'd1:    index[0] = !bits[2];
            2'd2:    index[0] = !bits[4];
            default: index[0] = !bits[6];
        endcase
        return index;
    endfunction
    /* verilator lint_on UNUSEDSIGNAL */

    function automatic logic [3:0] lowest_of_sixteen(input logic [15:0] bits);
        logic low_half_empty;
        low_half_empty = bits[7:0] == 8'd0;
        return {low_half_empty, lowest_of_eight(low_half_empty ? bits[15:8] : bits[7:0])};
    endfunction

    // =======================================================================
    // MODCOD state per frame
    // =======================================================================
    assign append = pick_valid;

    always_comb begin
        for (int m = 0; m < 16; m++) begin
            inflight_one[m] = (inflight_valid && inflight_modcod == 4'(m)) ||
                              (pick_valid && pick_modcod == 4'(m));
        end
    end

    // Latency timers
    always_comb begin
        for (int m = 0; m < 16; m++) begin
            logic [15:0] age;
            age          = cycle_count - open_time[m];
            open_late[m] = open_active[m] && age >= cfg_latency_bound[m*16 +: 16];
        end
    end

    // =======================================================================
    // Selected MODCOD
    // =======================================================================
    // Loaded in P3 and P4, so the append sees a close made up to P2
    clock_gate u_select_gate (
        .clk         (clk),
        .enable      (inflight_valid),
        .test_enable (scan_en),
        .gated_clk   (select_clock)
    );

    always_ff @(posedge select_clock) begin
        sel_active  <= open_active[inflight_modcod];
        sel_pending <= open_pending[inflight_modcod];
        sel_count   <= open_count[inflight_modcod];
        sel_fill    <= open_fill[inflight_modcod];
        sel_time    <= open_time[inflight_modcod];
        sel_head    <= open_head[inflight_modcod];
        sel_tail    <= open_tail[inflight_modcod];
        sel_payload <= cfg_payload[inflight_modcod*11 +: 11];
    end

    // =======================================================================
    // Append
    // =======================================================================
    assign drop        = pick_length > sel_payload;
    assign sum         = {1'b0, sel_fill} + {1'b0, pick_length};
    assign expired_now = open_expired[pick_modcod];

    // A pending frame is already full and closes before anything else.
    assign close_old   = sel_active && (sel_pending || expired_now || sum > {1'b0, sel_payload});
    assign old_reason  = sel_pending ? REASON_FULL :
                         expired_now ? REASON_LATENCY :
                                       REASON_PADDED;

    assign opens       = !sel_active || close_old;
    assign new_fill    = opens ? pick_length : sum[10:0];
    assign new_count   = opens ? 10'd1 : sel_count + 10'd1;
    assign new_full    = new_fill == sel_payload;
    assign need_block  = opens || sel_count[2:0] == 3'd0;
    assign slot        = opens ? 3'd0 : sel_count[2:0];
    assign write_block = need_block ? free_first : sel_tail;
    assign new_head    = opens ? free_first : sel_head;
    assign new_time    = opens ? pick_time : sel_time;

    // One close per cycle reaches the queue. The second close of a pick
    // leaves its frame pending, to be queued by the next append of the
    // MODCOD or by a close without a pick.
    assign pending_set   = append && !drop && close_old && new_full;
    assign closes_direct = append && !drop && !close_old && new_full;

    // =======================================================================
    // Open frame registers
    // =======================================================================
    for (genvar m = 0; m < 16; m++) begin : g_open
        logic        record_write;
        logic        record_clock;
        logic [9:0]  count;
        logic [10:0] fill;
        logic [15:0] first_time;
        logic [5:0]  head;
        logic [5:0]  tail;

        assign record_write = append && !drop && pick_modcod == 4'(m);

        clock_gate u_record_gate (
            .clk         (clk),
            .enable      (record_write),
            .test_enable (scan_en),
            .gated_clk   (record_clock)
        );

        always_ff @(posedge record_clock) begin
            count      <= new_count;
            fill       <= new_fill;
            first_time <= new_time;
            head       <= new_head;
            tail       <= write_block;
        end

        assign open_count[m] = count;
        assign open_fill[m]  = fill;
        assign open_time[m]  = first_time;
        assign open_head[m]  = head;
        assign open_tail[m]  = tail;

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                open_active[m]  <= 1'b0;
                open_pending[m] <= 1'b0;
                open_expired[m] <= 1'b0;
            end else if (record_write) begin
                open_active[m]  <= !closes_direct;
                open_pending[m] <= pending_set;
                open_expired[m] <= !opens && !closes_direct && open_late[m];
            end else if (close_now && close_modcod == 4'(m)) begin
                open_active[m]  <= 1'b0;
                open_pending[m] <= 1'b0;
                open_expired[m] <= 1'b0;
            end else begin
                open_expired[m] <= open_expired[m] || open_late[m];
            end
        end
    end

    // =======================================================================
    // Frame list blocks
    // =======================================================================
    // Lowest free block, by groups of eight
    always_comb begin
        logic [7:0] group_any;
        logic [2:0] group_lowest [8];
        logic [2:0] first_group;
        for (int g = 0; g < 8; g++) begin
            group_any[g]    = free_mask[g*8 +: 8] != 8'd0;
            group_lowest[g] = lowest_of_eight(free_mask[g*8 +: 8]);
        end
        first_group = lowest_of_eight(group_any);
        free_lowest = {first_group, group_lowest[first_group]};
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            free_mask   <= '1;
            free_blocks <= 7'd64;
            free_first  <= 6'd0;
        end else begin
            for (int b = 0; b < 64; b++) begin
                if (append && !drop && need_block && free_first == 6'(b)) begin
                    free_mask[b] <= 1'b0;
                end else if (block_free_valid && block_free_index == 6'(b)) begin
                    free_mask[b] <= 1'b1;
                end
            end
            free_blocks <= free_blocks
                         + 7'(block_free_valid)
                         - 7'(append && !drop && need_block);
            free_first  <= free_lowest;
        end
    end

    // Chain links, clocked only in a cycle that links a new block
    logic link_write;
    logic link_clock;

    assign link_write = append && !drop && !opens && need_block;

    clock_gate u_link_gate (
        .clk         (clk),
        .enable      (link_write),
        .test_enable (scan_en),
        .gated_clk   (link_clock)
    );

    // Each link word has a gate of its own behind the link gate, so that its
    // registers need no enable
    for (genvar b = 0; b < 64; b++) begin : g_link
        logic       word_clock;
        logic [5:0] link;

        clock_gate u_word_gate (
            .clk         (link_clock),
            .enable      (sel_tail == 6'(b)),
            .test_enable (scan_en),
            .gated_clk   (word_clock)
        );

        always_ff @(posedge word_clock) begin
            link <= free_first;
        end

        assign next_block[b] = link;
    end

    assign stream_next_block = next_block[stream_block];

    // =======================================================================
    // Frame list
    // =======================================================================
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            list_write_valid <= 1'b0;
        end else begin
            list_write_valid <= append && !drop;
        end
    end

    logic list_clock;

    clock_gate u_list_gate (
        .clk         (clk),
        .enable      (append),
        .test_enable (scan_en),
        .gated_clk   (list_clock)
    );

    always_ff @(posedge list_clock) begin
        list_write_address <= {write_block, slot[2:1]};
        list_write_mask    <= slot[0] ? 4'b1100 : 4'b0011;
        list_write_handle  <= pick_handle;
    end

    // Port 0 only writes
    /* verilator lint_off PINCONNECTEMPTY */
    ram_256x32 u_frame_list (
        .clk           (clk),
        .p0_enable     (list_write_valid),
        .p0_write      (1'b1),
        .p0_byte_mask  (list_write_mask),
        .p0_address    (list_write_address),
        .p0_write_data ({list_write_handle, list_write_handle}),
        .p0_read_data  (),
        .p1_enable     (list_read_enable),
        .p1_address    (list_read_address),
        .p1_read_data  (list_read_data)
    );
    /* verilator lint_on PINCONNECTEMPTY */

    // =======================================================================
    // Closes without a pick
    // =======================================================================
    // A candidate is closed only while both its entries are free, so the pick
    // that may follow still finds one. That test vetoes the chosen MODCOD
    // rather than taking part in the choice, which keeps candidate_modcods
    // off the record mux. No close is made while a pick of the MODCOD is in
    // P3 or P4, nor in an append cycle, whose push has the queue's one write.
    always_comb begin
        for (int m = 0; m < 16; m++) begin
            closable[m]      = !(inflight_valid && inflight_modcod == 4'(m)) && entries_used[m] != 2'd2;
            pending_ready[m] = open_pending[m] && closable[m];
            latency_ready[m] = open_active[m] && open_expired[m] && !open_pending[m] && closable[m];
        end
    end

    assign list_condition = free_blocks == 7'd0 && !inflight_valid && !pick_valid &&
                            candidate_modcods == 16'd0 && fifo_count == 6'd0 &&
                            !stream_busy && any_queue_nonempty;

    // Waiting full closes first, then latency, then list full
    always_comb begin
        close_due    = 1'b1;
        close_modcod = list_target;
        close_reason = REASON_LIST;
        if (pending_ready != 16'd0) begin
            close_modcod = lowest_of_sixteen(pending_ready);
            close_reason = REASON_FULL;
        end else if (latency_ready != 16'd0) begin
            close_modcod = lowest_of_sixteen(latency_ready);
            close_reason = REASON_LATENCY;
        end else begin
            close_due    = 1'b0;
        end
    end

    assign close_vetoed = candidate_modcods[close_modcod] && entries_used[close_modcod] != 2'd0;
    assign close_now    = !append && (close_due ? !close_vetoed : list_condition && list_condition_held);

    // List-full target, the open frame with the most blocks
    always_comb begin
        logic [6:0] level_blocks [31];
        logic [3:0] level_modcod [31];
        for (int m = 0; m < 16; m++) begin
            level_blocks[15+m] = open_active[m] ?
                                 7'(open_count[m][9:3]) + 7'(open_count[m][2:0] != 3'd0) : 7'd0;
            level_modcod[15+m] = 4'(m);
        end
        // Ties go to the left child, the lower MODCOD
        for (int n = 14; n >= 0; n--) begin
            if (level_blocks[2*n+2] > level_blocks[2*n+1]) begin
                level_blocks[n] = level_blocks[2*n+2];
                level_modcod[n] = level_modcod[2*n+2];
            end else begin
                level_blocks[n] = level_blocks[2*n+1];
                level_modcod[n] = level_modcod[2*n+1];
            end
        end
        list_target_next = level_modcod[0];
    end

    // The target is taken only after the condition has held for two
    // cycles, so it was computed from the open frames as they are now.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            list_condition_held <= 1'b0;
            list_target         <= 4'd0;
        end else begin
            list_condition_held <= list_condition;
            list_target         <= list_target_next;
        end
    end

    // =======================================================================
    // Closed-frame queue
    // =======================================================================
    assign push        = close_now || (append && !drop && (close_old || new_full));
    assign push_new    = append && !close_old;
    assign push_modcod = append ? pick_modcod : close_modcod;
    assign push_reason = append ? (close_old ? old_reason : REASON_FULL) : close_reason;

    always_comb begin
        if (push_new) begin
            push_record = {push_modcod, push_reason, new_count, new_fill, new_time, new_head};
        end else if (append) begin
            push_record = {push_modcod, push_reason, sel_count, sel_fill, sel_time, sel_head};
        end else begin
            push_record = {push_modcod, push_reason, open_count[close_modcod], open_fill[close_modcod],
                           open_time[close_modcod], open_head[close_modcod]};
        end
    end

    for (genvar e = 0; e < 32; e++) begin : g_entry
        logic        entry_clock;
        logic [48:0] record;

        clock_gate u_entry_gate (
            .clk         (clk),
            .enable      (push && fifo_write_pointer == 5'(e)),
            .test_enable (scan_en),
            .gated_clk   (entry_clock)
        );

        always_ff @(posedge entry_clock) begin
            record <= push_record;
        end

        assign fifo_entry[e] = record;
    end

    assign pop         = closed_take;
    assign head_record = fifo_entry[fifo_read_pointer];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fifo_write_pointer <= 5'd0;
            fifo_read_pointer  <= 5'd0;
            fifo_count         <= 6'd0;
        end else begin
            fifo_write_pointer <= fifo_write_pointer + 5'(push);
            fifo_read_pointer  <= fifo_read_pointer + 5'(pop);
            fifo_count         <= fifo_count + 6'(push) - 6'(pop);
        end
    end

    assign closed_valid  = fifo_count != 6'd0;
    assign closed_modcod = head_record[48:45];
    assign closed_reason = head_record[44:43];
    assign closed_count  = head_record[42:33];
    assign closed_length = head_record[32:22];
    assign closed_time   = head_record[21:6];
    assign closed_head   = head_record[5:0];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int m = 0; m < 16; m++) begin
                entries_used[m] <= 2'd0;
            end
        end else begin
            for (int m = 0; m < 16; m++) begin
                entries_used[m] <= entries_used[m]
                                 + 2'(push && push_modcod == 4'(m))
                                 - 2'(pop && closed_modcod == 4'(m));
            end
        end
    end

    // =======================================================================
    // Eligibility
    // =======================================================================
    // The pick in flight counts as one close and one block. A pending frame
    // also counts as one close, the one that the next append of its MODCOD
    // makes, and so does a close made in this cycle, which is not yet in
    // entries_used. The second close of a pick is not yet pending, so its
    // MODCOD is masked here.
    assign any_inflight = inflight_valid || pick_valid;
    assign blocks_ok    = any_inflight ? free_blocks >= 7'd2 : free_blocks != 7'd0;

    always_comb begin
        for (int m = 0; m < 16; m++) begin
            logic closing;
            logic entries_ok;
            closing          = close_now && close_modcod == 4'(m);
            entries_ok       = (inflight_one[m] || open_pending[m] || closing) ? entries_used[m] == 2'd0 :
                                                                                 entries_used[m] != 2'd2;
            eligible_next[m] = blocks_ok && entries_ok && !(pending_set && pick_modcod == 4'(m));
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            modcod_eligible <= 16'd0;
        end else begin
            modcod_eligible <= eligible_next;
        end
    end

    // =======================================================================
    // Events
    // =======================================================================
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            drop_append_event  <= 1'b0;
            frame_close_event  <= 1'b0;
            frame_close_reason <= REASON_FULL;
        end else begin
            drop_append_event  <= append && drop;
            frame_close_event  <= push;
            frame_close_reason <= push_reason;
        end
    end

    // =======================================================================
    // Checks
    // =======================================================================
    entry_free_at_push: assert property (@(posedge clk) disable iff (!rst_n)
        push |-> entries_used[push_modcod] != 2'd2);

    block_free_at_append: assert property (@(posedge clk) disable iff (!rst_n)
        append && !drop && need_block |-> free_blocks != 7'd0);

    close_apart_from_append: assert property (@(posedge clk) disable iff (!rst_n)
        close_now |-> !append && open_active[close_modcod]);

    close_outside_pick: assert property (@(posedge clk) disable iff (!rst_n)
        close_now |-> !inflight_one[close_modcod] &&
                      (!candidate_modcods[close_modcod] || entries_used[close_modcod] == 2'd0));

endmodule
