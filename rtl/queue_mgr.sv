// ===========================================================================
// queue_mgr.sv
// Queue state, descriptor store and free rows
// ===========================================================================
module queue_mgr #(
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

    // Queue state to the selector
    output logic [QUEUES*24-1:0]    head_tag,
    output logic [QUEUES*10-1:0]    head_index,
    output logic [QUEUES-1:0]       queue_nonempty,
    output logic                    any_queue_nonempty,

    // Pick from the selector
    input  logic                    stage_p2,
    input  logic                    stage_p3,
    input  logic                    stage_p4,
    input  logic [3:0]              pick_read_enable,
    input  logic [7:0]              pick_read_address,
    input  logic [QUEUE_BITS-1:0]   winner_queue,
    input  logic [9:0]              winner_index,
    input  logic [23:0]             winner_tag,
    input  logic [15:0]             winner_time,
    input  logic [3:0]              inflight_modcod,
    input  logic [23:0]             virtual_time,
    input  logic [QUEUES-1:0]       scrub_raise,

    // Rows and commits from the ingress
    input  logic                    row_reserve,
    input  logic                    row_release,
    input  logic                    row_request,
    output logic [9:0]              allocated_row,
    input  logic                    commit_valid,
    input  logic [QUEUE_BITS-1:0]   commit_queue,
    input  logic [9:0]              commit_row,
    input  logic [19:0]             commit_cost,
    input  logic [15:0]             commit_handle,
    input  logic [10:0]             commit_length,
    output logic                    commit_queue_empty,
    output logic [10:0]             free_rows,

    // Picked packet to the frame builder
    output logic                    pick_valid,
    output logic [3:0]              pick_modcod,
    output logic [15:0]             pick_handle,
    output logic [10:0]             pick_length,
    output logic [15:0]             pick_time
);

    // -----------------------------------------------------------------------
    // Commit lookup
    // -----------------------------------------------------------------------
    logic [9:0]  tail_array [2**QUEUE_BITS];
    logic        nonempty_array [2**QUEUE_BITS];
    logic [9:0]  commit_tail;
    logic        link_write;
    logic        link_target_is_winner;
    logic        merge_commit;
    logic [23:0] commit_tag;

    assign commit_tail        = tail_array[commit_queue];
    assign commit_queue_empty = ~nonempty_array[commit_queue];
    assign link_write         = commit_valid & nonempty_array[commit_queue];
    assign commit_tag         = virtual_time + 24'(commit_cost);

    // Hazard 1: a link into the winner's row after the pick has read it is
    // taken by the refill from the held link (P3) or directly (P4). The
    // write still lands, which is harmless because the row reaches the free
    // list from the spare register no earlier than the cycle after P4.
    assign link_target_is_winner = (stage_p3 | stage_p4) & (commit_tail == winner_index);
    assign merge_commit          = stage_p4 & link_write & link_target_is_winner;

    // -----------------------------------------------------------------------
    // Held link
    // -----------------------------------------------------------------------
    // A link written at the P2 edge lands in the row that port 1 reads at the
    // same edge, so that read is undefined and the link is kept here too.
    // Enqueues are at least two cycles apart, so P2 and P3 never both load.
    logic        held_link_valid;
    logic [9:0]  held_link_target;
    logic [9:0]  held_link_row;
    logic [19:0] held_link_cost;
    logic        held_link_hit;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            held_link_valid <= 1'b0;
        end else if (stage_p2) begin
            held_link_valid <= link_write;
        end else if (stage_p3 && link_write && link_target_is_winner) begin
            held_link_valid <= 1'b1;
        end
    end

    logic held_link_clock;

    clock_gate u_held_link_gate (
        .clk         (clk),
        .enable      ((stage_p2 || stage_p3) && link_write),
        .test_enable (scan_en),
        .gated_clk   (held_link_clock)
    );

    always_ff @(posedge held_link_clock) begin
        held_link_target <= commit_tail;
        held_link_row    <= commit_row;
        held_link_cost   <= commit_cost;
    end

    assign held_link_hit = held_link_valid & (held_link_target == winner_index);

    // -----------------------------------------------------------------------
    // Descriptor store
    // -----------------------------------------------------------------------
    // Bank index[1:0], row index[9:2]
    logic [3:0]  w0_write_enable;
    logic [31:0] w0_write_data;
    logic [3:0]  w1_write_enable;
    logic [7:0]  w1_write_address;
    logic [31:0] w1_write_data;
    logic [3:0]  w1_read_enable;
    logic [7:0]  w1_read_address;
    logic [31:0] w0_read_data [4];
    logic [31:0] w1_read_data [4];

    logic        push;
    logic        pop;
    logic [9:0]  spare_row;
    logic [9:0]  current_top;

    // Port enables
    for (genvar b = 0; b < 4; b++) begin : g_bank_enable
        assign w0_write_enable[b] = commit_valid & (commit_row[1:0] == 2'(b));
        assign w1_write_enable[b] = (link_write & (commit_tail[1:0] == 2'(b))) |
                                    (push & (spare_row[1:0] == 2'(b)));
        assign w1_read_enable[b]  = pick_read_enable[b] | (pop & (current_top[1:0] == 2'(b)));
    end

    // W0 {length, handle}, W1 {successor cost, successor index}
    assign w0_write_data    = {5'b0, commit_length, commit_handle};
    assign w1_write_address = link_write ? commit_tail[9:2] : spare_row[9:2];
    assign w1_write_data    = link_write ? {2'b0, commit_cost, commit_row} : {22'b0, current_top};
    assign w1_read_address  = stage_p2 ? pick_read_address : current_top[9:2];

    // Port 0 of the store is never read
    /* verilator lint_off PINCONNECTEMPTY */
    ram_256x32 u_bank0_w0 (
        .clk           (clk),
        .p0_enable     (w0_write_enable[0]),
        .p0_write      (1'b1),
        .p0_byte_mask  (4'hf),
        .p0_address    (commit_row[9:2]),
        .p0_write_data (w0_write_data),
        .p0_read_data  (),
        .p1_enable     (pick_read_enable[0]),
        .p1_address    (pick_read_address),
        .p1_read_data  (w0_read_data[0])
    );

    ram_256x32 u_bank0_w1 (
        .clk           (clk),
        .p0_enable     (w1_write_enable[0]),
        .p0_write      (1'b1),
        .p0_byte_mask  (4'hf),
        .p0_address    (w1_write_address),
        .p0_write_data (w1_write_data),
        .p0_read_data  (),
        .p1_enable     (w1_read_enable[0]),
        .p1_address    (w1_read_address),
        .p1_read_data  (w1_read_data[0])
    );

    ram_256x32 u_bank1_w0 (
        .clk           (clk),
        .p0_enable     (w0_write_enable[1]),
        .p0_write      (1'b1),
        .p0_byte_mask  (4'hf),
        .p0_address    (commit_row[9:2]),
        .p0_write_data (w0_write_data),
        .p0_read_data  (),
        .p1_enable     (pick_read_enable[1]),
        .p1_address    (pick_read_address),
        .p1_read_data  (w0_read_data[1])
    );

    ram_256x32 u_bank1_w1 (
        .clk           (clk),
        .p0_enable     (w1_write_enable[1]),
        .p0_write      (1'b1),
        .p0_byte_mask  (4'hf),
        .p0_address    (w1_write_address),
        .p0_write_data (w1_write_data),
        .p0_read_data  (),
        .p1_enable     (w1_read_enable[1]),
        .p1_address    (w1_read_address),
        .p1_read_data  (w1_read_data[1])
    );

    ram_256x32 u_bank2_w0 (
        .clk           (clk),
        .p0_enable     (w0_write_enable[2]),
        .p0_write      (1'b1),
        .p0_byte_mask  (4'hf),
        .p0_address    (commit_row[9:2]),
        .p0_write_data (w0_write_data),
        .p0_read_data  (),
        .p1_enable     (pick_read_enable[2]),
        .p1_address    (pick_read_address),
        .p1_read_data  (w0_read_data[2])
    );

    ram_256x32 u_bank2_w1 (
        .clk           (clk),
        .p0_enable     (w1_write_enable[2]),
        .p0_write      (1'b1),
        .p0_byte_mask  (4'hf),
        .p0_address    (w1_write_address),
        .p0_write_data (w1_write_data),
        .p0_read_data  (),
        .p1_enable     (w1_read_enable[2]),
        .p1_address    (w1_read_address),
        .p1_read_data  (w1_read_data[2])
    );

    ram_256x32 u_bank3_w0 (
        .clk           (clk),
        .p0_enable     (w0_write_enable[3]),
        .p0_write      (1'b1),
        .p0_byte_mask  (4'hf),
        .p0_address    (commit_row[9:2]),
        .p0_write_data (w0_write_data),
        .p0_read_data  (),
        .p1_enable     (pick_read_enable[3]),
        .p1_address    (pick_read_address),
        .p1_read_data  (w0_read_data[3])
    );

    ram_256x32 u_bank3_w1 (
        .clk           (clk),
        .p0_enable     (w1_write_enable[3]),
        .p0_write      (1'b1),
        .p0_byte_mask  (4'hf),
        .p0_address    (w1_write_address),
        .p0_write_data (w1_write_data),
        .p0_read_data  (),
        .p1_enable     (w1_read_enable[3]),
        .p1_address    (w1_read_address),
        .p1_read_data  (w1_read_data[3])
    );
    /* verilator lint_on PINCONNECTEMPTY */

    // -----------------------------------------------------------------------
    // Catching registers
    // -----------------------------------------------------------------------
    // A bank's read is caught at the edge after it, and used only in the
    // cycle that follows. The catching registers are clocked at that edge
    // alone, which saves the clock power of 228 registers.
    logic [26:0] w0_caught [4];
    logic [29:0] w1_caught [4];
    logic [3:0]  w0_read_last;
    logic [3:0]  w1_read_last;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            w0_read_last <= 4'b0;
            w1_read_last <= 4'b0;
        end else begin
            w0_read_last <= pick_read_enable;
            w1_read_last <= w1_read_enable;
        end
    end

    for (genvar b = 0; b < 4; b++) begin : g_catch
        logic        w0_catch_clock;
        logic        w1_catch_clock;
        logic [26:0] w0_data;
        logic [29:0] w1_data;

        clock_gate u_w0_catch_gate (
            .clk         (clk),
            .enable      (w0_read_last[b]),
            .test_enable (scan_en),
            .gated_clk   (w0_catch_clock)
        );

        clock_gate u_w1_catch_gate (
            .clk         (clk),
            .enable      (w1_read_last[b]),
            .test_enable (scan_en),
            .gated_clk   (w1_catch_clock)
        );

        always_ff @(posedge w0_catch_clock) begin
            w0_data <= w0_read_data[b][26:0];
        end

        always_ff @(posedge w1_catch_clock) begin
            w1_data <= w1_read_data[b][29:0];
        end

        assign w0_caught[b] = w0_data;
        assign w1_caught[b] = w1_data;
    end

    // -----------------------------------------------------------------------
    // P4: bank select and refill
    // -----------------------------------------------------------------------
    logic [26:0] w0_selected;
    logic [29:0] w1_selected;
    logic        winner_last;
    logic        successor_valid;
    logic [9:0]  successor_index;
    logic [19:0] successor_cost;
    logic [23:0] successor_sum;
    logic [23:0] virtual_lead;
    logic        successor_behind;
    logic [23:0] successor_tag;

    // Bank select
    assign w0_selected = w0_caught[winner_index[1:0]];
    assign w1_selected = w1_caught[winner_index[1:0]];
    assign winner_last = tail_array[winner_queue] == winner_index;

    // Successor
    always_comb begin
        if (merge_commit) begin
            successor_valid = 1'b1;
            successor_index = commit_row;
            successor_cost  = commit_cost;
        end else if (held_link_hit) begin
            successor_valid = 1'b1;
            successor_index = held_link_row;
            successor_cost  = held_link_cost;
        end else begin
            successor_valid = ~winner_last;
            successor_index = w1_selected[9:0];
            successor_cost  = w1_selected[29:10];
        end
    end

    // Raise to V. P2 leaves V no earlier than the winner, so V - winner tag
    // is below 2^23 and the successor lies behind V exactly when its cost is
    // below that lead. The lead is formed from local flops before the cost
    // arrives from the banks.
    assign successor_sum    = winner_tag + 24'(successor_cost);
    assign virtual_lead     = virtual_time - winner_tag;
    assign successor_behind = 24'(successor_cost) < virtual_lead;
    assign successor_tag    = successor_behind ? virtual_time : successor_sum;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pick_valid <= 1'b0;
        end else begin
            pick_valid <= stage_p4;
        end
    end

    // Picked packet and the winner's row, loaded in P4
    logic pick_clock;

    clock_gate u_pick_gate (
        .clk         (clk),
        .enable      (stage_p4),
        .test_enable (scan_en),
        .gated_clk   (pick_clock)
    );

    always_ff @(posedge pick_clock) begin
        pick_modcod <= inflight_modcod;
        pick_handle <= w0_selected[15:0];
        pick_length <= w0_selected[26:16];
        pick_time   <= winner_time;
    end

    // -----------------------------------------------------------------------
    // Per-queue state
    // -----------------------------------------------------------------------
    // Tag, head index and tail each have a clock gate of their own, so no D
    // input needs a hold path. Hazard 7: refill and enqueue win over the
    // scrub.
    for (genvar q = 0; q < QUEUES; q++) begin : g_queue
        logic        refill;
        logic        commit;
        logic        commit_empty;
        logic        tag_clock;
        logic        head_clock;
        logic        tail_clock;
        logic [23:0] tag;
        logic [9:0]  index;
        logic [9:0]  tail;
        logic        nonempty;

        assign refill       = stage_p4 & (winner_queue == QUEUE_BITS'(q));
        assign commit       = commit_valid & (commit_queue == QUEUE_BITS'(q));
        assign commit_empty = commit & ~nonempty;

        clock_gate u_tag_gate (
            .clk         (clk),
            .enable      (refill | commit_empty | scrub_raise[q]),
            .test_enable (scan_en),
            .gated_clk   (tag_clock)
        );

        clock_gate u_head_gate (
            .clk         (clk),
            .enable      (refill | commit_empty),
            .test_enable (scan_en),
            .gated_clk   (head_clock)
        );

        clock_gate u_tail_gate (
            .clk         (clk),
            .enable      (commit),
            .test_enable (scan_en),
            .gated_clk   (tail_clock)
        );

        always_ff @(posedge tag_clock) begin
            tag <= refill       ? successor_tag :
                   commit_empty ? commit_tag    :
                                  virtual_time;
        end

        always_ff @(posedge head_clock) begin
            index <= refill ? successor_index : commit_row;
        end

        // The reset flop stays on the free-running clock, because a gated
        // clock is stopped during reset and a simulator that starts with
        // rst_n low sees no edge to reset it by
        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                nonempty <= 1'b0;
            end else if (refill || commit_empty) begin
                nonempty <= refill ? successor_valid : 1'b1;
            end
        end

        always_ff @(posedge tail_clock) begin
            tail <= commit_row;
        end

        assign head_tag[q*24 +: 24]   = tag;
        assign head_index[q*10 +: 10] = index;
        assign queue_nonempty[q]      = nonempty;
        assign nonempty_array[q]      = nonempty;
        assign tail_array[q]          = tail;
    end

    // Queue numbers past the last queue read as empty, so no select runs
    // past the tables
    for (genvar q = QUEUES; q < 2**QUEUE_BITS; q++) begin : g_unused_queue
        assign nonempty_array[q] = 1'b0;
        assign tail_array[q]     = 10'd0;
    end

    assign any_queue_nonempty = |queue_nonempty;

    // -----------------------------------------------------------------------
    // Free rows
    // -----------------------------------------------------------------------
    // Rows 0 to 1023 come once from a counter, then from a last-in first-out
    // list linked through W1. A row freed at P4 waits in the spare register
    // and goes to the four-row stack if it has room, else onto the list.
    logic [9:0]  ready_row [4];
    logic [2:0]  ready_count;
    logic [10:0] new_row_next;
    logic        new_rows_used;
    logic        spare_valid;
    logic [9:0]  list_top;
    logic [10:0] list_count;
    logic        pop_read;
    logic        pop_fresh;
    logic [1:0]  pop_bank;
    logic [2:0]  stack_base;
    logic        room_for_one;
    logic        room_for_two;
    logic        spare_to_stack;
    logic        second_room;
    logic        counter_insert;
    logic        second_insert;
    logic [9:0]  second_row;
    logic [1:0]  rows_returned;

    assign new_rows_used = new_row_next[10];
    assign allocated_row = ready_row[2'(ready_count - 3'd1)];

    // The catching register holds the next top in the cycle after a pop
    // returns, so the following pop can be issued from it at once
    assign current_top = pop_fresh ? w1_caught[pop_bank][9:0] : list_top;

    // Stack room after this cycle's allocation
    assign stack_base   = ready_count - 3'(row_request);
    assign room_for_one = (ready_count != 3'd4) | row_request;
    assign room_for_two = (ready_count <= 3'd2) | (row_request & (ready_count == 3'd3));

    assign spare_to_stack = spare_valid & room_for_one;
    assign second_room    = spare_valid ? room_for_two : room_for_one;

    // Hazard 5: a push waits for a cycle without a link write, and for the
    // list top while a pop read is out. A push finds the stack full, so it
    // never meets a pop. No pop is read at the P2 edge, which has port 1
    // for the pick.
    assign push = spare_valid & ~spare_to_stack & ~pop_read & ~link_write;

    assign counter_insert = ~new_rows_used & second_room;
    assign pop            = new_rows_used & (list_count != 11'd0) & ~pop_read & ~stage_p2 & second_room;
    assign second_insert  = counter_insert | pop;
    assign second_row     = new_rows_used ? current_top : new_row_next[9:0];

    // Stack
    always_ff @(posedge clk) begin
        for (int i = 0; i < 4; i++) begin
            if (spare_to_stack && stack_base == 3'(i)) begin
                ready_row[i] <= spare_row;
            end else if (second_insert && stack_base + 3'(spare_to_stack) == 3'(i)) begin
                ready_row[i] <= second_row;
            end
        end
    end

    // Counts
    assign rows_returned = 2'(row_release) + 2'(stage_p4);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ready_count  <= 3'd0;
            new_row_next <= 11'd0;
            spare_valid  <= 1'b0;
            list_count   <= 11'd0;
            pop_read     <= 1'b0;
            pop_fresh    <= 1'b0;
            free_rows    <= 11'd1024;
        end else begin
            ready_count  <= stack_base + 3'(spare_to_stack) + 3'(second_insert);
            new_row_next <= new_row_next + 11'(counter_insert);
            spare_valid  <= stage_p4 | (spare_valid & ~spare_to_stack & ~push);
            list_count   <= push ? list_count + 11'd1 : list_count - 11'(pop);
            pop_read     <= pop;
            pop_fresh    <= pop_read;
            free_rows    <= free_rows + 11'(rows_returned) - 11'(row_reserve);
        end
    end

    always_ff @(posedge pick_clock) begin
        spare_row <= winner_index;
    end

    always_ff @(posedge clk) begin
        if (pop) begin
            pop_bank <= current_top[1:0];
        end
        list_top <= push ? spare_row : current_top;
    end

    // -----------------------------------------------------------------------
    // Checks
    // -----------------------------------------------------------------------
    no_empty_allocation: assert property (@(posedge clk) disable iff (!rst_n)
        row_request |-> ready_count != 3'd0);

    no_lost_spare: assert property (@(posedge clk) disable iff (!rst_n)
        stage_p4 |-> !spare_valid || spare_to_stack || push);

    commits_apart: assert property (@(posedge clk) disable iff (!rst_n)
        commit_valid |=> !commit_valid);

    refill_raise_rule: assert property (@(posedge clk) disable iff (!rst_n)
        stage_p4 && successor_valid |-> successor_behind == (24'(successor_sum - virtual_time) >= 24'h800000));

endmodule
