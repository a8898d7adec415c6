// ===========================================================================
// tm_driver.sv
// Traffic manager descriptor driver and port checks
// ===========================================================================
module tm_driver (
    output logic        tm_valid,
    output logic [63:0] tm_desc,
    input  logic        tm_ready
);

    timeunit 1ns;
    timeprecision 1ps;

    import bench_pkg::*;
    import scoreboard_pkg::*;

    logic [63:0] pending_word [$];
    longint      pending_time [$];

    // Checks and options
    bit     decoys = 1'b1;
    bit     check_rate = 1'b1;
    longint accepted_count = 0;
    longint last_accept = -1000;
    longint first_ready = -1;
    bit     ready_before = 0;
    longint drop_times [$];
    int     longest_low = 0;
    int     low_run = 0;

    initial begin
        tm_valid = 1'b0;
        tm_desc = '0;
    end

    function automatic void flush();
        pending_word.delete();
        pending_time.delete();
        drop_times.delete();
        last_accept = -1000;
        first_ready = -1;
        ready_before = 1'b0;
        low_run = 0;
    endfunction

    function automatic logic [63:0] word_of(int handle, int length, int terminal);
        logic [63:0] word;
        word = {$urandom, $urandom};
        word[15:0] = 16'(handle);
        word[31:16] = 16'(length);
        word[41:32] = 10'(terminal);
        return word;
    endfunction

    // Queue a descriptor and return its handle
    function automatic int send(int length, int terminal, longint not_before = 0);
        int handle;
        handle = new_handle();
        pending_word.push_back(word_of(handle, length, terminal));
        pending_time.push_back(not_before);
        return handle;
    endfunction

    function automatic int backlog();
        return pending_word.size();
    endfunction

    // Most rows that can be in use, counting packets not yet seen at the
    // framer and drops whose row may not be back yet
    function automatic int rows_in_use_high();
        while (drop_times.size() > 0 && drop_times[0] < core_cycle - 8) begin
            void'(drop_times.pop_front());
        end
        return pending_count + drop_times.size();
    endfunction

    // =======================================================================
    // Cycle tick, called after each falling clock edge
    // =======================================================================
    function automatic void tick();
        bit presenting;

        if (core_in_reset || core_cycle < FIRST_ACCEPT) begin
            if (tm_ready) begin
                fail($sformatf("tm_ready high %s", core_in_reset ? "while rst_n is low"
                                                                 : "while the terminal map is cleared"));
            end
            tm_valid = decoys ? 1'($urandom) : 1'b0;
            tm_desc = {$urandom, $urandom};
            ready_before = 1'b0;
            return;
        end

        // Ready rules
        if (core_cycle == FIRST_ACCEPT && !tm_ready) begin
            fail("tm_ready not high in the cycle with cycle count 1025");
        end
        if (first_ready < 0 && tm_ready) begin
            first_ready = core_cycle;
        end
        if (last_accept == core_cycle - 1 && tm_ready) begin
            fail("tm_ready high in the cycle after an acceptance");
        end
        if (!tm_ready) begin
            low_run++;
            if (low_run > longest_low) begin
                longest_low = low_run;
            end
        end else begin
            low_run = 0;
        end
        if (check_rate && core_cycle > FIRST_ACCEPT && !tm_ready && !ready_before
            && rows_in_use_high() <= ROWS - 8) begin
            fail($sformatf("tm_ready low two cycles running with at most %0d rows in use",
                           rows_in_use_high()));
        end
        ready_before = tm_ready;

        // Drive
        presenting = pending_word.size() > 0 && pending_time[0] <= core_cycle;
        if (presenting && (tm_ready || !decoys || $urandom_range(1, 0))) begin
            tm_valid = 1'b1;
            tm_desc = pending_word[0];
        end else if (decoys && !tm_ready) begin
            tm_valid = 1'($urandom);
            tm_desc = {$urandom, $urandom};
        end else begin
            tm_valid = 1'b0;
            tm_desc = {$urandom, $urandom};
        end

        // Acceptance at the next rising edge
        if (tm_valid && tm_ready) begin
            packet item;
            if (!presenting || tm_desc != pending_word[0]) begin
                fail("bench fault: decoy presented while ready");
            end
            item = accept(tm_desc, core_cycle);
            if (trace) begin
                $display("TRACE accept %0d %0d %0d %0d %0d", core_cycle, tm_desc[15:0], tm_desc[31:16], tm_desc[41:32],
                         item.id);
            end
            accepted_count++;
            last_accept = core_cycle;
            if (item.state == DROPPED) begin
                drop_times.push_back(core_cycle);
            end
            void'(pending_word.pop_front());
            void'(pending_time.pop_front());
        end
    endfunction

endmodule
