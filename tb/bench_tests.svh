// ===========================================================================
// bench_tests.svh
// Test sequences of the top-level testbench
// ===========================================================================

    // =======================================================================
    // Common steps
    // =======================================================================
    bit access_done = 0;

    // A frame that closes full on its own pick takes the output stage, so
    // that later frames wait in their MODCOD's closed-frame entries.
    task automatic occupy_output(int modcod);
        void'(u_tm.send(payload[modcod], terminal_of(modcod, 0, 0)));
        wait_accepted();
        cycles(30);
    endtask

    // Open frames close at the next check once BOUND is zero
    task automatic flush_open_frames(int first_modcod, int last_modcod);
        set_bounds(first_modcod, last_modcod, 0);
        cycles(40);
        set_bounds(first_modcod, last_modcod, DEFAULT_BOUND);
    endtask

    // =======================================================================
    // Sustained workload
    // =======================================================================
    // Queues are loaded in turn so that no tail tag runs more than 2^20
    // ahead of V. The sentinel then has the largest tag of the phase and is
    // picked last, and its header gives the time of the last pick.
    task automatic workload_phase(input int phase, input int first_modcod, input int last_modcod,
                                  input int count, input int low_bytes, input int high_bytes,
                                  input int sentinel_modcod, output real mpps, output int interval);
        int next;
        int handle;
        longint span;
        step_name = $sformatf("phase %0d", phase);
        phase_id = phase;
        phase_start = core_cycle;
        phase_handles = 0;
        phase_first_pick = -1;
        sentinel_pick = -1;
        sentinel_id = -1;
        next = 0;
        for (int i = 0; i < count; i++) begin
            int m;
            int c;
            do begin
                m = first_modcod + next % (last_modcod - first_modcod + 1);
                c = (next / (last_modcod - first_modcod + 1)) % classes;
                next++;
            end while (m == sentinel_modcod && c == classes - 1);
            void'(u_tm.send(random_length(m, low_bytes, high_bytes), terminal_of(m, c, 0)));
        end
        wait_accepted(4 * count);
        handle = u_tm.send(payload[sentinel_modcod], terminal_of(sentinel_modcod, classes - 1, 0));
        wait_accepted();
        if (packet_of(handle) != null) begin
            sentinel_id = packet_of(handle).id;
        end
        drain(3 * DEFAULT_BOUND);

        mpps = 0.0;
        interval = 0;
        if (sentinel_pick < 0 || phase_first_pick < 0) begin
            fail("sentinel pick not seen, no throughput measured");
        end else begin
            span = sentinel_pick - phase_first_pick;
            mpps = real'(count) / (real'(span) * clk_period_ns) * 1000.0;
            interval = int'((span + count - 1) / count);
            info($sformatf("%0d picks from %0d to %0d: %0.3f Mpackets/s, mean interval %0.3f cycles",
                           count + 1, phase_first_pick, sentinel_pick, mpps, real'(span) / real'(count)));
            if (phase_handles != count + 1) begin
                fail($sformatf("%0d handles of the phase at the framer, expected %0d", phase_handles, count + 1));
            end
        end
        phase_id = 0;
    endtask

    localparam int WORKLOAD_CLASS_PICKS = 100;

    // Intervals under backlog that a step with framer stalls must show
    localparam int STALLED_BACKLOG = 250;

    task automatic run_workload();
        real mpps [3];
        int interval [3];
        int max_pick;
        int max_enqueue;
        int isolated_sent;

        // The figures are printed even when checks fail on the way
        run_to_end = 1'b1;
        setup_queues(0, MODCODS - 1);
        reg_write(ADDR_WEIGHT + classes - 1, 255);
        reg_write(ADDR_WEIGHT + 8 * (MODCODS - 1) + classes - 1, 255);
        clear_status();

        // Phase 1, backlog over every MODCOD
        workload_phase(1, 0, MODCODS - 1, 1200, 40, 124, 0, mpps[0], interval[0]);

        // Phase 2, backlog on one MODCOD
        workload_phase(2, MODCODS - 1, MODCODS - 1, 1200, 40, 120, MODCODS - 1, mpps[1], interval[1]);

        // Phase 3, every latency bound at zero
        step_name = "phase 3";
        set_bounds(0, MODCODS - 1, 0);
        cycles(20);
        order_pkg::start();
        isolated_sent = 0;
        for (int i = 0; i < 32; i++) begin
            void'(send_random(0, MODCODS - 1, 1, 300, core_cycle + 2));
            wait_accepted();
            isolated_sent++;
            cycles(24);
        end
        drain();
        workload_phase(3, 0, MODCODS - 1, 800, 40, 120, 0, mpps[2], interval[2]);
        order_pkg::stop();
        interval[2] = order_pkg::max_interval;
        step_name = "figures";
        if (order_pkg::isolated < isolated_sent) begin
            fail($sformatf("only %0d of %0d isolated descriptors were seen alone", order_pkg::isolated,
                           isolated_sent));
        end
        if (order_pkg::backlog_intervals < 700) begin
            fail($sformatf("only %0d pick intervals under backlog in the zero-bound phase",
                           order_pkg::backlog_intervals));
        end

        // Every class must carry enough picks for its WEIGHT to be checked
        // by the tag order
        for (int c = 0; c < classes; c++) begin
            info($sformatf("class %0d: %0d picks checked against the tag order", c, order_pkg::class_picks[c]));
            if (order_pkg::class_picks[c] < WORKLOAD_CLASS_PICKS) begin
                fail($sformatf("only %0d picks of class %0d in the zero-bound phase, expected at least %0d",
                               order_pkg::class_picks[c], c, WORKLOAD_CLASS_PICKS));
            end
        end

        // Status registers measure the two latencies in hardware
        reg_read(ADDR_STATUS + ST_MAX_PICK, max_pick);
        reg_read(ADDR_STATUS + ST_MAX_ENQUEUE, max_enqueue);
        if (max_pick < order_pkg::max_interval || max_pick > order_pkg::max_interval_high) begin
            fail($sformatf("MAX_PICK reads %0d, the framer port shows %0d to %0d", max_pick, order_pkg::max_interval,
                           order_pkg::max_interval_high));
        end
        if (max_enqueue != order_pkg::worst_enqueue) begin
            fail($sformatf("MAX_ENQUEUE reads %0d, isolated descriptors show %0d", max_enqueue,
                           order_pkg::worst_enqueue));
        end
        check_status();

        throughput_mpps = mpps[0];
        pick_interval_cycles = max_pick;
        for (int i = 0; i < 3; i++) begin
            if (mpps[i] < throughput_mpps) begin
                throughput_mpps = mpps[i];
            end
            if (interval[i] > pick_interval_cycles) begin
                pick_interval_cycles = interval[i];
            end
        end
        enqueue_latency_cycles = order_pkg::worst_enqueue > max_enqueue ? order_pkg::worst_enqueue : max_enqueue;
        figures_valid = 1'b1;
        if (throughput_mpps < 15.6) begin
            fail($sformatf("throughput %0.3f Mpackets/s misses the goal of 15.6", throughput_mpps));
        end
        if (pick_interval_cycles > 5) begin
            fail($sformatf("pick interval %0d cycles misses the goal of 5", pick_interval_cycles));
        end
        if (enqueue_latency_cycles > 9) begin
            fail($sformatf("enqueue latency %0d cycles misses the goal of 9", enqueue_latency_cycles));
        end

        // Phase 4, every bound at zero behind a framer that stalls in bursts.
        // The figures come from the phases above, with the framer ready, and
        // this phase checks the tag order, the pick interval and MAX_PICK.
        step_name = "phase 4, framer stalls";
        clear_status();
        order_pkg::start();
        u_framer.ready_mode = u_framer.READY_BURSTS;
        for (int i = 0; i < 600; i++) begin
            void'(send_random(0, MODCODS - 1, 1, 300));
        end
        drain();
        order_pkg::stop();
        u_framer.ready_mode = u_framer.READY_HIGH;
        if (order_pkg::backlog_intervals < STALLED_BACKLOG) begin
            fail($sformatf("only %0d pick intervals under backlog in the zero-bound phase with stalls",
                           order_pkg::backlog_intervals));
        end
        reg_read(ADDR_STATUS + ST_MAX_PICK, max_pick);
        if (max_pick < order_pkg::max_interval || max_pick > order_pkg::max_interval_high) begin
            fail($sformatf("MAX_PICK reads %0d under stalls, the framer port shows %0d to %0d", max_pick,
                           order_pkg::max_interval, order_pkg::max_interval_high));
        end
        check_status();
    endtask

    // =======================================================================
    // Core reset alone
    // =======================================================================
    // A frame at the framer port that has arrived since the last core reset,
    // of count packets (any count when 0), with at least received handles in
    // and due still to come. The frame that a reset cut stays in the framer
    // model until the next header, and must not be taken for one in progress.
    function automatic bit frame_in_progress(int count, int received, int due);
        if (u_framer.current == null || u_framer.reset_since_header) begin
            return 1'b0;
        end
        return (count == 0 || u_framer.current.count == count) && u_framer.current.handles.size() >= received
               && u_framer.handles_due >= due;
    endfunction

    // Reset with frames part sent, the ring running and an access in flight
    task automatic core_reset_in_traffic(bit with_access);
        int status;
        int value;
        bit answered;
        int waited;
        setup_queues(0, 7);
        u_framer.ready_mode = u_framer.READY_RANDOM;
        for (int i = 0; i < 300; i++) begin
            void'(send_random(0, 7, 40, 300));
        end
        for (int i = 0; i < 12; i++) begin
            u_acm.send(terminal_of(i % 8, 0, 5), i % 16, core_cycle + 20 + 9 * i);
        end
        cycles(200);
        access_done = 1'b0;
        u_ring.access_last_byte = -1;
        if (with_access) begin
            fork
                begin
                    u_ring.access(RING_WRITE, ADDR_BOUND + 4, 1234, status, value, answered);
                    access_done = 1'b1;
                end
            join_none
            while (u_ring.access_last_byte < 0) begin
                @(posedge clk);
            end
        end

        // Reset once a frame is part sent, with more than one beat to come and
        // the framer ready, so that frame-list reads are in flight
        u_framer.ready_mode = u_framer.READY_HIGH;
        waited = 0;
        while (!frame_in_progress(0, 1, 3) && waited < 2000) begin
            @(posedge clk);
            waited++;
        end
        if (waited >= 2000) begin
            fail("case 6: no frame in progress to cut");
        end
        step_name = "core reset in traffic";
        assert_core_reset();
        if (with_access) begin
            while (!access_done) begin
                @(posedge clk);
            end
            if (!answered) begin
                fail("access cut by the core reset got no response");
            end else if (!((status == STATUS_NOT_READY && value == 0) || (status == STATUS_DONE && value == 1234))) begin
                fail($sformatf("access cut by the core reset answered status %0d data %0d", status, value));
            end
        end

        // The ring node keeps running while the core is in reset
        u_ring.expect_access(RING_READ, ADDR_PAYLOAD + 3, 0, STATUS_NOT_READY, 0);
        u_ring.pass_through(0, 5, 'h1234, 'h5EED0001);
        u_ring.pass_through(RING_WRITE, 3, ADDR_TERMINAL + 9, 'h85);
        cycles(20);
    endtask

    task automatic run_core_reset();
        int status;
        int value;
        bit answered;
        int handle;
        packet first;

        core_reset_in_traffic(1'b1);

        // First transfers after the release, each in its earliest cycle
        step_name = "after core reset";
        handle = u_tm.send(100, 302);
        u_acm.send(300, 9, 1023);
        u_acm.send(301, 6, 1024);
        release_core_reset();
        wait_until_cycle(60);
        u_ring.access(RING_WRITE, ADDR_TERMINAL + 77, 'h85, status, value, answered);
        if (!answered || status != STATUS_NOT_READY || value != 0) begin
            fail($sformatf("case 4: terminal map write during the clear answered %0d status %0d data %0h",
                           answered, status, value));
        end
        u_ring.access(RING_WRITE, ADDR_BOUND + 2, 999, status, value, answered);
        if (!answered || status != STATUS_NOT_READY) begin
            fail("register write during the clear not answered not ready");
        end
        wait_until_cycle(FIRST_ACCEPT + 4);
        if (u_tm.first_ready != FIRST_ACCEPT) begin
            fail($sformatf("tm_ready first high in cycle %0d, expected %0d", u_tm.first_ready, FIRST_ACCEPT));
        end
        first = packet_of(handle);
        if (first == null || first.accepted != FIRST_ACCEPT) begin
            fail("descriptor waiting through the clear not accepted in cycle 1025");
        end
        reg_expect(ADDR_TERMINAL + 300, 'h00);
        reg_expect(ADDR_TERMINAL + 301, 'h06);
        reg_expect(ADDR_TERMINAL + 77, 'h00);
        reg_expect(ADDR_BOUND + 2, DEFAULT_BOUND);
        reg_expect(ADDR_BOUND + 4, DEFAULT_BOUND);
        reg_write(ADDR_TERMINAL + 77, 'h85);
        reg_expect(ADDR_TERMINAL + 77, 'h85);
        check_status(1'b1);

        // Second reset without an access, then traffic to the end
        core_reset_in_traffic(1'b0);
        release_core_reset();
        wait_until_cycle(FIRST_ACCEPT + 4);
        step_name = "traffic after reset";
        setup_queues(0, 7);
        u_framer.ready_mode = u_framer.READY_RANDOM;
        for (int i = 0; i < 300; i++) begin
            void'(send_random(0, 7, 1, 400));
        end
        drain(30000);
        check_status();
        if (u_framer.frames_cut < 2) begin
            fail($sformatf("case 6: %0d unfinished frames discarded, expected one for each reset",
                           u_framer.frames_cut));
        end

        core_reset_pulse_in_traffic();
    endtask

    // A pulse on rst_n between two rising edges in test mode must clear the
    // core as any core reset does (interface section 8). It cuts a full frame
    // of 38 handles after its fourth handle beat, while the beats behind it
    // fill every stage of the output, and the bench then expects nothing at
    // the framer port until the clear has ended and a header first.
    localparam int PULSE_MODCOD  = 11;
    localparam int PULSE_HANDLES = 38;

    task automatic core_reset_pulse_in_traffic();
        int waited;
        step_name = "core reset pulse in test mode";
        set_terminal(terminal_of(PULSE_MODCOD, 0, 0), PULSE_MODCOD, 0, 1'b1);
        reg_write(ADDR_BOUND + PULSE_MODCOD, 600);
        reg_write(ADDR_WEIGHT + 8 * PULSE_MODCOD, 9);
        u_framer.ready_mode = u_framer.READY_LOW;
        for (int i = 0; i < PULSE_HANDLES; i++) begin
            void'(u_tm.send(payload[PULSE_MODCOD] / PULSE_HANDLES, terminal_of(PULSE_MODCOD, 0, 0)));
        end
        wait_accepted();
        cycles(5 * PULSE_HANDLES + 100);
        u_framer.ready_mode = u_framer.READY_HIGH;
        waited = 0;
        while (!frame_in_progress(PULSE_HANDLES, 8, 1) && waited < 400) begin
            @(posedge clk);
            waited++;
        end
        if (waited >= 400) begin
            fail($sformatf("no frame of %0d handles in progress for the pulse", PULSE_HANDLES));
        end
        core_reset_pulse_in_test_mode();

        // The clear, as after any core reset
        u_ring.expect_access(RING_READ, ADDR_BOUND + PULSE_MODCOD, 0, STATUS_NOT_READY, 0);
        wait_until_cycle(FIRST_ACCEPT + 4);
        if (u_tm.first_ready != FIRST_ACCEPT) begin
            fail($sformatf("tm_ready first high in cycle %0d after the pulse, expected %0d", u_tm.first_ready,
                           FIRST_ACCEPT));
        end
        reg_expect(ADDR_BOUND + PULSE_MODCOD, DEFAULT_BOUND);
        reg_expect(ADDR_WEIGHT + 8 * PULSE_MODCOD, 1);
        reg_expect(ADDR_TERMINAL + terminal_of(PULSE_MODCOD, 0, 0), 'h00);

        step_name = "traffic after the pulse";
        setup_queues(0, 7);
        u_framer.ready_mode = u_framer.READY_RANDOM;
        for (int i = 0; i < 200; i++) begin
            void'(send_random(0, 7, 1, 400));
        end
        drain(30000);
        check_status();
        if (u_framer.frames_cut < 3) begin
            fail($sformatf("case 6: %0d unfinished frames discarded after three resets", u_framer.frames_cut));
        end
    endtask

    // =======================================================================
    // Ring reset alone
    // =======================================================================
    task automatic run_resets();
        run_core_reset();
        run_ring_reset();
        core_reset_under_stalls();
    endtask

    // A core reset in bound-zero traffic behind a framer that stalls in
    // bursts. The tag order is checked up to the reset, for the picks that
    // no lost pick can precede, and again in the traffic after the clear.
    task automatic core_reset_under_stalls();
        step_name = "core reset under stalls";
        setup_queues(0, 3);
        set_bounds(0, 3, 0);
        u_framer.ready_mode = u_framer.READY_BURSTS;
        cycles(20);
        clear_status();
        order_pkg::start();
        for (int i = 0; i < 300; i++) begin
            void'(send_random(0, 3, 1, 370));
        end
        cycles(700);
        if (pending_count < 20) begin
            fail($sformatf("only %0d packets queued when the core reset comes", pending_count));
        end
        assert_core_reset();
        cycles(20);
        release_core_reset();
        wait_until_cycle(FIRST_ACCEPT + 4);

        step_name = "traffic after the reset under stalls";
        setup_queues(0, 3);
        set_bounds(0, 3, 0);
        cycles(20);
        order_pkg::start();
        for (int i = 0; i < 300; i++) begin
            void'(send_random(0, 3, 1, 370));
        end
        drain();
        order_pkg::stop();
        u_framer.ready_mode = u_framer.READY_HIGH;
        if (order_pkg::backlog_intervals < STALLED_BACKLOG) begin
            fail($sformatf("only %0d pick intervals under backlog after the core reset with stalls",
                           order_pkg::backlog_intervals));
        end
        check_status();
    endtask

    // A write cut by a ring reset, which comes a ring cycle after the
    // request's last byte is taken, or at the falling core edge core_offset
    // cycles after it. The write may or may not take effect. Input during the
    // reset, a write of the next address, is ignored. A reset at a core edge
    // can come after the response, and completed then tells that the write
    // was not cut.
    task automatic ring_reset_in_write(input int address, input int data, input int hold, input int core_offset,
                                       output bit completed);
        int status;
        int value;
        bit answered;
        int mask;
        int previous;
        mask = register_mask(address);
        previous = register_value(address);
        access_done = 1'b0;
        u_ring.access_last_byte = -1;
        fork
            begin
                u_ring.access(RING_WRITE, address, data, status, value, answered);
                access_done = 1'b1;
            end
        join_none
        while (u_ring.access_last_byte < 0) begin
            @(posedge ring_clk);
        end
        if (core_offset < 0) begin
            ring_cycles(1);
            assert_ring_reset();
        end else begin
            cycles(core_offset);
            assert_ring_reset(1'b1);
        end
        while (!access_done) begin
            @(posedge ring_clk);
        end
        completed = answered;
        if (answered && core_offset < 0) begin
            fail("access cut by the ring reset got a response");
        end

        u_ring.queue_frame(u_ring.frame_of(RING_WRITE, 0, address + 1, 'h8B), 0, '0, 1);
        u_ring.wait_sent();
        ring_cycles(hold);
        release_ring_reset();
        u_ring.access(RING_READ, address, 0, status, value, answered);
        if (!answered || status != STATUS_DONE) begin
            fail("first request after the ring reset not answered");
        end else if (value != previous && value != (data & mask)) begin
            fail($sformatf("register %04h reads %0h after a cut write, expected %0h or %0h", address, value,
                           previous, data & mask));
        end
        if (address < ADDR_PAYLOAD) begin
            term_entry[address] = 8'(value);
        end else begin
            register_written(address, value, core_cycle, core_cycle);
        end
        reg_expect(address + 1, register_value(address + 1));
    endtask

    task automatic ring_reset_in_access(int terminal, int data, int hold);
        bit completed;
        ring_reset_in_write(ADDR_TERMINAL + terminal, data, hold, -1, completed);
    endtask

    // Ring resets while scheduling runs at bound zero behind a framer that
    // stalls in bursts, with the tag order and the pick interval checked
    task automatic run_ring_reset();
        setup_queues(0, 3);
        set_bounds(0, 3, 0);
        u_framer.ready_mode = u_framer.READY_BURSTS;
        cycles(20);
        clear_status();
        order_pkg::start();
        step_name = "ring reset in traffic";
        for (int i = 0; i < 700; i++) begin
            void'(send_random(0, 3, 1, 370));
        end
        cycles(200);
        ring_reset_in_access(900, 'h8A, 5);
        ring_reset_in_access(910, 'h9C, 1);

        // Reset in the middle of a request
        u_ring.queue_frame(u_ring.frame_of(RING_WRITE, 0, ADDR_TERMINAL + 920, 'h8D), 0, '0, 0);
        ring_cycles(3);
        assert_ring_reset();
        ring_cycles(2);
        release_ring_reset();
        reg_expect(ADDR_TERMINAL + 920, 'h00);
        drain();
        order_pkg::stop();
        u_framer.ready_mode = u_framer.READY_HIGH;
        if (order_pkg::backlog_intervals < 400) begin
            fail($sformatf("only %0d picks under backlog around the ring resets", order_pkg::backlog_intervals));
        end
        check_status();
    endtask

    // =======================================================================
    // Hazards of the plan
    // =======================================================================
    // Enqueue to a queue whose only packet is picked, at offsets from
    // before P2 to after P4
    task automatic enqueue_behind_pick(string name, int terminal, int first_offset, int last_offset);
        for (int offset = first_offset; offset <= last_offset; offset++) begin
            int first;
            int second;
            longint start;
            longint first_pick;
            longint second_pick;
            packet a;
            packet b;
            start = core_cycle + 4;
            first = u_tm.send(random_range(1, 300), terminal, start);
            second = u_tm.send(random_range(1, 300), terminal, start + offset);
            wait_accepted();
            cycles(40);
            drain(2000);
            a = packet_of(first);
            b = packet_of(second);
            if (a == null || b == null) begin
                continue;
            end
            first_pick = a.accepted + PICK_DELAY;
            second_pick = b.accepted + PICK_DELAY > first_pick + PICK_INTERVAL ? b.accepted + PICK_DELAY
                                                                             : first_pick + PICK_INTERVAL;
            if (a.pick_time != first_pick || b.pick_time != second_pick) begin
                fail($sformatf("%s, enqueue %0d cycles behind: picks at %0d and %0d, expected %0d and %0d",
                               name, b.accepted - a.accepted, a.pick_time, b.pick_time, first_pick, second_pick));
            end
        end
    endtask

    // Lookup against an ACM write of the same terminal, at each offset
    task automatic acm_lookup_sweep();
        int terminal;
        int outcome [int];
        int previous;
        terminal = terminal_of(1, 0, 1);
        set_terminal(terminal, 1, 0, 1'b1);
        cycles(10);
        for (int offset = -4; offset <= 12; offset++) begin
            longint update;
            int handle;
            packet item;
            update = core_cycle + 20;
            u_acm.send(terminal, 2, update);
            handle = u_tm.send(random_range(20, 300), terminal, update + offset);
            wait_accepted();
            drain(2000);
            item = packet_of(handle);
            outcome[offset] = item == null ? -1 : item.modcod_seen;
            if (item != null && item.accepted != update + offset) begin
                fail($sformatf("hazard 3: descriptor accepted at %0d, planned %0d", item.accepted, update + offset));
            end
            u_acm.send(terminal, 1, core_cycle + 2);
            cycles(40);
        end
        previous = 1;
        for (int offset = -4; offset <= 12; offset++) begin
            if (outcome[offset] != 1 && outcome[offset] != 2) begin
                fail($sformatf("hazard 3: descriptor %0d cycles after the ACM update went to MODCOD %0d",
                               offset, outcome[offset]));
            end
            if (offset < 0 && outcome[offset] != 1) begin
                fail($sformatf("hazard 3: descriptor %0d cycles before the ACM update saw it", -offset));
            end
            if (offset >= 10 && outcome[offset] != 2) begin
                fail($sformatf("hazard 3: descriptor %0d cycles after the ACM update missed it", offset));
            end
            if (outcome[offset] < previous) begin
                fail($sformatf("hazard 3: lookup %0d cycles after the update returned the old entry again", offset));
            end
            previous = outcome[offset];
        end
    endtask

    // Lookups of a terminal streaming while the ring rewrites it
    task automatic ring_lookup_sweep();
        int terminal;
        int handles [$];
        int previous;
        terminal = terminal_of(2, 1, 1);
        set_terminal(terminal, 2, 1, 1'b1);
        cycles(10);
        u_tm.decoys = 1'b0;
        for (int i = 0; i < 90; i++) begin
            handles.push_back(u_tm.send(random_range(1, 200), terminal));
        end
        set_terminal(terminal, 3, 1, 1'b1);
        wait_accepted();
        drain();
        u_tm.decoys = 1'b1;
        previous = 2;
        foreach (handles[i]) begin
            int modcod;
            modcod = modcod_of(handles[i]);
            if (modcod != 2 && modcod != 3) begin
                fail($sformatf("hazard 3: lookup during a ring write went to MODCOD %0d", modcod));
            end else if (modcod < previous) begin
                fail("hazard 3: lookup after a ring write returned the old entry again");
            end else begin
                previous = modcod;
            end
        end
        if (previous != 3) begin
            fail("hazard 3: ring write never seen by the lookups");
        end
    endtask

    // Two ACM updates of one terminal in the read-modify-write pipeline
    task automatic acm_back_to_back();
        int terminal;
        int handle;
        terminal = terminal_of(1, 2, 2);
        set_terminal(terminal, 1, 2, 1'b1);
        cycles(10);
        u_acm.send(terminal, 2, core_cycle + 5);
        u_acm.send(terminal, 3, core_cycle + 6);
        u_acm.send(terminal_of(1, 2, 3), 2, core_cycle + 7);
        u_acm.send(terminal, 0, core_cycle + 8);
        cycles(60);
        reg_expect(ADDR_TERMINAL + terminal, int'(make_entry(0, 2, 1'b1)));
        reg_expect(ADDR_TERMINAL + terminal_of(1, 2, 3), int'(make_entry(2, 0, 1'b0)));
        handle = u_tm.send(50, terminal);
        drain();
        if (modcod_of(handle) != 0) begin
            fail($sformatf("hazard 4: descriptor after two updates went to MODCOD %0d, expected 0",
                           modcod_of(handle)));
        end
    endtask

    // Stale heads raised to V tie, and the lower queue wins
    task automatic scrubber_tie();
        int blockers [$];
        int first_class;
        int second_class;
        int position;
        int log_start;
        frame found [$];
        step_name = "hazard 7";
        reg_write(ADDR_SYMBOLS + 15, 4095);
        reg_write(ADDR_WEIGHT + 8 * 15, 255);
        set_terminal(terminal_of(15, 0, 0), 15, 0, 1'b1);
        log_start = frame_log.size();
        u_framer.ready_mode = u_framer.READY_LOW;
        for (int i = 0; i < 6; i++) begin
            blockers.push_back(u_tm.send(10, terminal_of(1, 2, 0), core_cycle + 12 * i));
        end
        wait_accepted();
        cycles(150);
        first_class = u_tm.send(600, terminal_of(1, 0, 0));
        second_class = u_tm.send(200, terminal_of(1, 1, 0), core_cycle + 12);
        wait_accepted();
        cycles(50);

        // Twelve picks of cost 2^20 - 1 move V more than 2^23 past the
        // stale heads.
        for (int i = 0; i < 12; i++) begin
            void'(u_tm.send(100, terminal_of(15, 0, 0)));
        end
        wait_accepted();
        cycles(200);
        u_framer.ready_mode = u_framer.READY_HIGH;
        cycles(200);
        flush_open_frames(15, 15);
        drain();

        frames_of(1, log_start, found);
        position = -1;
        foreach (found[i]) begin
            if (first_handle_of_frame(found[i]) == first_class) begin
                position = i;
            end
        end
        if (position < 1 || position + 1 >= found.size()
            || first_handle_of_frame(found[position + 1]) != second_class) begin
            fail("hazard 7: class 0 and class 1 heads not picked back to back after the stall");
        end else begin
            for (int i = 0; i < position; i++) begin
                if (first_handle_of_frame(found[i]) != blockers[i]) begin
                    fail("hazard 7: blocker frames out of order");
                end
            end
            if (position + 2 < found.size() && first_handle_of_frame(found[position + 2]) != blockers[position]) begin
                fail("hazard 7: blocker after the tie out of order");
            end
        end
        reg_write(ADDR_SYMBOLS + 15, DEFAULT_SYMBOLS[15]);
        reg_write(ADDR_WEIGHT + 8 * 15, 1);
    endtask

    // Burst of packets to one MODCOD with the framer held off
    task automatic pick_in_flight();
        int handles [$];
        step_name = "hazard 6";
        u_framer.ready_mode = u_framer.READY_LOW;
        for (int i = 0; i < 8; i++) begin
            handles.push_back(u_tm.send(random_range(1, 300), terminal_of(0, i % 2, 0), core_cycle + 6 * i));
        end
        wait_accepted();
        cycles(300);
        u_framer.ready_mode = u_framer.READY_HIGH;
        drain();
    endtask

    task automatic warm_up(int first_modcod, int last_modcod, int count);
        step_name = "warm-up";
        u_framer.ready_mode = u_framer.READY_RANDOM;
        for (int i = 0; i < count; i++) begin
            void'(send_random(first_modcod, last_modcod, 1, 200));
        end
        drain(30000);
        u_framer.ready_mode = u_framer.READY_HIGH;
    endtask

    task automatic run_hazards();
        setup_queues(0, 3);
        set_bounds(0, 3, 0);
        cycles(20);
        clear_status();

        // Enough descriptors to use every row once, so that the free list
        // hands out the rows from here on
        warm_up(0, 3, 1100);

        order_pkg::start();
        step_name = "hazards 1 and 2";
        enqueue_behind_pick("hazard 1", terminal_of(0, 0, 0), 2, 9);
        enqueue_behind_pick("hazard 1", terminal_of(3, 1, 0), 2, 9);

        // Dense traffic behind a framer that stalls in bursts
        step_name = "hazards 5 and 7";
        u_framer.ready_mode = u_framer.READY_BURSTS;
        for (int i = 0; i < 600; i++) begin
            void'(send_random(0, 3, 1, 370, core_cycle + random_range(0, 3)));
        end
        drain();
        order_pkg::stop();
        u_framer.ready_mode = u_framer.READY_HIGH;

        step_name = "hazard 3";
        acm_lookup_sweep();
        ring_lookup_sweep();
        step_name = "hazard 4";
        acm_back_to_back();
        pick_in_flight();
        scrubber_tie();
        drain();
        check_status();
    endtask

    // =======================================================================
    // Review findings and second-review cases
    // =======================================================================
    // R1, a second close of MODCOD 15 while its first closed frame waits
    task automatic review_r1();
        int log_start;
        frame found [$];
        step_name = "R1";
        log_start = frame_log.size();
        u_framer.ready_mode = u_framer.READY_LOW;
        occupy_output(14);
        void'(u_tm.send(1769, terminal_of(15, 0, 0)));
        void'(u_tm.send(1500, terminal_of(15, 1, 0), core_cycle + 20));
        void'(u_tm.send(300, terminal_of(15, 0, 0), core_cycle + 40));
        wait_accepted();

        cycles(200);
        u_framer.ready_mode = u_framer.READY_HIGH;
        void'(u_tm.send(1469, terminal_of(15, 1, 0), core_cycle + 100));

        drain();

        frames_of(15, log_start, found);
        if (found.size() != 3) begin
            fail($sformatf("R1: %0d MODCOD 15 frames, expected 3:%s", found.size(), frames_text(found)));
        end else begin
            expect_frame("R1 first frame", found[0], REASON_FULL, 1, 1769);
            expect_frame("R1 second frame", found[1], REASON_PADDED, 1, 1500);
            expect_frame("R1 third frame", found[2], REASON_FULL, 2, 1769);
        end
    endtask

    // R3, enqueue behind the pick of a queue's only row with the free list
    // in use, then every row cycled through the free list
    task automatic review_r3();
        step_name = "R3";
        order_pkg::start();
        enqueue_behind_pick("R3", terminal_of(2, 0, 0), 2, 10);
        order_pkg::stop();
        step_name = "R3 and R5";

        fill_store("R3 and R5", 0, 3);

    endtask

    // Flood at the full rate with the framer held off until the store is
    // full, then let everything out
    task automatic fill_store(string name, int first_modcod, int last_modcod);
        int free_rows;
        int sent;
        u_framer.ready_mode = u_framer.READY_LOW;
        u_tm.decoys = 1'b0;
        sent = 0;
        while (u_tm.low_run < 300 && sent < 3000) begin
            if (u_tm.backlog() < 4) begin
                void'(send_random(first_modcod, last_modcod, 1, 200));
                sent++;
            end
            @(posedge clk);
        end
        if (u_tm.low_run < 300) begin
            fail($sformatf("%s: tm_ready never stayed low with the framer held off", name));
        end
        reg_read(ADDR_STATUS + ST_FREE_ROWS, free_rows);
        if (free_rows != 0) begin
            fail($sformatf("%s: FREE_ROWS reads %0d with tm_ready held low, expected 0", name, free_rows));
        end
        if (tm_ready) begin
            fail($sformatf("%s: tm_ready rose with no row free", name));
        end
        info($sformatf("%s: store full after %0d descriptors", name, pending_count));
        u_framer.ready_mode = u_framer.READY_RANDOM;
        u_tm.decoys = 1'b1;
        drain(40000);
        u_framer.ready_mode = u_framer.READY_HIGH;
        reg_read(ADDR_STATUS + ST_FREE_ROWS, free_rows);
        if (free_rows != ROWS) begin
            fail($sformatf("%s: FREE_ROWS reads %0d after the drain, expected %0d", name, free_rows, ROWS));
        end
    endtask

    // R6 and case 5, descriptors of a disabled terminal or of a class out of
    // range are dropped at the full rate and hold no row
    task automatic drop_at_rate(string name, int terminal, int count);
        int free_rows;
        step_name = name;
        u_tm.longest_low = 0;
        for (int i = 0; i < count; i++) begin
            void'(u_tm.send(random_range(1, 300), terminal));
        end
        wait_accepted(4 * count);
        cycles(20);
        if (u_tm.longest_low > 1) begin
            fail($sformatf("%s: tm_ready low for %0d cycles running while descriptors were dropped",
                           name, u_tm.longest_low));
        end
        reg_read(ADDR_STATUS + ST_FREE_ROWS, free_rows);
        if (free_rows != ROWS) begin
            fail($sformatf("%s: FREE_ROWS reads %0d after the drops, expected %0d", name, free_rows, ROWS));
        end
    endtask

    // R7, ring write of a terminal against an ACM update of it. A coarse
    // sweep finds where the ring write lands in the core, and a fine sweep
    // puts the update at each cycle around it.
    task automatic r7_trial(input int terminal, input int offset, output bit ring_first);
        int status;
        int value;
        bit answered;
        longint start;
        set_terminal(terminal, 3, 1, 1'b1);
        cycles(10);
        start = core_cycle;
        u_acm.ring_contention = 1'b1;
        u_acm.send(terminal, 9, start + offset);
        u_ring.access(RING_WRITE, ADDR_TERMINAL + terminal, int'(make_entry(5, 2, 1'b0)), status, value,
                      answered);
        cycles(20);
        u_acm.ring_contention = 1'b0;
        reg_read(ADDR_TERMINAL + terminal, value);
        ring_first = value == int'(make_entry(9, 2, 1'b0));
        if (value != int'(make_entry(5, 2, 1'b0)) && !ring_first) begin
            fail($sformatf("R7: terminal reads %02h after a ring write and an ACM update %0d cycles apart, expected %02h or %02h",
                           value, offset, make_entry(5, 2, 1'b0), make_entry(9, 2, 1'b0)));
        end
        terminal_changing(terminal, 8'(value), core_cycle, core_cycle);
    endtask

    task automatic review_r7();
        int terminal;
        int landing;
        bit ring_first;
        step_name = "R7";
        terminal = terminal_of(3, 1, 6);
        landing = -1;
        for (int offset = 20; offset <= 140 && landing < 0; offset += 8) begin
            r7_trial(terminal, offset, ring_first);
            if (ring_first) begin
                landing = offset;
            end
        end
        if (landing < 0) begin
            fail("R7: the ACM update never came after the ring write");
            landing = 80;
        end
        for (int offset = landing - 10; offset <= landing + 2; offset++) begin
            r7_trial(terminal, offset, ring_first);
        end
    endtask

    // Case 1, one pick closes two frames of MODCOD 0
    task automatic review_case1();
        int log_start;
        frame found [$];
        step_name = "case 1";
        log_start = frame_log.size();
        u_framer.ready_mode = u_framer.READY_LOW;
        occupy_output(3);
        void'(u_tm.send(374, terminal_of(0, 0, 0)));
        void'(u_tm.send(100, terminal_of(0, 1, 0), core_cycle + 20));
        void'(u_tm.send(374, terminal_of(0, 0, 0), core_cycle + 40));
        wait_accepted();
        cycles(200);
        u_framer.ready_mode = u_framer.READY_HIGH;
        drain();
        frames_of(0, log_start, found);
        if (found.size() != 3) begin
            fail($sformatf("case 1: %0d MODCOD 0 frames, expected 3:%s", found.size(), frames_text(found)));
        end else begin
            expect_frame("case 1 first frame", found[0], REASON_FULL, 1, 374);
            expect_frame("case 1 open frame", found[1], REASON_PADDED, 1, 100);
            expect_frame("case 1 last frame", found[2], REASON_FULL, 1, 374);
        end
    endtask

    // Case 3, every block of the frame list held by two open frames
    task automatic fill_frame_list();
        for (int i = 0; i < 369 + 129; i++) begin
            if (i < 2 * 129) begin
                void'(u_tm.send(1, terminal_of(i % 2 == 0 ? 0 : 1, 0, 0)));
            end else begin
                void'(u_tm.send(1, terminal_of(0, 0, 0)));
            end
        end
        wait_accepted();
        cycles(5 * (369 + 129) + 50);
    endtask

    task automatic review_list_full(int case_number, int waiting_modcod, int length);
        int log_start;
        int handle;
        frame found [$];
        packet item;
        step_name = $sformatf("case %0d", case_number);
        log_start = frame_log.size();
        fill_frame_list();
        handle = u_tm.send(length, terminal_of(waiting_modcod, 0, 0));
        wait_accepted();
        cycles(400);
        flush_open_frames(0, 2);
        drain();
        frames_of(0, log_start, found);
        if (found.size() < 1) begin
            fail($sformatf("case %0d: no MODCOD 0 frame", case_number));
        end else begin
            expect_frame($sformatf("case %0d frame of 369 packets", case_number), found[0], REASON_LIST, 369, 369);
        end
        item = packet_of(handle);
        if (item != null && item.pick_time >= 0 && item.pick_time > item.accepted + 300) begin
            fail($sformatf("case %0d: waiting packet picked %0d cycles after acceptance", case_number,
                           item.pick_time - item.accepted));
        end
    endtask

    // Case 2, a selection made while the pick in flight takes the last free
    // block. Open filler frames hold 58 blocks and a MODCOD 0 frame of 40
    // handles five more. Each packet of the pair that follows needs a block,
    // and the second is accepted 2 + gap cycles after the first, which puts
    // it at every cycle of the first one's pick over gaps 0 to 4.
    //
    // The framer stays ready. Frames closed while fr_ready is low are taken
    // into the output stage and may give their blocks back early, and no
    // frame that holds a counted block closes before the pair.
    localparam int CASE2_FILLER_BLOCKS = 58;
    localparam int CASE2_OPENER_BOUND  = 40;

    function automatic int undelivered(int handles [$]);
        int count;
        count = 0;
        foreach (handles[i]) begin
            if (packet_of(handles[i]) == null || packet_of(handles[i]).state != DELIVERED) begin
                count++;
            end
        end
        return count;
    endfunction

    // With the opener first, the 41st MODCOD 0 packet fills a frame of its
    // own. With the 41st first, it is one byte in a sixth block.
    task automatic case2_trial(bit opener_first, int gap);
        int log_start;
        int opener;
        int forty_first;
        int first;
        int second;
        int spacing;
        int handles [$];
        longint start;
        longint first_accepted;
        longint list_header;
        longint second_pick;
        frame found [$];
        frame opened [$];

        if (opener_first) begin
            step_name = $sformatf("case 2, new frame first, gap %0d", gap);
        end else begin
            step_name = $sformatf("case 2, 41st handle first, gap %0d", gap);
        end
        log_start = frame_log.size();

        // Blocks 59 to 63
        start = core_cycle;
        for (int i = 0; i < 40; i++) begin
            handles.push_back(u_tm.send(1, terminal_of(0, 0, 0)));
        end
        wait_accepted();
        wait_until_cycle(start + 40 * PICK_INTERVAL + 100);

        // The pair, with one block free
        start = core_cycle + 2;
        if (opener_first) begin
            opener = u_tm.send(100, terminal_of(3, 0, 0), start);
            forty_first = u_tm.send(payload[0], terminal_of(0, 0, 0), start + 2 + gap);
            first = opener;
            second = forty_first;
        end else begin
            forty_first = u_tm.send(1, terminal_of(0, 0, 0), start);
            opener = u_tm.send(100, terminal_of(3, 0, 0), start + 2 + gap);
            first = forty_first;
            second = opener;
        end
        handles.push_back(forty_first);
        handles.push_back(opener);
        wait_accepted();
        if (packet_of(first) == null || packet_of(second) == null) begin
            return;
        end
        first_accepted = packet_of(first).accepted;
        spacing = int'(packet_of(second).accepted - first_accepted);
        if (spacing != 2 + gap) begin
            fail($sformatf("case 2: pair accepted %0d cycles apart, expected %0d", spacing, 2 + gap));
        end

        for (int waited = 0; waited < 1000 && undelivered(handles) > 0; waited++) begin
            @(posedge clk);
        end
        if (undelivered(handles) > 0) begin
            fail($sformatf("case 2: %0d of %0d packets of the trial missing at the framer after 1000 cycles",
                           undelivered(handles), handles.size()));
            return;
        end

        // Frames of the trial
        frames_of(0, log_start, found);
        frames_of(3, log_start, opened);
        if (found.size() != (opener_first ? 2 : 1)) begin
            fail($sformatf("case 2: %0d MODCOD 0 frames, expected %0d:%s", found.size(), opener_first ? 2 : 1,
                           frames_text(found)));
            return;
        end
        expect_frame("case 2 frame closed for a full list", found[0], REASON_LIST, opener_first ? 40 : 41,
                     opener_first ? 40 : 41);
        if (opener_first) begin
            expect_frame("case 2 frame of the 41st packet", found[1], REASON_FULL, 1, payload[0]);
        end
        if (opened.size() != 1) begin
            fail($sformatf("case 2: %0d MODCOD 3 frames, expected 1:%s", opened.size(), frames_text(opened)));
            return;
        end
        expect_frame("case 2 opened frame", opened[0], REASON_LATENCY, 1, 100);

        // The first of the pair is picked at once. The second needs a block
        // of the frame closed for a full list and cannot be picked before
        // that frame's header has left.
        list_header = found[0].header_cycle;
        second_pick = opener_first ? found[1].pick_time : opened[0].pick_time;
        if (opener_first && opened[0].pick_time != first_accepted + PICK_DELAY) begin
            fail($sformatf("case 2: MODCOD 3 picked at %0d with one block free, expected %0d",
                           opened[0].pick_time, first_accepted + PICK_DELAY));
        end
        if (second_pick <= list_header) begin
            fail($sformatf("case 2: MODCOD %0d picked at %0d with no block free, before the frame closed for a full list left at %0d",
                           opener_first ? 0 : 3, second_pick, list_header));
        end
    endtask

    task automatic review_case2();
        longint start;
        step_name = "case 2";
        reg_write(ADDR_BOUND + 3, CASE2_OPENER_BOUND);

        // Filler frames hold five blocks or fewer, and the list-full close
        // then takes the MODCOD 0 frame, the lowest MODCOD on a tie.
        start = core_cycle;
        for (int i = 0; i < 40; i++) begin
            for (int m = 4; m < MODCODS; m++) begin
                if (i < (m < 14 ? 40 : 32)) begin
                    void'(u_tm.send(1, terminal_of(m, 0, 0)));
                end
            end
        end
        wait_accepted();
        wait_until_cycle(start + PICK_INTERVAL * 8 * CASE2_FILLER_BLOCKS + 100);

        for (int order = 0; order < 2; order++) begin
            for (int gap = 0; gap < PICK_INTERVAL; gap++) begin
                case2_trial(order == 0, gap);
            end
        end

        step_name = "case 2";
        if (core_cycle >= start + bound[4]) begin
            fail("case 2: the sweep outlasted the latency bound of the filler frames");
        end
        reg_write(ADDR_BOUND + 3, DEFAULT_BOUND);
        drain();
    endtask

    task automatic run_review();
        setup_queues(0, MODCODS - 1);
        set_bounds(0, 3, 0);
        clear_status();
        warm_up(0, 3, 1100);
        review_r3();
        set_bounds(0, 3, DEFAULT_BOUND);
        review_r1();
        review_case1();
        set_terminal(terminal_of(5, 0, 7), 5, 0, 1'b0);
        drop_at_rate("R6", terminal_of(5, 0, 7), 600);
        set_terminal(terminal_of(15, classes, 7), 15, classes, 1'b1);
        set_terminal(terminal_of(15, 7, 6), 15, 7, 1'b1);
        set_terminal(terminal_of(6, classes, 7), 6, classes, 1'b1);
        drop_at_rate("case 5", terminal_of(15, classes, 7), 300);
        drop_at_rate("case 5", terminal_of(15, 7, 6), 300);
        drop_at_rate("case 5", terminal_of(6, classes, 7), 300);
        review_r7();
        review_list_full(3, 2, 40);
        review_list_full(3, 0, 40);
        review_case2();
        step_name = "";
        drain();
        check_status();
    endtask

    // =======================================================================
    // Store full
    // =======================================================================
    task automatic run_store_full();
        int free_rows;
        int sent;
        setup_queues(0, MODCODS - 1);
        clear_status();
        fill_store("store full", 0, MODCODS - 1);

        // Filled again with drops mixed in
        step_name = "store full with drops";
        u_framer.ready_mode = u_framer.READY_LOW;
        sent = 0;
        while (u_tm.low_run < 300 && sent < 4000) begin
            if (u_tm.backlog() < 4) begin
                if (sent % 3 == 0) begin
                    void'(u_tm.send(0, terminal_of(random_range(0, 15), 0, 0)));
                end else begin
                    void'(send_random(0, MODCODS - 1, 1, 100));
                end
                sent++;
            end
            @(posedge clk);
        end
        reg_read(ADDR_STATUS + ST_FREE_ROWS, free_rows);
        if (free_rows != 0) begin
            fail($sformatf("FREE_ROWS reads %0d with the store filled between drops, expected 0", free_rows));
        end
        u_framer.ready_mode = u_framer.READY_RANDOM;
        drain(40000);
        u_framer.ready_mode = u_framer.READY_HIGH;
        check_status();
    endtask

    // =======================================================================
    // Long framer stall
    // =======================================================================
    // MODCOD 5 holds two closed frames and an open one while the output is
    // stalled by a MODCOD 4 frame, so the open frame can only close for
    // latency after the stall, more than 2^16 cycles after its pick.
    function automatic int log_position(frame item);
        foreach (frame_log[i]) begin
            if (frame_log[i] == item) begin
                return i;
            end
        end
        return -1;
    endfunction

    task automatic run_stalls();
        int log_start;
        int value;
        frame found [$];
        frame others [$];
        setup_queues(0, 7);
        clear_status();
        step_name = "long stall";
        log_start = frame_log.size();
        u_framer.ready_mode = u_framer.READY_LOW;

        // Sixteen packets fill MODCOD 4's frame exactly, and its nine beats
        // are more than the output holds, so MODCOD 5's closed frames stay
        // in their entries through the stall
        for (int i = 0; i < 16; i++) begin
            void'(u_tm.send(payload[4] / 16, terminal_of(4, 0, 0)));
        end
        wait_accepted();
        cycles(100);
        void'(u_tm.send(1319, terminal_of(5, 0, 0)));
        void'(u_tm.send(1000, terminal_of(5, 1, 0), core_cycle + 20));
        void'(u_tm.send(400, terminal_of(5, 0, 0), core_cycle + 40));
        wait_accepted();

        // A MODCOD 6 frame that closes full once MODCOD 5's frame is late
        // leaves ahead of it, because the late frame waits for an entry
        cycles(20000);
        void'(u_tm.send(payload[6], terminal_of(6, 0, 0)));
        wait_accepted();
        cycles(50000);
        reg_read(ADDR_STATUS + ST_PICKS, value);
        expect_equal("PICKS during the stall", value, 20);
        u_framer.ready_mode = u_framer.READY_HIGH;
        drain(20000);
        if (u_framer.longest_stall <= 65536) begin
            fail($sformatf("longest stall %0d cycles, expected more than 65536", u_framer.longest_stall));
        end
        frames_of(5, log_start, found);
        if (found.size() != 3) begin
            fail($sformatf("%0d MODCOD 5 frames after the stall, expected 3:%s", found.size(), frames_text(found)));
        end else begin
            expect_frame("first frame", found[0], REASON_FULL, 1, 1319);
            expect_frame("second frame", found[1], REASON_PADDED, 1, 1000);
            expect_frame("frame held open through the stall", found[2], REASON_LATENCY, 1, 400);
            frames_of(6, log_start, others);
            if (others.size() != 1) begin
                fail($sformatf("%0d MODCOD 6 frames after the stall, expected 1", others.size()));
            end else if (log_position(others[0]) > log_position(found[2])) begin
                fail("late MODCOD 5 frame closed while both its entries were taken, ahead of MODCOD 6");
            end
        end

        // MODCOD 7 waits with a full frame and no free entry while MODCOD 5
        // takes two packets into one open frame, which stays open until its
        // bound
        step_name = "full close waiting beside another MODCOD";
        log_start = frame_log.size();
        u_framer.ready_mode = u_framer.READY_LOW;
        for (int i = 0; i < 16; i++) begin
            void'(u_tm.send(payload[4] / 16, terminal_of(4, 0, 0)));
        end
        wait_accepted();
        cycles(100);
        void'(u_tm.send(payload[7], terminal_of(7, 0, 0)));
        void'(u_tm.send(100, terminal_of(7, 0, 0), core_cycle + 20));
        void'(u_tm.send(payload[7], terminal_of(7, 0, 0), core_cycle + 40));
        wait_accepted();
        cycles(40);
        void'(u_tm.send(50, terminal_of(5, 0, 0)));
        void'(u_tm.send(60, terminal_of(5, 0, 0), core_cycle + 20));
        wait_accepted();
        cycles(9000);
        u_framer.ready_mode = u_framer.READY_HIGH;
        drain(5000);
        frames_of(7, log_start, found);
        if (found.size() != 3) begin
            fail($sformatf("%0d MODCOD 7 frames, expected 3:%s", found.size(), frames_text(found)));
        end else begin
            expect_frame("MODCOD 7 first frame", found[0], REASON_FULL, 1, payload[7]);
            expect_frame("MODCOD 7 padded frame", found[1], REASON_PADDED, 1, 100);
            expect_frame("MODCOD 7 frame that waited", found[2], REASON_FULL, 1, payload[7]);
        end
        frames_of(5, log_start, found);
        if (found.size() != 1) begin
            fail($sformatf("%0d MODCOD 5 frames, expected 1:%s", found.size(), frames_text(found)));
        end else begin
            expect_frame("MODCOD 5 frame beside the waiting close", found[0], REASON_LATENCY, 2, 110);
        end

        // Every MODCOD fills both its entries behind a stalled output (a full
        // frame and a padded one) and then holds a frame past its bound. No late frame may close before
        // an entry of its own MODCOD is free, or the 32 entries overflow.
        step_name = "every entry taken";
        setup_queues(8, 15);
        u_framer.ready_mode = u_framer.READY_LOW;
        for (int i = 0; i < 16; i++) begin
            void'(u_tm.send(payload[4] / 16, terminal_of(4, 0, 0)));
        end
        wait_accepted();
        cycles(100);
        for (int m = 0; m < MODCODS; m++) begin
            void'(u_tm.send(payload[m], terminal_of(m, 0, 0)));
            void'(u_tm.send(payload[m] / 2 + 1, terminal_of(m, 0, 0)));
            void'(u_tm.send(payload[m] / 2 + 1, terminal_of(m, 0, 0)));
        end
        wait_accepted();
        cycles(9000);
        u_framer.ready_mode = u_framer.READY_HIGH;
        drain(5000);

        // Random stalls with traffic on every MODCOD
        step_name = "random stalls";
        u_framer.ready_mode = u_framer.READY_RANDOM;
        u_framer.ready_percent = 30;
        for (int i = 0; i < 500; i++) begin
            void'(send_random(0, 7, 1, 500));
        end
        drain(30000);
        u_framer.ready_mode = u_framer.READY_HIGH;
        check_status();
    endtask

    // =======================================================================
    // Frame rules
    // =======================================================================
    // Sixteen packets fill one frame exactly, and its nine beats are more
    // than the output holds, so no header is taken while fr_ready is low
    task automatic block_output(int modcod);
        u_framer.ready_mode = u_framer.READY_LOW;
        for (int i = 0; i < 16; i++) begin
            void'(u_tm.send(payload[modcod] / 16, terminal_of(modcod, 0, 0)));
        end
        wait_accepted();
        cycles(100);
    endtask

    // Padded and then full from one pick (hazard 11), with the next packet
    // of the MODCOD right behind. Its pick is selected in the cycle of that
    // append and finds the full frame still waiting in the open frame.
    task automatic waiting_full_then_pick(int modcod);
        int log_start;
        frame found [$];
        log_start = frame_log.size();
        block_output(modcod == 4 ? 8 : 4);
        void'(u_tm.send(100, terminal_of(modcod, 0, 0)));
        void'(u_tm.send(payload[modcod], terminal_of(modcod, 0, 0)));
        void'(u_tm.send(200, terminal_of(modcod, 0, 0)));
        wait_accepted();
        cycles(60);
        u_framer.ready_mode = u_framer.READY_HIGH;
        flush_open_frames(modcod, modcod);
        drain();
        frames_of(modcod, log_start, found);
        if (found.size() != 3) begin
            fail($sformatf("MODCOD %0d: %0d frames, expected 3:%s", modcod, found.size(), frames_text(found)));
        end else begin
            expect_frame("frame closed padded by the full packet", found[0], REASON_PADDED, 1, 100);
            expect_frame("full frame closed by the next append", found[1], REASON_FULL, 1, payload[modcod]);
            expect_frame("frame of the next packet", found[2], REASON_LATENCY, 1, 200);
        end
    endtask

    localparam int LATE_BOUND = 40;

    // A frame turns late around the selection of a pick of its MODCOD, with
    // one closed-frame entry of the MODCOD taken behind a stalled output. The
    // pick's packet fills a frame alone. When the late frame closes at that
    // append, the full frame must wait for an entry, and the packet behind
    // it must not be picked before the stall ends.
    task automatic late_frame_trial(input int modcod, input int offset, output bit held);
        int log_start;
        longint start;
        longint stall_end;
        frame found [$];
        log_start = frame_log.size();
        block_output(modcod == 4 ? 8 : 4);
        void'(u_tm.send(payload[modcod], terminal_of(modcod, 0, 0)));
        wait_accepted();
        cycles(20);
        start = core_cycle + 2;
        void'(u_tm.send(100, terminal_of(modcod, 0, 0), start));
        void'(u_tm.send(payload[modcod], terminal_of(modcod, 1, 0), start + LATE_BOUND + offset));
        void'(u_tm.send(50, terminal_of(modcod, 1, 0), start + LATE_BOUND + offset + 2));
        wait_accepted();
        cycles(60);
        stall_end = core_cycle;
        u_framer.ready_mode = u_framer.READY_HIGH;
        drain();
        held = 1'b0;
        frames_of(modcod, log_start, found);
        if (found.size() != 4) begin
            fail($sformatf("MODCOD %0d offset %0d: %0d frames, expected 4:%s", modcod, offset, found.size(),
                           frames_text(found)));
            return;
        end
        expect_frame("frame that took the entry", found[0], REASON_FULL, 1, payload[modcod]);
        expect_frame("late frame", found[1], REASON_LATENCY, 1, 100);
        expect_frame("full frame of the pick", found[2], REASON_FULL, 1, payload[modcod]);
        expect_frame("frame of the packet behind", found[3], REASON_LATENCY, 1, 50);
        held = found[2].pick_time < stall_end;
        if (found[3].pick_time < stall_end) begin
            fail($sformatf("MODCOD %0d offset %0d: packet picked at %0d, while the full frame of the pick at %0d waited for an entry behind the stall that ended at %0d",
                           modcod, offset, found[3].pick_time, found[2].pick_time, stall_end));
        end
    endtask

    task automatic late_frames(int modcod);
        bit held;
        int reached;
        reached = 0;
        set_bounds(modcod, modcod, LATE_BOUND);
        for (int offset = 0; offset <= 4; offset++) begin
            late_frame_trial(modcod, offset, held);
            reached += held;
        end
        set_bounds(modcod, modcod, DEFAULT_BOUND);
        if (reached == 0) begin
            fail($sformatf("MODCOD %0d: no trial picked the full packet during the stall", modcod));
        end
    endtask

    // The three MODCODs are given 64, 320 and 128 packets of one byte, so the
    // last of the 64 blocks is taken when their open frames hold 8, 40 and 16
    // blocks, and the list is full while packets still wait. Exactly one
    // frame closes for the full list, the MODCOD 1 frame of 40 blocks (313
    // to 320 packets), and every packet is delivered.
    task automatic list_full_most_blocks();
        int log_start;
        int closed;
        log_start = frame_log.size();
        for (int i = 0; i < 512; i++) begin
            void'(u_tm.send(1, terminal_of(i % 8 == 0 ? 0 : i % 8 < 6 ? 1 : 2, 0, 0)));
        end
        wait_accepted();
        cycles(5 * 512 + 50);
        flush_open_frames(0, 2);
        drain();
        closed = 0;
        for (int i = log_start; i < frame_log.size(); i++) begin
            if (frame_log[i].reason == REASON_LIST) begin
                closed++;
                if (frame_log[i].modcod != 1 || (frame_log[i].count + 7) / 8 != 40) begin
                    fail($sformatf("list full: MODCOD %0d frame of %0d packets closed for a full list, expected the MODCOD 1 frame of 40 blocks",
                                   frame_log[i].modcod, frame_log[i].count));
                end
            end
        end
        if (closed != 1) begin
            fail($sformatf("%0d frames closed for a full list over frames of 8, 40 and 16 blocks, expected 1", closed));
        end
    endtask

    task automatic run_closes();
        int log_start;
        int handle;
        int value;
        frame found [$];
        setup_queues(0, MODCODS - 1);
        clear_status();

        // Full, then padded, then latency
        step_name = "close reasons";
        log_start = frame_log.size();
        void'(u_tm.send(500, terminal_of(3, 0, 0), core_cycle + 4));
        void'(u_tm.send(369, terminal_of(3, 1, 0), core_cycle + 24));
        void'(u_tm.send(600, terminal_of(3, 2, 0), core_cycle + 44));
        void'(u_tm.send(300, terminal_of(3, 0, 0), core_cycle + 64));
        void'(u_tm.send(10, terminal_of(3, 1, 0), core_cycle + 84));
        wait_accepted();
        cycles(20);
        reg_write(ADDR_BOUND + 3, 150);
        drain();
        frames_of(3, log_start, found);
        if (found.size() != 3) begin
            fail($sformatf("%0d MODCOD 3 frames, expected 3:%s", found.size(), frames_text(found)));
        end else begin
            expect_frame("full frame", found[0], REASON_FULL, 2, 869);
            expect_frame("padded frame", found[1], REASON_PADDED, 1, 600);
            expect_frame("latency frame", found[2], REASON_LATENCY, 2, 310);
        end

        // BOUND lowered below the age of an open frame closes it at once
        step_name = "bound rewrite";
        log_start = frame_log.size();
        void'(u_tm.send(20, terminal_of(7, 0, 0)));
        wait_accepted();
        cycles(600);
        reg_write(ADDR_BOUND + 7, 100);
        value = int'(core_cycle);
        cycles(40);
        frames_of(7, log_start, found);
        if (found.size() != 1 || found[0].reason != REASON_LATENCY || found[0].header_cycle > value + 20) begin
            fail("frame older than a lowered BOUND did not close for latency at once");
        end
        reg_write(ADDR_BOUND + 7, DEFAULT_BOUND);

        // R13, PAYLOAD lowered under queued packets and an open frame
        step_name = "R13";
        append_drops_allowed = 1'b1;
        reg_write(ADDR_BOUND + 5, 0);
        log_start = frame_log.size();
        u_framer.ready_mode = u_framer.READY_LOW;
        occupy_output(8);
        for (int i = 0; i < 4; i++) begin
            void'(u_tm.send(100, terminal_of(5, 0, 0), core_cycle + 12 * i));
        end
        void'(u_tm.send(900, terminal_of(5, 0, 0)));
        void'(u_tm.send(400, terminal_of(5, 0, 0)));
        void'(u_tm.send(1000, terminal_of(5, 0, 0)));
        void'(u_tm.send(500, terminal_of(5, 0, 0)));
        wait_accepted();
        cycles(100);
        reg_write(ADDR_PAYLOAD + 5, 800);
        cycles(10);
        u_framer.ready_mode = u_framer.READY_HIGH;
        drain();
        if (expect_high[ST_DROP_APPEND] < 1) begin
            fail("R13: no packet dropped at the append after PAYLOAD was lowered");
        end
        reg_write(ADDR_BOUND + 5, DEFAULT_BOUND);
        log_start = frame_log.size();
        void'(u_tm.send(700, terminal_of(5, 0, 0)));
        wait_accepted();
        cycles(30);
        reg_write(ADDR_PAYLOAD + 5, 600);
        void'(u_tm.send(300, terminal_of(5, 1, 0)));
        wait_accepted();
        cycles(30);
        flush_open_frames(5, 5);
        drain();
        frames_of(5, log_start, found);
        if (found.size() != 2) begin
            fail($sformatf("R13: %0d MODCOD 5 frames, expected 2:%s", found.size(), frames_text(found)));
        end else begin
            expect_frame("R13 frame over the lowered payload", found[0], REASON_PADDED, 1, 700);
        end
        reg_write(ADDR_PAYLOAD + 5, DEFAULT_PAYLOAD[5]);
        append_drops_allowed = 1'b0;

        // List full over eight MODCODs of small packets
        step_name = "list full";
        log_start = frame_log.size();
        for (int i = 0; i < 8 * 64; i++) begin
            void'(u_tm.send(1, terminal_of(8 + i % 8, 0, 0)));
        end
        wait_accepted();
        cycles(5 * 8 * 64 + 50);
        void'(u_tm.send(1, terminal_of(1, 0, 0)));
        wait_accepted();
        cycles(200);
        flush_open_frames(0, MODCODS - 1);
        drain();
        value = 0;
        for (int i = log_start; i < frame_log.size(); i++) begin
            if (frame_log[i].reason == REASON_LIST) begin
                value++;
            end
        end
        if (value != 1) begin
            fail($sformatf("%0d frames closed for a full list, expected 1", value));
        end
        // The list is full once each of the eight frames holds eight blocks,
        // and the tie goes to the lowest MODCOD
        frames_of(8, log_start, found);
        if (found.size() < 1 || found[0].reason != REASON_LIST || (found[0].count + 7) / 8 != 8) begin
            fail($sformatf("list full: the first MODCOD 8 frame is not a frame of eight blocks closed for a full list:%s",
                           frames_text(found)));
        end

        // List full over open frames of 8, 40 and 16 blocks on MODCODs 0, 1
        // and 2. The frame of most blocks is on the upper MODCOD of the pair
        // 0 and 1 and has a smaller frame above it on MODCOD 2, so that a
        // choice that kept the lower MODCOD's block count for the pair, or
        // took the lowest or the highest MODCOD, would close another frame.
        step_name = "list full, most blocks";
        list_full_most_blocks();

        step_name = "full frame waiting at the next append";
        waiting_full_then_pick(2);
        waiting_full_then_pick(13);

        step_name = "late frame at a pick";
        for (int m = 0; m < MODCODS; m++) begin
            late_frames(m);
        end

        // Tag wrap with costs near 2^20
        step_name = "tag wrap";
        set_bounds(0, 3, 0);
        for (int m = 0; m < 4; m++) begin
            for (int c = 0; c < classes; c++) begin
                reg_write(ADDR_WEIGHT + 8 * m + c, c == 0 ? random_range(64, 255) : 255);
            end
        end
        reg_write(ADDR_SYMBOLS + 2, 4095);
        cycles(20);
        order_pkg::start();
        for (int i = 0; i < 800; i++) begin
            void'(send_random(0, 3, 1, 374, core_cycle + random_range(0, 2)));
        end
        drain();
        order_pkg::stop();
        value = int'(order_pkg::v_low[order_pkg::v_low.size() - 1] >> 24);
        info($sformatf("tag wrap: V went round the 24-bit range %0d times", value));
        if (order_pkg::picks < 800 || value < 1) begin
            fail("tag wrap: V did not pass the 24-bit range");
        end
        check_status();
    endtask

    // =======================================================================
    // Register ring
    // =======================================================================
    // Stored bits of a configuration register
    function automatic int register_mask(int address);
        if (address < ADDR_PAYLOAD) begin
            return 'hFF;
        end else if (address < ADDR_SYMBOLS) begin
            return 'h7FF;
        end else if (address < ADDR_BOUND) begin
            return 'hFFF;
        end else if (address < ADDR_WEIGHT) begin
            return 'hFFFF;
        end
        return 'hFF;
    endfunction

    // Data that changes the register
    function automatic int fresh_data(int address);
        int data;
        do begin
            data = $urandom;
        end while ((data & register_mask(address)) == register_value(address));
        return data;
    endfunction

    // Widest gap tried between a request and a frame behind it, past the
    // longest response allowed
    function automatic int follower_gap_limit();
        return u_ring.response_limit() + 4;
    endfunction

    // Request with a whole frame some idle cycles behind it: a write of
    // another register (follower 0), a request for another node (1), a
    // response (2) or a frame of kind 0 (3). The margin returned is the ring
    // cycle in which the frame arrives less that of the response's last byte.
    task automatic frame_behind_access(input int address, input int other, input int gap, input int follower,
                                       input int kind, output longint margin);
        int data;
        int expected;
        int status;
        int value;
        bit answered;
        int follower_data;
        logic [55:0] behind;
        logic [55:0] passed;
        longint follower_end;
        longint response_end;
        string request;

        data = kind == RING_WRITE ? fresh_data(address) : 0;
        expected = kind == RING_WRITE ? data : register_value(address);
        follower_data = fresh_data(other);
        case (follower)
            0:       behind = u_ring.frame_of(RING_WRITE, 0, other, follower_data);
            1:       behind = u_ring.frame_of(random_range(RING_READ, RING_WRITE), random_range(1, 63), other,
                                              follower_data);
            2:       behind = u_ring.frame_of(RING_RESPONSE, STATUS_DONE, address, $urandom);
            default: behind = u_ring.frame_of(0, random_range(0, 63), other, follower_data);
        endcase
        passed = behind;
        if (follower == 1) begin
            passed[53:48] = behind[53:48] - 1;
        end
        request = $sformatf("%s %04h with a frame %0d idle cycles behind it", kind == RING_READ ? "read" : "write",
                            address, gap);

        u_ring.access_with_follower(kind, address, data, behind, gap, status, value, answered, follower_end,
                                    response_end);
        // A frame arrives in the cycle after its last byte, when the idle
        // cycle shows that its run has ended
        margin = follower_end + 1 - response_end;
        // Without a response there is no margin, and a large one ends the
        // sweep of gaps
        if (!answered) begin
            fail($sformatf("no response to %s", request));
            margin = follower_gap_limit();
            ring_cycles(20);
            return;
        end else if (status != STATUS_DONE || value != expected) begin
            fail($sformatf("%s answered status %0d data %08h, expected status %0d data %08h", request, status,
                           value, STATUS_DONE, expected));
        end
        if (trace) begin
            $display("TRACE follower %0d %04h gap %0d frame end %0d response end %0d", follower, address, gap,
                     follower_end, response_end);
        end

        // Discarded when it arrives before the response's last byte, handled
        // as usual from that cycle on
        if (margin < 0) begin
            u_ring.follower_discarded();
        end else if (follower == 0) begin
            u_ring.follower_taken(RING_WRITE, other, follower_data, status, value, answered);
            if (!answered) begin
                fail($sformatf("no response to write %04h arriving %0d ring cycles after the response to %s",
                               other, margin, request));
            end else if (status != STATUS_DONE || value != follower_data) begin
                fail($sformatf("write %04h arriving %0d ring cycles after the response to %s answered status %0d data %08h, expected status %0d data %08h",
                               other, margin, request, status, value, STATUS_DONE, follower_data));
            end
        end else begin
            u_ring.expect_follower_passed(passed);
            ring_cycles(20);
        end
        reg_expect(other, register_value(other));
        reg_expect(address, register_value(address));
    endtask

    // Gaps from 1 until the frame behind arrives two ring cycles after the
    // response's last byte, so that both outcomes are seen
    task automatic frames_behind_access(int address, int other, int follower);
        longint margin;
        int last_discarded = 0;
        int first_handled = 0;
        longint discarded_margin = 0;
        longint handled_margin = 0;
        for (int gap = 1; gap <= follower_gap_limit(); gap++) begin
            frame_behind_access(address, other, gap, follower, (follower + gap) % 2 == 0 ? RING_WRITE : RING_READ,
                                margin);
            if (margin < 0) begin
                last_discarded = gap;
                discarded_margin = margin;
            end else if (first_handled == 0) begin
                first_handled = gap;
                handled_margin = margin;
            end
            if (margin >= 2) begin
                break;
            end
        end
        if (first_handled == 0) begin
            fail($sformatf("frame %0d behind a request to %04h still arrived before the response ended at gap %0d",
                           follower, address, follower_gap_limit()));
        end
        info($sformatf("frame %0d behind %04h: arrives before the response ends up to gap %0d (margin %0d), not from gap %0d (margin %0d)",
                       follower, address, last_discarded, discarded_margin, first_handled, handled_margin));
    endtask

    // Burst to MODCODs 0 to 3 and one drop of each ingress reason
    task automatic counted_traffic();
        for (int i = 0; i < 30; i++) begin
            void'(send_random(0, 3, 1, 300));
        end
        void'(u_tm.send(0, terminal_of(1, 0, 0)));
        void'(u_tm.send(payload[2] + 1, terminal_of(2, 0, 0)));
        void'(u_tm.send(100, terminal_of(9, 0, 7)));
        void'(u_tm.send(100, terminal_of(2, classes, 6)));
        drain();
    endtask

    // The burst backs up the queues and its first descriptor finds them
    // empty, so both maxima are known.
    task automatic expect_maxima();
        reg_expect(ADDR_STATUS + ST_MAX_PICK, PICK_INTERVAL);
        reg_expect(ADDR_STATUS + ST_MAX_ENQUEUE, ENQUEUE_LATENCY);
    endtask

    task automatic run_ring();
        int value;
        int addresses [$];
        logic [7:0] bytes [$];

        // Reset values
        step_name = "reset values";
        for (int m = 0; m < MODCODS; m++) begin
            reg_expect(ADDR_PAYLOAD + m, DEFAULT_PAYLOAD[m]);
            reg_expect(ADDR_SYMBOLS + m, DEFAULT_SYMBOLS[m]);
            reg_expect(ADDR_BOUND + m, DEFAULT_BOUND);
        end
        for (int m = 0; m < MODCODS; m += 5) begin
            for (int c = 0; c < 8; c++) begin
                if (c < classes) begin
                    reg_expect(ADDR_WEIGHT + 8 * m + c, 1 << c);
                end else begin
                    u_ring.expect_access(RING_READ, ADDR_WEIGHT + 8 * m + c, 0, STATUS_NOT_DECODED, 0);
                    u_ring.expect_access(RING_WRITE, ADDR_WEIGHT + 8 * m + c, 7, STATUS_NOT_DECODED, 0);
                end
            end
        end
        reg_expect(ADDR_CONTROL, 0);
        for (int i = 0; i < STATUS_COUNT; i++) begin
            reg_expect(ADDR_STATUS + i, i == ST_FREE_ROWS ? ROWS : 0);
        end
        for (int i = 0; i < 12; i++) begin
            int terminal;
            terminal = i == 0 ? 0 : i == 1 ? TERMINALS - 1 : random_range(0, TERMINALS - 1);
            reg_expect(ADDR_TERMINAL + terminal, 0);
        end

        // Writes and read-back, unused bits reading 0
        step_name = "read back";
        for (int i = 0; i < 16; i++) begin
            int terminal;
            int data;
            terminal = random_range(0, TERMINALS - 1);
            data = $urandom;
            reg_write(ADDR_TERMINAL + terminal, data);
            reg_expect(ADDR_TERMINAL + terminal, data & 'hFF);
        end
        for (int m = 0; m < MODCODS; m++) begin
            int c;
            c = random_range(0, classes - 1);
            reg_write(ADDR_PAYLOAD + m, 'hFFFF_F000 | random_range(1, 2047));
            reg_expect(ADDR_PAYLOAD + m, payload[m]);
            reg_write(ADDR_SYMBOLS + m, $urandom);
            reg_expect(ADDR_SYMBOLS + m, symbols[m]);
            reg_write(ADDR_BOUND + m, $urandom);
            reg_expect(ADDR_BOUND + m, bound[m]);
            reg_write(ADDR_WEIGHT + 8 * m + c, $urandom);
            reg_expect(ADDR_WEIGHT + 8 * m + c, weight[m][c]);
        end
        reg_write(ADDR_CONTROL, 'hFFFF_FFFE);
        reg_expect(ADDR_CONTROL, 0);

        // Not decoded, and writes of read-only registers
        step_name = "not decoded";
        addresses = '{'h0430, 'h04FF, 'h0580, 'h05FF, 'h0601, 'h06FF, 'h070F, 'h07FF, 'h0800, 'h1000,
                      'h4000, 'h8000, 'hFFFF};
        foreach (addresses[i]) begin
            u_ring.expect_access(RING_READ, addresses[i], 0, STATUS_NOT_DECODED, 0);
            u_ring.expect_access(RING_WRITE, addresses[i], $urandom, STATUS_NOT_DECODED, 0);
        end
        for (int i = 0; i < STATUS_COUNT; i++) begin
            u_ring.expect_access(RING_WRITE, ADDR_STATUS + i, 'h55, STATUS_NOT_DECODED, 0);
        end
        reg_expect(ADDR_STATUS + ST_FREE_ROWS, ROWS);
        reg_expect(ADDR_STATUS + ST_PICKS, 0);

        // Counters, then a clear
        step_name = "status counters";
        for (int m = 0; m < MODCODS; m++) begin
            reg_write(ADDR_PAYLOAD + m, DEFAULT_PAYLOAD[m]);
            reg_write(ADDR_BOUND + m, 0);
        end
        setup_queues(0, 3);
        for (int i = 0; i < 40; i++) begin
            void'(send_random(0, 3, 1, 300));
        end
        void'(u_tm.send(0, terminal_of(0, 0, 0)));
        void'(u_tm.send(2048, terminal_of(0, 0, 0)));
        void'(u_tm.send(100, terminal_of(9, 0, 7)));
        drain();
        check_status();
        clear_status();
        check_status();

        // Each CONTROL write with bit 0 set clears once, and the access right
        // after it reads the counters
        step_name = "clear once";
        set_terminal(terminal_of(2, classes, 6), 2, classes, 1'b1);
        for (int i = 0; i < 2; i++) begin
            reg_write(ADDR_CONTROL, 1);
            clear_status_expectation();
            counted_traffic();
            check_status();
            expect_maxima();
            reg_expect(ADDR_CONTROL, 1);
        end
        reg_write(ADDR_CONTROL, 'hFFFF_FFFE);
        counted_traffic();
        check_status();
        expect_maxima();
        reg_expect(ADDR_CONTROL, 0);

        // Hop counts, passing frames and responses of other nodes
        step_name = "ring forwarding";
        for (int hop = 1; hop < 64; hop += 9) begin
            u_ring.pass_through(RING_READ, hop, ADDR_PAYLOAD + 1, 0);
            u_ring.pass_through(RING_WRITE, hop, ADDR_TERMINAL + 40, 'h8F);
        end
        u_ring.pass_through(RING_WRITE, 63, ADDR_CONTROL, 1);
        u_ring.pass_through(RING_RESPONSE, 0, ADDR_TERMINAL + 40, 'h8F);
        u_ring.pass_through(RING_RESPONSE, 2, 'h1234, 'hCAFE);
        u_ring.pass_through(0, 0, 'h0000, 0);
        u_ring.pass_through(0, 17, ADDR_TERMINAL + 40, 'h8F);
        reg_expect(ADDR_TERMINAL + 40, int'(term_entry[40]));

        // Runs of other lengths are discarded
        step_name = "cut frames";
        for (int length = 1; length <= 10; length++) begin
            if (length == 7) begin
                continue;
            end
            bytes.delete();
            bytes.push_back(8'(RING_WRITE << 6));
            bytes.push_back(8'h00);
            bytes.push_back(8'd41);
            for (int i = 3; i < length; i++) begin
                bytes.push_back(8'h8F);
            end
            while (bytes.size() > length) begin
                void'(bytes.pop_back());
            end
            u_ring.send_ignored(bytes, 3);
            ring_cycles(20);
        end
        reg_expect(ADDR_TERMINAL + 41, int'(term_entry[41]));

        // Frames behind an access, on both sides of the response's last byte
        step_name = "frames during an access";
        for (int follower = 0; follower < 4; follower++) begin
            frames_behind_access(ADDR_BOUND + 12, ADDR_BOUND + 13, follower);
            frames_behind_access(ADDR_TERMINAL + 42, ADDR_TERMINAL + 43, follower);
        end
        check_status();

        // A write just before a core reset is lost, and the first access
        // after the clear reads the reset value
        step_name = "write before a core reset";
        addresses = '{ADDR_PAYLOAD + 6, ADDR_BOUND + 14, ADDR_WEIGHT + 8 * 11 + 2};
        foreach (addresses[i]) begin
            int reset_value;
            reset_value = i == 0 ? DEFAULT_PAYLOAD[6] : i == 1 ? DEFAULT_BOUND : 1 << 2;
            value = $urandom;
            while ((value & register_mask(addresses[i])) == reset_value) begin
                value = $urandom;
            end
            reg_write(addresses[i], value);
            cycles(i == 0 ? 0 : 40 * i);
            assert_core_reset();
            cycles(8);
            release_core_reset();
            wait_until_cycle(FIRST_ACCEPT + 4);
            reg_expect(addresses[i], reset_value);
        end
        check_status();
    endtask

    // =======================================================================
    // Ring at other clock ratios
    // =======================================================================
    // The crossing is asynchronous, so the handshake must hold whatever the
    // ratio of the clocks. A slow ring clock gets the shortest form of each
    // step.
    // One run steps the ring clock through the periods of RING_RATIO_NS, with
    // the ring idle across each change of period.
    task automatic run_ring_ratios();
        foreach (RING_RATIO_NS[i]) begin
            if (i > 0) begin
                ring_cycles(4);
                ring_period_ns = RING_RATIO_NS[i];
                ring_cycles(4);
            end
            run_ring_ratio();
        end
    endtask

    // Core cycles from the request's last byte to a ring reset, at most.
    // At ring clocks near the core clock and faster, the core takes the
    // request within five cycles of that byte, and the response is out
    // within about 20.
    localparam int CUT_LAST_CYCLE     = 40;
    localparam int CUT_FIRST_TERMINAL = 960;

    task automatic run_ring_ratio();
        bit slow;
        int rounds;
        int terminal;
        longint margin;
        slow = ring_period_ns > 50.0;
        rounds = slow ? 1 : 4;
        info($sformatf("ring_clk period %0.2f ns, %0.3f core clock periods, responses within %0d ring cycles",
                       ring_period_ns, ring_period_ns / clk_period_ns, u_ring.response_limit()));

        step_name = "read back";
        for (int m = 0; m < MODCODS; m += slow ? 15 : 5) begin
            reg_expect(ADDR_BOUND + m, DEFAULT_BOUND);
            reg_write(ADDR_BOUND + m, fresh_data(ADDR_BOUND + m));
            reg_expect(ADDR_BOUND + m, bound[m]);
            reg_write(ADDR_BOUND + m, DEFAULT_BOUND);
            reg_write(ADDR_WEIGHT + 8 * m + 1, fresh_data(ADDR_WEIGHT + 8 * m + 1));
            reg_expect(ADDR_WEIGHT + 8 * m + 1, weight[m][1]);
        end
        for (int i = 0; i < (slow ? 2 : 6); i++) begin
            terminal = random_range(0, TERMINALS - 1);
            reg_write(ADDR_TERMINAL + terminal, fresh_data(ADDR_TERMINAL + terminal));
            reg_expect(ADDR_TERMINAL + terminal, int'(term_entry[terminal]));
        end
        u_ring.expect_access(RING_READ, 'h0800, 0, STATUS_NOT_DECODED, 0);
        u_ring.expect_access(RING_WRITE, ADDR_STATUS, 'h55, STATUS_NOT_DECODED, 0);

        // The bytes of a frame close behind a write shift into the node
        // while the core samples the held request, address and data
        step_name = "held write";
        for (int round = 0; round < rounds; round++) begin
            for (int gap = 1; gap <= (slow ? 1 : 3); gap++) begin
                frame_behind_access(ADDR_BOUND + 9, ADDR_BOUND + 10, gap, 3, RING_WRITE, margin);
                frame_behind_access(ADDR_TERMINAL + 44, ADDR_TERMINAL + 45, gap, 1, RING_WRITE, margin);
            end
        end

        // A request that arrives as the response ends can be taken while the
        // core still acknowledges the access before it
        step_name = "frames during an access";
        for (int round = 0; round < rounds; round++) begin
            for (int follower = 0; follower < (round == 0 && !slow ? 4 : 1); follower++) begin
                if (!slow) begin
                    frames_behind_access(ADDR_BOUND + 12, ADDR_BOUND + 13, follower);
                end
                frames_behind_access(ADDR_TERMINAL + 42, ADDR_TERMINAL + 43, follower);
            end
        end

        step_name = "ring reset";
        ring_reset_in_access(900, 'h8A, 2);

        // The request falls at every core cycle of the access, from before
        // the core takes it until its response is out, so that the core sees
        // it lost while it decodes a register write and while a terminal
        // write waits for the map. The first request after the release must
        // still be answered.
        if (!slow) begin
            bit terminal_done;
            bit register_done;
            step_name = "ring reset at each core cycle of an access";
            terminal_done = 1'b0;
            register_done = 1'b0;
            for (int offset = 0; offset <= CUT_LAST_CYCLE && !(terminal_done && register_done); offset++) begin
                ring_reset_in_write(ADDR_TERMINAL + CUT_FIRST_TERMINAL + 2 * offset, 'h80 | offset, 1, offset,
                                    terminal_done);
                ring_reset_in_write(ADDR_BOUND + 12, 'h100 + offset, 1, offset, register_done);
            end
            if (!(terminal_done && register_done)) begin
                fail($sformatf("bench fault: writes still cut by a ring reset %0d core cycles after the request",
                               CUT_LAST_CYCLE));
            end
        end

        step_name = "traffic";
        setup_queues(0, slow ? 0 : 3);
        clear_status();
        for (int i = 0; i < 200; i++) begin
            void'(send_random(0, slow ? 0 : 3, 1, 370));
        end
        drain();
        check_status();
    endtask

    // =======================================================================
    // Drops and ACM overflow
    // =======================================================================
    task automatic run_drops();
        int lengths [$];
        int terminal;
        int handles [$];
        int dropped;
        int value;
        int reduced_payload = 400;
        setup_queues(0, MODCODS - 1);
        set_terminal(terminal_of(2, 0, 7), 2, 0, 1'b0);
        set_terminal(terminal_of(3, classes, 7), 3, classes, 1'b1);
        set_terminal(terminal_of(4, classes, 6), 4, classes, 1'b0);
        clear_status();

        // Each reason, and the first that applies when several do
        step_name = "drop reasons";
        for (int m = 0; m < MODCODS; m++) begin
            void'(u_tm.send(0, terminal_of(m, 0, 0)));
            void'(u_tm.send(payload[m], terminal_of(m, 1, 0)));
            void'(u_tm.send(payload[m] + 1, terminal_of(m, 1, 0)));
        end
        lengths = '{2047, 2048, 2049, 4095, 'h8000, 'hFFFF, 'h8000 + 100};
        foreach (lengths[i]) begin
            void'(u_tm.send(lengths[i], terminal_of(15, 0, 0)));
        end
        for (int i = 0; i < 20; i++) begin
            void'(u_tm.send(random_range(0, 2), terminal_of(2, 0, 7)));
            void'(u_tm.send(random_range(370, 380), terminal_of(2, 0, 7)));
            void'(u_tm.send(random_range(0, 800), terminal_of(3, classes, 7)));
            void'(u_tm.send(random_range(0, 1300), terminal_of(4, classes, 6)));
            void'(u_tm.send(random_range(1, 400), random_range(0, TERMINALS - 1)));
        end
        drain();
        check_status();

        // Bursts of six are absorbed and the seventh is lost
        step_name = "ACM bursts";
        for (int burst = 5; burst <= 8; burst++) begin
            longint start;
            longint lost;
            lost = u_acm.overflow_count;
            start = core_cycle + 10;
            for (int i = 0; i < burst; i++) begin
                u_acm.send(terminal_of(10 + i % 4, 3, 5 + i / 4), (i + burst) % 16, start + i);
            end
            cycles(60);
            expect_equal($sformatf("updates lost from a burst of %0d in the bench model", burst),
                         u_acm.overflow_count - lost, burst == 7 || burst == 8 ? 1 : 0);
            for (int i = 0; i < burst; i++) begin
                terminal = terminal_of(10 + i % 4, 3, 5 + i / 4);
                reg_expect(ADDR_TERMINAL + terminal, int'(term_entry[terminal]));
            end
        end

        // One update every three cycles never overflows
        step_name = "ACM rate";
        for (int i = 0; i < 60; i++) begin
            u_acm.send(terminal_of(i % 16, 4, 5), i % 16, core_cycle + 10 + 3 * i);
        end
        cycles(260);
        expect_equal("ACM updates lost at one every three cycles", u_acm.overflow_count, 2);
        check_status();

        // More than 2,048 drops at the append. Each round queues long packets
        // behind a stalled framer, where MODCOD 15 stops once its entries are
        // taken, then lowers PAYLOAD under them. A last packet of the reduced
        // payload is appended and closes full, which settles the drops.
        step_name = "append drops";
        append_drops_allowed = 1'b1;
        for (int round = 0; round < 3; round++) begin
            u_framer.ready_mode = u_framer.READY_LOW;
            for (int i = 0; i < 1000; i++) begin
                handles.push_back(u_tm.send(random_range(reduced_payload + 1, 900), terminal_of(15, 0, 0)));
            end
            void'(u_tm.send(reduced_payload, terminal_of(15, 0, 0)));
            wait_accepted(4000);
            cycles(20);
            reg_write(ADDR_PAYLOAD + 15, reduced_payload);
            u_framer.ready_mode = u_framer.READY_HIGH;
            drain(10000);
            reg_write(ADDR_PAYLOAD + 15, DEFAULT_PAYLOAD[15]);
        end
        append_drops_allowed = 1'b0;
        dropped = 0;
        foreach (handles[i]) begin
            if (packet_of(handles[i]) != null && packet_of(handles[i]).state == DROPPED) begin
                dropped++;
            end
        end
        if (dropped <= 2048) begin
            fail($sformatf("only %0d packets dropped at the append, the step needs more than 2048", dropped));
        end
        reg_read(ADDR_STATUS + ST_DROP_APPEND, value);
        expect_equal("DROP_APPEND", value, dropped);
        check_status();
    endtask
