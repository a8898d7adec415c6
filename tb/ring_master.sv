// ===========================================================================
// ring_master.sv
// Register ring master and ring output checks
// ===========================================================================
module ring_master (
    input  logic       ring_clk,
    output logic       ring_in_valid,
    output logic [7:0] ring_in_data,
    input  logic       ring_out_valid,
    input  logic [7:0] ring_out_data
);

    timeunit 1ns;
    timeprecision 1ps;

    import bench_pkg::*;

    localparam int SEND_PLAIN    = 0;
    localparam int SEND_PASS     = 1;
    localparam int SEND_REQUEST  = 2;
    localparam int SEND_FOLLOWER = 3;

    // The 12 ring cycles hold at the 100 ns ring clock. At other ring clocks
    // the core's share of an access, taken as 16 core cycles, is added.
    localparam int  RESPONSE_LIMIT     = 12;
    localparam real SPECIFIED_RING_NS  = 100.0;
    localparam int  CORE_ACCESS_CYCLES = 16;

    // A passed frame starts three ring cycles after its last byte is driven.
    // The block sees that byte a cycle later behind its input register, sees
    // the idle cycle that proves the run is seven bytes long one cycle after
    // that, and drives the output from a register.
    localparam int PASS_DELAY = 3;

    // Byte slots to drive, one a ring cycle
    bit          slot_valid [$];
    logic [7:0]  slot_data [$];
    int          slot_action [$];
    logic [55:0] slot_frame [$];

    // Expected output
    logic [55:0] pass_frame [$];
    longint      pass_start [$];
    logic [7:0]  received [$];
    longint      received_start = 0;
    logic [55:0] response_frame [$];
    longint      response_start [$];

    // Access held by the block
    bit     access_open = 0;
    int     access_address = 0;
    longint access_last_byte = -1;
    bit     after_reset = 0;
    int     longest_response = 0;

    // Frame sent behind the next request
    bit          follower_due = 0;
    logic [55:0] follower_frame = '0;
    int          follower_gap = 1;
    longint      follower_last_byte = -1;
    longint      follower_core_cycle = 0;
    longint      response_last_byte = -1;
    bit          follower_discard = 0;

    initial begin
        ring_in_valid = 1'b0;
        ring_in_data = '0;
    end

    function automatic void flush();
        slot_valid.delete();
        slot_data.delete();
        slot_action.delete();
        slot_frame.delete();
        pass_frame.delete();
        pass_start.delete();
        received.delete();
        response_frame.delete();
        response_start.delete();
        access_open = 1'b0;
        access_last_byte = -1;
        follower_due = 1'b0;
        follower_discard = 1'b0;
    endfunction

    function automatic logic [55:0] frame_of(int kind, int field, int address, int data);
        return {2'(kind), 6'(field), 16'(address), 32'(data)};
    endfunction

    // Queue a run of valid bytes, then one idle cycle or more
    function automatic void queue_run(logic [7:0] bytes [$], int action, logic [55:0] expected, int idle);
        foreach (bytes[i]) begin
            slot_valid.push_back(1'b1);
            slot_data.push_back(bytes[i]);
            slot_action.push_back(i == bytes.size() - 1 ? action : SEND_PLAIN);
            slot_frame.push_back(expected);
        end
        for (int i = 0; i < idle; i++) begin
            slot_valid.push_back(1'b0);
            slot_data.push_back(8'($urandom));
            slot_action.push_back(SEND_PLAIN);
            slot_frame.push_back('0);
        end
    endfunction

    function automatic void queue_frame(logic [55:0] value, int action, logic [55:0] expected, int idle);
        logic [7:0] bytes [$];
        for (int i = 0; i < 7; i++) begin
            bytes.push_back(value[55 - 8 * i -: 8]);
        end
        queue_run(bytes, action, expected, idle);
    endfunction

    function automatic int response_limit();
        if (ring_period_ns > 0.99 * SPECIFIED_RING_NS && ring_period_ns < 1.01 * SPECIFIED_RING_NS) begin
            return RESPONSE_LIMIT;
        end
        return RESPONSE_LIMIT + int'($ceil(real'(CORE_ACCESS_CYCLES) * clk_period_ns / ring_period_ns));
    endfunction

    // =======================================================================
    // Output frames
    // =======================================================================
    function automatic void frame_out(logic [55:0] value, longint start);
        while (pass_frame.size() > 0 && pass_start[0] < start) begin
            fail($sformatf("ring frame %014h was not passed on in ring cycle %0d", pass_frame[0], pass_start[0]));
            void'(pass_frame.pop_front());
            void'(pass_start.pop_front());
        end
        if (pass_frame.size() > 0 && pass_start[0] == start) begin
            if (value != pass_frame[0]) begin
                fail($sformatf("ring frame passed on as %014h, expected %014h", value, pass_frame[0]));
            end
            void'(pass_frame.pop_front());
            void'(pass_start.pop_front());
            return;
        end
        if (access_open && value[55:54] == 2'(RING_RESPONSE) && int'(value[47:32]) == access_address) begin
            response_frame.push_back(value);
            response_start.push_back(start);
            return;
        end
        if (follower_discard && value[47:32] == follower_frame[47:32]) begin
            fail($sformatf("frame %014h arriving in ring cycle %0d, before the response ending in %0d, was not discarded and left as %014h in ring cycle %0d",
                           follower_frame, follower_last_byte + 1, response_last_byte, value, start));
            return;
        end
        fail($sformatf("unexpected ring frame %014h in ring cycle %0d", value, start));
    endfunction

    // =======================================================================
    // Cycle tick, called after each falling ring clock edge
    // =======================================================================
    function automatic void tick();
        if (ring_in_reset) begin
            if (ring_out_valid) begin
                fail("ring_out_valid high while ring_rst_n is low");
            end
            received.delete();
        end else if (ring_out_valid) begin
            if (received.size() == 0) begin
                received_start = ring_cycle;
            end
            received.push_back(ring_out_data);
            if (received.size() > 7) begin
                fail("ring output run longer than seven bytes");
                received.delete();
            end
        end else if (received.size() > 0) begin
            if (received.size() != 7) begin
                fail($sformatf("ring output run of %0d bytes", received.size()));
            end else begin
                frame_out({received[0], received[1], received[2], received[3], received[4], received[5],
                           received[6]}, received_start);
            end
            received.delete();
        end
        if (pass_frame.size() > 0 && pass_start[0] < ring_cycle && received.size() == 0) begin
            fail($sformatf("ring frame %014h was not passed on in ring cycle %0d", pass_frame[0], pass_start[0]));
            void'(pass_frame.pop_front());
            void'(pass_start.pop_front());
        end

        // Drive the next slot
        if (slot_valid.size() == 0) begin
            ring_in_valid = 1'b0;
            ring_in_data = 8'($urandom);
            return;
        end
        ring_in_valid = slot_valid[0];
        ring_in_data = slot_data[0];
        if (!ring_in_reset) begin
            case (slot_action[0])
                SEND_PASS: begin
                    pass_frame.push_back(slot_frame[0]);
                    pass_start.push_back(ring_cycle + PASS_DELAY);
                end
                SEND_REQUEST: begin
                    access_last_byte = ring_cycle;
                end
                SEND_FOLLOWER: begin
                    follower_last_byte = ring_cycle;
                    follower_core_cycle = core_cycle;
                end
                default: ;
            endcase
        end
        void'(slot_valid.pop_front());
        void'(slot_data.pop_front());
        void'(slot_action.pop_front());
        void'(slot_frame.pop_front());
    endfunction

    // =======================================================================
    // Transfers
    // =======================================================================
    task automatic wait_sent();
        while (slot_valid.size() > 0) begin
            @(posedge ring_clk);
        end
    endtask

    // Frame that must pass through unchanged, or with the hop count less one
    task automatic pass_through(int kind, int field, int address, int data);
        logic [55:0] value;
        logic [55:0] expected;
        value = frame_of(kind, field, address, data);
        expected = value;
        if ((kind == RING_READ || kind == RING_WRITE) && field != 0) begin
            expected[53:48] = 6'(field - 1);
        end
        queue_frame(value, SEND_PASS, expected, 1);
        wait_sent();
    endtask

    // Raw run of bytes that must have no effect and no output
    task automatic send_ignored(logic [7:0] bytes [$], int idle);
        queue_run(bytes, SEND_PLAIN, '0, idle);
        wait_sent();
    endtask

    // A write that was not done is taken back from the register model. One
    // cut by a ring reset may have taken effect, and the test that cuts it
    // reads the register back.
    function automatic void settle_write(int kind, int address, int data, int previous, int status, int epoch);
        if (kind != RING_WRITE || epoch != core_epoch) begin
            return;
        end
        if (status == STATUS_DONE) begin
            register_settled(address, core_cycle + 2);
        end else begin
            register_written(address, previous, core_cycle, core_cycle + 2);
        end
    endfunction

    // With sent set the request is the frame that went behind the last
    // request, and the block took it.
    task automatic serve(input int kind, input int address, input int data, output int status,
                          output int value, output bit answered, input int limit = 0, input bit sent = 0);
        longint deadline;
        logic [55:0] response;
        longint start;
        longint first_cycle;
        int epoch;
        int previous;
        if (limit == 0) begin
            limit = after_reset ? 2 * response_limit() : response_limit();
        end
        wait_sent();
        first_cycle = sent ? follower_core_cycle : core_cycle;
        epoch = core_epoch;

        // The write can take effect before its response, so the register
        // model changes now and counts as changing until the response.
        previous = register_value(address);
        if (kind == RING_WRITE) begin
            register_written(address, data, first_cycle, FAR_CYCLE);
        end
        access_open = 1'b1;
        access_address = address & 'hFFFF;
        access_last_byte = -1;
        response_last_byte = -1;
        response_frame.delete();
        if (sent) begin
            access_last_byte = follower_last_byte;
        end else if (follower_due) begin
            follower_last_byte = -1;
            queue_frame(frame_of(kind, 0, address, data), SEND_REQUEST, '0, follower_gap);
            queue_frame(follower_frame, SEND_FOLLOWER, '0, 1);
            follower_due = 1'b0;
        end else begin
            queue_frame(frame_of(kind, 0, address, data), SEND_REQUEST, '0, 1);
        end
        while (access_last_byte < 0) begin
            @(posedge ring_clk);
            if (ring_in_reset) begin
                break;
            end
        end
        deadline = access_last_byte + limit + 8;
        answered = 1'b0;
        status = -1;
        value = 0;
        while (ring_cycle <= deadline + 2 && response_frame.size() == 0 && !ring_in_reset) begin
            @(posedge ring_clk);
        end
        access_open = 1'b0;
        after_reset = 1'b0;
        if (response_frame.size() == 0) begin
            settle_write(kind, address, data, previous, STATUS_DONE, epoch);
            return;
        end
        answered = 1'b1;
        response = response_frame.pop_front();
        start = response_start.pop_front();
        response_last_byte = start + 6;
        status = int'(response[53:48]);
        value = int'(response[31:0]);
        if (start - access_last_byte > longest_response) begin
            longest_response = int'(start - access_last_byte);
        end
        if (start > access_last_byte + limit) begin
            fail($sformatf("response to %s %04h started %0d ring cycles after the request, limit %0d",
                           kind == RING_READ ? "read" : "write", address, start - access_last_byte, limit));
        end
        if (status != STATUS_DONE && value != 0) begin
            fail($sformatf("response with status %0d to %04h carries data %08h", status, address, value));
        end
        settle_write(kind, address, data, previous, status, epoch);
        if (trace && kind == RING_WRITE) begin
            $display("TRACE write %0d %0d %0d %0d", first_cycle, core_cycle, address, data);
        end
    endtask

    // Requests are served one at a time by a single process, which keeps
    // the code of the transfer in one place.
    int          request_kind [$];
    int          request_address [$];
    int          request_data [$];
    int          request_limit [$];
    bit          request_sent [$];
    int          request_id [$];
    int          next_request = 0;
    int          result_status [int];
    int          result_value [int];
    bit          result_answered [int];

    initial begin
        forever begin
            int id;
            int status;
            int value;
            bit answered;
            while (request_id.size() == 0) begin
                @(posedge ring_clk);
            end
            id = request_id[0];
            serve(request_kind[0], request_address[0], request_data[0], status, value, answered,
                  request_limit[0], request_sent[0]);
            void'(request_kind.pop_front());
            void'(request_address.pop_front());
            void'(request_data.pop_front());
            void'(request_limit.pop_front());
            void'(request_sent.pop_front());
            void'(request_id.pop_front());
            result_status[id] = status;
            result_value[id] = value;
            result_answered[id] = answered;
        end
    end

    // Request to this block. With answered low no response came.
    task automatic access(input int kind, input int address, input int data, output int status,
                          output int value, output bit answered, input int limit = 0, input bit sent = 0);
        int id;
        id = next_request++;
        request_kind.push_back(kind);
        request_address.push_back(address);
        request_data.push_back(data);
        request_limit.push_back(limit);
        request_sent.push_back(sent);
        request_id.push_back(id);
        while (!result_answered.exists(id)) begin
            @(posedge ring_clk);
        end
        status = result_status[id];
        value = result_value[id];
        answered = result_answered[id];
        result_status.delete(id);
        result_value.delete(id);
        result_answered.delete(id);
    endtask

    // Request with a whole frame some idle cycles behind it. Returns once
    // the frame is sent, with the ring cycles of its last byte and of the
    // response's last byte, and the caller then expects the frame discarded,
    // passed on or taken.
    task automatic access_with_follower(input int kind, input int address, input int data,
                                        input logic [55:0] follower, input int gap, output int status,
                                        output int value, output bit answered, output longint follower_end,
                                        output longint response_end);
        follower_frame = follower;
        follower_gap = gap;
        follower_due = 1'b1;
        access(kind, address, data, status, value, answered);
        wait_sent();
        follower_end = follower_last_byte;
        response_end = response_last_byte;
    endtask

    // Frame behind the last request, passed on with the usual delay
    function automatic void expect_follower_passed(logic [55:0] expected);
        pass_frame.push_back(expected);
        pass_start.push_back(follower_last_byte + PASS_DELAY);
    endfunction

    // Frame behind the last request, discarded by the block. Output from it
    // can take a response time and a frame to appear.
    task automatic follower_discarded();
        follower_discard = 1'b1;
        repeat (response_limit() + 8) @(posedge ring_clk);
        follower_discard = 1'b0;
    endtask

    // Request behind the last request, taken by the block and answered
    task automatic follower_taken(input int kind, input int address, input int data, output int status,
                                  output int value, output bit answered);
        access(kind, address, data, status, value, answered, 0, 1'b1);
    endtask

    // Access with the response that the register map gives
    task automatic expect_access(int kind, int address, int data, int expected_status, int expected_data);
        int status;
        int value;
        bit answered;
        access(kind, address, data, status, value, answered);
        if (!answered) begin
            fail($sformatf("no response to %s %04h", kind == RING_READ ? "read" : "write", address));
        end else if (status != expected_status || value != expected_data) begin
            fail($sformatf("%s %04h answered status %0d data %08h, expected status %0d data %08h",
                           kind == RING_READ ? "read" : "write", address, status, value,
                           expected_status, expected_data));
        end
    endtask

    task automatic write(int address, int data);
        int status;
        int value;
        bit answered;
        access(RING_WRITE, address, data, status, value, answered);
        if (!answered) begin
            fail($sformatf("no response to write %04h", address));
        end else if (status != STATUS_DONE || value != data) begin
            fail($sformatf("write %04h data %08h answered status %0d data %08h", address, data, status, value));
        end
    endtask

    task automatic read(input int address, output int value);
        int status;
        bit answered;
        access(RING_READ, address, 0, status, value, answered);
        if (!answered) begin
            fail($sformatf("no response to read %04h", address));
        end else if (status != STATUS_DONE) begin
            fail($sformatf("read %04h answered status %0d", address, status));
        end
    endtask

endmodule
