// ===========================================================================
// framer_model.sv
// Framer ready pattern, beat checks and frame assembly
// ===========================================================================
module framer_model (
    input  logic        fr_valid,
    input  logic [47:0] fr_data,
    output logic        fr_ready
);

    timeunit 1ns;
    timeprecision 1ps;

    import bench_pkg::*;
    import scoreboard_pkg::*;

    localparam int READY_HIGH   = 0;
    localparam int READY_LOW    = 1;
    localparam int READY_RANDOM = 2;
    localparam int READY_BURSTS = 3;

    int     ready_mode = READY_HIGH;
    int     ready_percent = 60;

    // Bursts: fr_ready low for 1 to BURST_CYCLES cycles, then high for 1 to
    // twice BURST_CYCLES cycles, and so on
    localparam int BURST_CYCLES = 40;
    int     burst_left = 0;
    bit     burst_low = 0;

    // Beat state
    bit          waiting = 0;
    logic [47:0] waiting_data = 0;
    longint      beat_first_cycle = 0;
    longint      last_valid_cycle = -1000000;
    longint      idle_since = 0;

    // Frame in progress
    frame   current;
    int     handles_due = 0;
    bit     reset_since_header = 0;
    bit     header_expected = 0;
    int     frames_cut = 0;
    longint stall_run = 0;
    longint longest_stall = 0;

    initial begin
        fr_ready = 1'b0;
    end

    function automatic void core_reset();
        waiting = 1'b0;
        reset_since_header = 1'b1;
        header_expected = 1'b1;
    endfunction

    function automatic void beat(logic [47:0] data, longint first_cycle);
        longint index;
        index = order_pkg::enabled ? order_pkg::beat_transferred(core_cycle) : -1;
        if (data[47]) begin
            if (current != null) begin
                if (reset_since_header) begin
                    frames_cut++;
                    info($sformatf("case 6: unfinished MODCOD %0d frame discarded at the header after the core reset",
                                   current.modcod));
                end else begin
                    fail($sformatf("header beat after %0d of %0d handles of a MODCOD %0d frame",
                                   current.handles.size(), current.count, current.modcod));
                end
            end
            header_expected = 1'b0;
            reset_since_header = 1'b0;
            current = new();
            current.reason = int'(data[46:45]);
            current.modcod = int'(data[44:41]);
            current.count = int'(data[40:31]);
            current.length = int'(data[30:20]);
            current.pick = int'(data[15:0]);
            current.header_cycle = first_cycle;
            current.header_xfer = core_cycle;
            current.header_index = index;
            current.last_xfer = core_cycle;
            current.idle_since = idle_since;
            if (data[19:16] != 0) begin
                fail($sformatf("header bits [19:16] are %0h", data[19:16]));
            end
            handles_due = current.count;
            if (handles_due == 0) begin
                frame_received(current);
                current = null;
            end
            return;
        end

        if (header_expected) begin
            fail("case 6: beat after the core reset is not a header");
            return;
        end
        if (current == null) begin
            fail($sformatf("handle beat %0h outside a frame", data));
            return;
        end
        if (data[47:32] != 0) begin
            fail($sformatf("handle beat bits [47:32] are %0h", data[47:32]));
        end
        current.last_xfer = core_cycle;
        current.handles.push_back(int'(data[15:0]));
        handles_due--;
        if (handles_due > 0) begin
            current.handles.push_back(int'(data[31:16]));
            handles_due--;
        end else if (data[31:16] != 0) begin
            fail($sformatf("absent second handle reads %0h, expected 0", data[31:16]));
        end
        if (handles_due == 0) begin
            frame_received(current);
            current = null;
        end
    endfunction

    // =======================================================================
    // Cycle tick, called after each falling clock edge
    // =======================================================================
    function automatic void tick();
        if (core_in_reset || core_cycle < FIRST_ACCEPT) begin
            if (fr_valid) begin
                fail($sformatf("fr_valid high %s", core_in_reset ? "while rst_n is low"
                                                                 : "while the terminal map is cleared"));
            end
            waiting = 1'b0;
            fr_ready = 1'($urandom);
            return;
        end

        // A beat offered stays, unchanged, until it transfers
        if (waiting) begin
            if (!fr_valid) begin
                fail("fr_valid fell before its beat transferred");
            end else if (fr_data != waiting_data) begin
                fail($sformatf("fr_data changed from %012h to %012h while fr_ready was low",
                               waiting_data, fr_data));
            end
        end
        if (fr_valid && !waiting) begin
            beat_first_cycle = core_cycle;
            if (fr_data[47]) begin
                idle_since = last_valid_cycle + 1;
            end
        end

        case (ready_mode)
            READY_HIGH: fr_ready = 1'b1;
            READY_LOW:  fr_ready = 1'b0;
            READY_BURSTS: begin
                if (burst_left == 0) begin
                    burst_low = !burst_low;
                    burst_left = random_range(1, burst_low ? BURST_CYCLES : 2 * BURST_CYCLES);
                end
                burst_left--;
                fr_ready = !burst_low;
            end
            default:    fr_ready = chance(ready_percent);
        endcase

        if (fr_valid && !fr_ready) begin
            stall_run++;
            if (stall_run > longest_stall) begin
                longest_stall = stall_run;
            end
        end else begin
            stall_run = 0;
        end

        if (fr_valid && fr_ready) begin
            beat(fr_data, beat_first_cycle);
        end
        waiting = fr_valid && !fr_ready;
        waiting_data = fr_data;
        if (fr_valid) begin
            last_valid_cycle = core_cycle;
        end
    endfunction

endmodule
