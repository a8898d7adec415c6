// ===========================================================================
// frame_out.sv
// Header and handle beats to the framer
// ===========================================================================
module frame_out (
    input  logic         clk,
    input  logic         scan_en,
    // rst_n also disables the assertion
    /* verilator lint_off SYNCASYNCNET */
    input  logic         rst_n,
    /* verilator lint_on SYNCASYNCNET */

    input  logic         closed_valid,
    input  logic [3:0]   closed_modcod,
    input  logic [1:0]   closed_reason,
    input  logic [9:0]   closed_count,
    input  logic [10:0]  closed_length,
    input  logic [15:0]  closed_time,
    input  logic [5:0]   closed_head,
    output logic         closed_take,

    output logic         stream_busy,
    output logic [5:0]   stream_block,
    input  logic [5:0]   stream_next_block,
    output logic         block_free_valid,
    output logic [5:0]   block_free_index,

    output logic         list_read_enable,
    output logic [7:0]   list_read_address,
    input  logic [31:0]  list_read_data,

    output logic         fr_valid,
    output logic [47:0]  fr_data,
    input  logic         fr_ready
);

    // =======================================================================
    // Declarations
    // =======================================================================
    localparam int SKID_DEPTH = 5;

    // frame walk
    logic         walking;
    logic [5:0]   walk_block;
    logic [1:0]   walk_word;
    logic [8:0]   words_left;
    logic         frame_odd;
    logic [42:0]  frame_header;
    logic         header_load;
    logic         beat_allowed;
    logic         last_word;

    // request, memory and catch stages
    logic         request_valid;
    logic         request_header;
    logic         request_second_absent;
    logic         request_block_done;
    logic [7:0]   request_address;
    logic [42:0]  header_hold;
    logic         memory_valid;
    logic         memory_header;
    logic         memory_second_absent;
    logic         catch_valid;
    logic         catch_header;
    logic         catch_second_absent;
    logic [31:0]  catch_data;
    logic [47:0]  beat;

    // skid
    logic [47:0]  skid_entry [SKID_DEPTH];
    logic [4:0]   skid_write_select;
    logic [4:0]   skid_read_select;
    logic [2:0]   skid_count;
    logic         skid_pop;
    logic [47:0]  skid_head;
    logic [3:0]   beats_ahead;

    // gated clocks
    logic         header_clock;
    logic         hold_clock;

    // =======================================================================
    // Frame walk
    // =======================================================================
    // A beat is requested only when the skid has room for it and for every
    // beat already in the request, memory and catch stages.
    assign beats_ahead  = 4'(skid_count) + 4'(request_valid) + 4'(memory_valid) + 4'(catch_valid);
    assign beat_allowed = beats_ahead < 4'(SKID_DEPTH);
    assign closed_take  = beat_allowed && !walking && closed_valid;
    assign last_word    = words_left == 9'd1;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            walking <= 1'b0;
        end else if (closed_take) begin
            walking <= 1'b1;
        end else if (beat_allowed && walking && last_word) begin
            walking <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (closed_take) begin
            walk_block <= closed_head;
            walk_word  <= 2'd0;
            words_left <= 9'(closed_count[9:1]) + 9'(closed_count[0]);
            frame_odd  <= closed_count[0];
        end else if (beat_allowed && walking) begin
            walk_word  <= walk_word + 2'd1;
            words_left <= words_left - 9'd1;
            if (walk_word == 2'd3) begin
                walk_block <= stream_next_block;
            end
        end
    end

    assign stream_busy  = walking;
    assign stream_block = walk_block;

    clock_gate u_header_gate (
        .clk         (clk),
        .enable      (closed_take),
        .test_enable (scan_en),
        .gated_clk   (header_clock)
    );

    always_ff @(posedge header_clock) begin
        frame_header <= {closed_reason, closed_modcod, closed_count, closed_length, closed_time};
    end

    // =======================================================================
    // Request stage
    // =======================================================================
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            request_valid      <= 1'b0;
            request_block_done <= 1'b0;
        end else begin
            request_valid      <= closed_take || (beat_allowed && walking);
            request_block_done <= beat_allowed && walking && (last_word || walk_word == 2'd3);
        end
    end

    always_ff @(posedge clk) begin
        request_header        <= closed_take;
        request_second_absent <= last_word && frame_odd;
        request_address       <= {walk_block, walk_word};
    end

    assign list_read_enable  = request_valid && !request_header;
    assign list_read_address = request_address;

    // A block is returned in the cycle its last read is sampled, so a new
    // handle written to it lands at a later edge.
    assign block_free_valid = request_block_done;
    assign block_free_index = request_address[7:2];

    // The next frame's take can replace frame_header while this header is
    // still in the pipeline, so the header is held separately.
    assign header_load = request_valid && request_header;

    clock_gate u_hold_gate (
        .clk         (clk),
        .enable      (header_load),
        .test_enable (scan_en),
        .gated_clk   (hold_clock)
    );

    always_ff @(posedge hold_clock) begin
        header_hold <= frame_header;
    end

    // =======================================================================
    // Memory and catch stages
    // =======================================================================
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            memory_valid <= 1'b0;
            catch_valid  <= 1'b0;
        end else begin
            memory_valid <= request_valid;
            catch_valid  <= memory_valid;
        end
    end

    always_ff @(posedge clk) begin
        memory_header        <= request_header;
        memory_second_absent <= request_second_absent;
        catch_header         <= memory_header;
        catch_second_absent  <= memory_second_absent;
    end

    // Catching register for the frame list read data
    always_ff @(posedge clk) begin
        catch_data <= list_read_data;
    end

    always_comb begin
        if (catch_header) begin
            beat = {1'b1, header_hold[42:16], 4'd0, header_hold[15:0]};
        end else begin
            beat = {16'd0, catch_second_absent ? 16'd0 : catch_data[31:16], catch_data[15:0]};
        end
    end

    // =======================================================================
    // Skid at the east edge
    // =======================================================================
    // fr_ready arrives late in the cycle, so it reaches only the output
    // register and the skid read side. The skid pointers are one-hot.
    for (genvar k = 0; k < SKID_DEPTH; k++) begin : g_skid
        logic        entry_clock;
        logic [47:0] entry;

        clock_gate u_entry_gate (
            .clk         (clk),
            .enable      (catch_valid && skid_write_select[k]),
            .test_enable (scan_en),
            .gated_clk   (entry_clock)
        );

        always_ff @(posedge entry_clock) begin
            entry <= beat;
        end

        assign skid_entry[k] = entry;
    end

    always_comb begin
        skid_head = 48'd0;
        for (int k = 0; k < SKID_DEPTH; k++) begin
            skid_head |= skid_entry[k] & {48{skid_read_select[k]}};
        end
    end

    assign skid_pop = skid_count != 3'd0 && (!fr_valid || fr_ready);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            skid_write_select <= 5'd1;
            skid_read_select  <= 5'd1;
            skid_count        <= 3'd0;
            fr_valid          <= 1'b0;
        end else begin
            if (catch_valid) begin
                skid_write_select <= {skid_write_select[3:0], skid_write_select[4]};
            end
            if (skid_pop) begin
                skid_read_select <= {skid_read_select[3:0], skid_read_select[4]};
            end
            skid_count <= skid_count + 3'(catch_valid) - 3'(skid_pop);
            if (skid_pop) begin
                fr_valid <= 1'b1;
            end else if (fr_ready) begin
                fr_valid <= 1'b0;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (skid_pop) begin
            fr_data <= skid_head;
        end
    end

    // =======================================================================
    // Checks
    // =======================================================================
    skid_room: assert property (@(posedge clk) disable iff (!rst_n)
        catch_valid && !skid_pop |-> skid_count != 3'(SKID_DEPTH));

endmodule
