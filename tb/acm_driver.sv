// ===========================================================================
// acm_driver.sv
// ACM update driver with the update buffer model
// ===========================================================================
module acm_driver (
    output logic        acm_valid,
    output logic [15:0] acm_update
);

    timeunit 1ns;
    timeprecision 1ps;

    import bench_pkg::*;
    import scoreboard_pkg::*;

    logic [15:0] pending_word [$];
    longint      pending_time [$];

    // Update buffer with four entries. A read-modify-write starts every
    // three cycles and writes two cycles after its read.
    longint      buffer_taken [$];
    logic [15:0] buffer_word [$];
    longint      last_start = -1000;
    longint      overflow_count = 0;
    bit          ring_contention = 0;

    initial begin
        acm_valid = 1'b0;
        acm_update = '0;
    end

    function automatic void flush();
        pending_word.delete();
        pending_time.delete();
        buffer_taken.delete();
        buffer_word.delete();
        last_start = -1000;
    endfunction

    function automatic void send(int terminal, int modcod, longint not_before = 0);
        logic [15:0] word;
        word = 16'($urandom);
        word[9:0] = 10'(terminal);
        word[13:10] = 4'(modcod);
        pending_word.push_back(word);
        pending_time.push_back(not_before);
    endfunction

    function automatic int backlog();
        return pending_word.size() + buffer_word.size();
    endfunction

    // Entry after an update, applied on top of every earlier change
    function automatic void applied(logic [15:0] word, longint taken, longint written);
        int terminal;
        logic [7:0] entry;
        terminal = int'(word[9:0]);
        entry = term_entry[terminal];
        entry[3:0] = word[13:10];
        terminal_changing(terminal, entry, taken, written + 2);
    endfunction

    function automatic void tick();
        bit drive;

        if (core_in_reset) begin
            acm_valid = 1'($urandom);
            acm_update = 16'($urandom);
            return;
        end

        // Start of the next read-modify-write
        if (buffer_word.size() > 0 && core_cycle >= buffer_taken[0] + 1 && core_cycle >= last_start + 3) begin
            last_start = core_cycle;
            applied(buffer_word[0], buffer_taken[0], core_cycle + 2 + (ring_contention ? 12 : 0));
            void'(buffer_word.pop_front());
            void'(buffer_taken.pop_front());
        end

        // Updates before cycle count 1024 must be ignored, so random ones
        // are offered while the terminal map is cleared.
        drive = pending_word.size() > 0 && pending_time[0] <= core_cycle;
        acm_valid = drive;
        acm_update = drive ? pending_word[0] : 16'($urandom);
        if (!drive && core_cycle < FIRST_ACM) begin
            acm_valid = 1'($urandom);
        end
        if (!drive) begin
            return;
        end

        // Taken at the next edge, from cycle count 1024 on
        if (core_cycle >= FIRST_ACM) begin
            if (buffer_word.size() < 4) begin
                buffer_word.push_back(pending_word[0]);
                buffer_taken.push_back(core_cycle);
            end else begin
                overflow_count++;
                count_status(ST_ACM_OVERFLOW, ring_contention ? 0 : 1, 1);
            end
        end
        void'(pending_word.pop_front());
        void'(pending_time.pop_front());
    endfunction

endmodule
