// ===========================================================================
// valance_sched_tb.sv
// Self-checking top-level testbench of the packet scheduler
// ===========================================================================
// The design file names the top and its CLASSES, as it does for the RTL
`ifndef VALANCE_SCHED_TOP
`define VALANCE_SCHED_TOP valance_sched
`endif
`ifndef VALANCE_SCHED_CLASSES
`define VALANCE_SCHED_CLASSES 3
`endif

module valance_sched_tb;

    timeunit 1ns;
    timeprecision 1ps;

    import bench_pkg::*;
    import scoreboard_pkg::*;

    // =======================================================================
    // Clocks, resets and the design
    // =======================================================================
    logic        clk = 1'b0;
    logic        ring_clk = 1'b0;
    logic        rst_n = 1'b0;
    logic        ring_rst_n = 1'b0;

    logic        tm_valid;
    logic [63:0] tm_desc;
    logic        tm_ready;
    logic        acm_valid;
    logic [15:0] acm_update;
    logic        fr_valid;
    logic [47:0] fr_data;
    logic        fr_ready;
    logic        ring_in_valid;
    logic [7:0]  ring_in_data;
    logic        ring_out_valid;
    logic [7:0]  ring_out_data;
    logic        test_mode = 1'b0;
    logic        scan_en = 1'b0;
    logic [9:0]  scan_in = '0;
    logic [9:0]  scan_out;

    `VALANCE_SCHED_TOP dut (
        .clk            (clk),
        .rst_n          (rst_n),
        .tm_valid       (tm_valid),
        .tm_desc        (tm_desc),
        .tm_ready       (tm_ready),
        .acm_valid      (acm_valid),
        .acm_update     (acm_update),
        .fr_valid       (fr_valid),
        .fr_data        (fr_data),
        .fr_ready       (fr_ready),
        .ring_clk       (ring_clk),
        .ring_rst_n     (ring_rst_n),
        .ring_in_valid  (ring_in_valid),
        .ring_in_data   (ring_in_data),
        .ring_out_valid (ring_out_valid),
        .ring_out_data  (ring_out_data),
        .test_mode      (test_mode),
        .scan_en        (scan_en),
        .scan_in        (scan_in),
        .scan_out       (scan_out)
    );

    tm_driver u_tm (
        .tm_valid (tm_valid),
        .tm_desc  (tm_desc),
        .tm_ready (tm_ready)
    );

    acm_driver u_acm (
        .acm_valid  (acm_valid),
        .acm_update (acm_update)
    );

    framer_model u_framer (
        .fr_valid (fr_valid),
        .fr_data  (fr_data),
        .fr_ready (fr_ready)
    );

    ring_master u_ring (
        .ring_clk       (ring_clk),
        .ring_in_valid  (ring_in_valid),
        .ring_in_data   (ring_in_data),
        .ring_out_valid (ring_out_valid),
        .ring_out_data  (ring_out_data)
    );

    // Agents act on each falling edge, so that no cycle needs a time step of
    // its own for them. They act 1 ps after the edge when a reset changes on
    // it, so that the reset has reached the outputs, and when an edge of the
    // other clock comes at the same time, so that random numbers are drawn in
    // a fixed order with the processes woken by that edge.
    int     reset_changes = 0;
    longint core_edge_ps [2] = '{0, 0};
    longint ring_edge_ps [2] = '{0, 0};

    function automatic longint now_ps();
        return longint'($realtime * 1000.0 + 0.5);
    endfunction

    always @(negedge clk) begin
        if (reset_changes > 0 || now_ps() == ring_edge_ps[0] || now_ps() == ring_edge_ps[1]) begin
            #0.001;
        end
        if (!rst_n) begin
            core_in_reset = 1'b1;
        end else begin
            core_cycle++;
        end
        u_framer.tick();
        u_tm.tick();
        u_acm.tick();
    end

    always @(negedge ring_clk) begin
        if (reset_changes > 0 || now_ps() == core_edge_ps[0] || now_ps() == core_edge_ps[1]) begin
            #0.001;
        end
        if (!ring_rst_n) begin
            ring_in_reset = 1'b1;
        end else begin
            ring_cycle++;
        end
        u_ring.tick();
    end

    // =======================================================================
    // Run control
    // =======================================================================
    string  test = "workload";
    int     seed = 1;
    real    watchdog_us = 2000.0;
    bit     finished = 0;

    // Workload figures
    real    throughput_mpps = 0.0;
    int     pick_interval_cycles = 0;
    int     enqueue_latency_cycles = 0;
    bit     figures_valid = 0;

    task automatic finish_run();
        if (finished) begin
            return;
        end
        finished = 1'b1;
        if (figures_valid) begin
            $display("FIGURE throughput_mpps %0.3f", throughput_mpps);
            $display("FIGURE pick_interval_cycles %0d", pick_interval_cycles);
            $display("FIGURE enqueue_latency_cycles %0d", enqueue_latency_cycles);
        end
        if (errors > error_limit) begin
            $display("[%s] %0d more errors not shown", test, errors - error_limit);
        end
        $display("[%s] %0d frames, %0d handles, %0d descriptors accepted, longest ring response %0d cycles, %0d errors",
                 test, frames_total, handles_total, u_tm.accepted_count, u_ring.longest_response, errors);
        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL");
        end
        $finish(0);
    endtask

    task automatic watchdog();
        #(watchdog_us * 1000.0);
        fail($sformatf("watchdog: run still going after %0.0f us", watchdog_us));
        finish_run();
    endtask

    always @(posedge clk) begin
        if (errors >= error_limit && !run_to_end && !finished) begin
            info("error limit reached");
            finish_run();
        end
    end

    // =======================================================================
    // Waits
    // =======================================================================
    task automatic cycles(int count);
        repeat (count) @(posedge clk);
    endtask

    task automatic ring_cycles(int count);
        repeat (count) @(posedge ring_clk);
    endtask

    task automatic wait_until_cycle(longint cycle);
        while (core_in_reset || core_cycle < cycle) begin
            @(posedge clk);
        end
    endtask

    // The longer waits and checks run in one process, so that each is built
    // once however many steps call it.
    localparam int SERVICE_DRAIN    = 1;
    localparam int SERVICE_ACCEPTED = 2;
    localparam int SERVICE_STATUS   = 3;

    int service_code [$];
    int service_argument [$];
    int service_id [$];
    int next_service = 0;
    bit service_done [int];

    initial begin
        forever begin
            while (service_id.size() == 0) begin
                @(posedge clk);
            end
            case (service_code[0])
                SERVICE_DRAIN:    drain_now(service_argument[0]);
                SERVICE_ACCEPTED: wait_accepted_now(service_argument[0]);
                default:          check_status_now(service_argument[0] != 0);
            endcase
            service_done[service_id[0]] = 1'b1;
            void'(service_code.pop_front());
            void'(service_argument.pop_front());
            void'(service_id.pop_front());
        end
    end

    task automatic service(int code, int argument);
        int id;
        id = next_service++;
        service_code.push_back(code);
        service_argument.push_back(argument);
        service_id.push_back(id);
        while (!service_done.exists(id)) begin
            @(posedge clk);
        end
        service_done.delete(id);
    endtask

    task automatic drain(int limit = 20000);
        service(SERVICE_DRAIN, limit);
    endtask

    task automatic wait_accepted(int limit = 5000);
        service(SERVICE_ACCEPTED, limit);
    endtask

    task automatic check_status(bit drained = 1'b1);
        service(SERVICE_STATUS, drained);
    endtask

    // Every descriptor sent is accepted and every accepted packet is out
    task automatic drain_now(int limit);
        int waited;
        waited = 0;
        while ((u_tm.backlog() > 0 || pending_count > 0) && waited < limit) begin
            @(posedge clk);
            waited++;
        end
        if (u_tm.backlog() > 0) begin
            fail($sformatf("%0d descriptors still not accepted after %0d cycles", u_tm.backlog(), limit));
            u_tm.flush();
        end
        if (pending_count > 0) begin
            settle_ambiguous();
        end
        if (pending_count > 0) begin
            fail($sformatf("%0d packets missing at the framer after %0d cycles", pending_count, limit));
            report_missing(8);
        end
    endtask

    task automatic wait_accepted_now(int limit);
        int waited;
        waited = 0;
        while (u_tm.backlog() > 0 && waited < limit) begin
            @(posedge clk);
            waited++;
        end
        if (u_tm.backlog() > 0) begin
            fail($sformatf("%0d descriptors still not accepted after %0d cycles", u_tm.backlog(), limit));
        end
    endtask

    // =======================================================================
    // Resets
    // =======================================================================
    // A reset change is announced before the edge that takes it and stays
    // announced until the agents have acted 1 ps after that edge.
    task automatic reset_change_due();
        reset_changes++;
    endtask

    task automatic reset_change_done();
        fork
            begin
                #0.001;
                reset_changes--;
            end
        join_none
    endtask

    task automatic assert_core_reset();
        reset_change_due();
        @(negedge clk);
        rst_n = 1'b0;
        core_reset_taken();
        reset_change_done();
    endtask

    task automatic core_reset_taken();
        core_in_reset = 1'b1;
        core_epoch++;
        order_pkg::cut();
        scoreboard_pkg::core_reset();
        u_framer.core_reset();
        u_tm.flush();
        u_acm.flush();
        reset_config_model();
    endtask

    // With test_mode high rst_n reaches the flip-flops without the
    // synchronizer, so a low level between two rising edges clears the core
    // and releases it in the same cycle, which is cycle 0 of the count.
    // test_mode changes only while both resets have been high for more than
    // two edges of their clocks, where it switches no reset.
    task automatic core_reset_pulse_in_test_mode();
        @(negedge clk);
        test_mode = 1'b1;
        reset_change_due();
        @(negedge clk);
        rst_n = 1'b0;
        core_reset_taken();
        reset_change_done();
        #(clk_period_ns / 4.0);
        rst_n = 1'b1;
        core_cycle = 0;
        core_in_reset = 1'b0;
        cycles(3);
        @(negedge clk);
        test_mode = 1'b0;
    endtask

    task automatic release_core_reset();
        reset_change_due();
        @(negedge clk);
        rst_n = 1'b1;
        core_cycle = -3;
        core_in_reset = 1'b0;
        reset_change_done();
    endtask

    // The reset is asynchronous, and a cut can be placed at a core clock edge
    task automatic assert_ring_reset(bit at_core_edge = 1'b0);
        reset_change_due();
        if (at_core_edge) begin
            @(negedge clk);
        end else begin
            @(negedge ring_clk);
        end
        ring_rst_n = 1'b0;
        ring_in_reset = 1'b1;
        ring_epoch++;
        u_ring.flush();
        reset_change_done();
    endtask

    // A frame may start at the third rising edge after the release, so two
    // idle cycles are queued ahead of anything sent.
    task automatic release_ring_reset();
        reset_change_due();
        @(negedge ring_clk);
        ring_rst_n = 1'b1;
        ring_in_reset = 1'b0;
        u_ring.after_reset = 1'b1;
        for (int i = 0; i < 2; i++) begin
            u_ring.slot_valid.push_back(1'b0);
            u_ring.slot_data.push_back(8'($urandom));
            u_ring.slot_action.push_back(0);
            u_ring.slot_frame.push_back('0);
        end
        reset_change_done();
    endtask

    // =======================================================================
    // Register access
    // =======================================================================
    task automatic reg_write(int address, int data);
        u_ring.write(address, data);
    endtask

    task automatic reg_read(input int address, output int value);
        u_ring.read(address, value);
    endtask

    task automatic reg_expect(int address, int expected);
        int value;
        u_ring.read(address, value);
        if (value != expected) begin
            fail($sformatf("register %04h reads %08h, expected %08h", address, value, expected));
        end
    endtask

    task automatic set_terminal(int terminal, int modcod, int service_class, bit enable);
        reg_write(ADDR_TERMINAL + terminal, int'(make_entry(modcod, service_class, enable)));
    endtask

    // One enabled terminal for each queue of the MODCODs given
    task automatic setup_queues(int first_modcod, int last_modcod);
        for (int m = first_modcod; m <= last_modcod; m++) begin
            for (int c = 0; c < classes; c++) begin
                set_terminal(terminal_of(m, c, 0), m, c, 1'b1);
            end
        end
    endtask

    task automatic set_bounds(int first_modcod, int last_modcod, int value);
        for (int m = first_modcod; m <= last_modcod; m++) begin
            reg_write(ADDR_BOUND + m, value);
        end
    endtask

    task automatic clear_status();
        int value;
        reg_write(ADDR_CONTROL, 1);
        clear_status_expectation();
        reg_read(ADDR_CONTROL, value);
        reg_write(ADDR_CONTROL, 0);
        reg_expect(ADDR_CONTROL, 0);
    endtask

    // Status registers against the counts since the last clear, with the
    // block idle
    task automatic check_status_now(bit drained);
        int value;
        for (int i = 0; i < STATUS_COUNT; i++) begin
            reg_read(ADDR_STATUS + i, value);
            case (i)
                ST_MAX_PICK: begin
                    if (value != 0 && value != PICK_INTERVAL) begin
                        fail($sformatf("MAX_PICK reads %0d, expected %0d", value, PICK_INTERVAL));
                    end
                end
                ST_MAX_ENQUEUE: begin
                    if (value != 0 && value != ENQUEUE_LATENCY) begin
                        fail($sformatf("MAX_ENQUEUE reads %0d, expected %0d", value, ENQUEUE_LATENCY));
                    end
                end
                ST_FREE_ROWS: begin
                    if (drained && value != ROWS) begin
                        fail($sformatf("FREE_ROWS reads %0d with the block idle, expected %0d", value, ROWS));
                    end
                end
                default: begin
                    if (value < expect_low[i] || value > expect_high[i]) begin
                        if (expect_low[i] == expect_high[i]) begin
                            fail($sformatf("%s reads %0d, expected %0d", status_name(i), value, expect_low[i]));
                        end else begin
                            fail($sformatf("%s reads %0d, expected %0d to %0d", status_name(i), value,
                                           expect_low[i], expect_high[i]));
                        end
                    end
                end
            endcase
        end
    endtask

    // =======================================================================
    // Traffic
    // =======================================================================
    // Descriptor for a random enabled queue among the MODCODs given
    function automatic int send_random(int first_modcod, int last_modcod, int low, int high,
                                       longint not_before = 0);
        int m;
        int c;
        m = random_range(first_modcod, last_modcod);
        c = random_range(0, classes - 1);
        return u_tm.send(random_length(m, low, high), terminal_of(m, c, 0), not_before);
    endfunction

    // =======================================================================
    // Power-up
    // =======================================================================
    // Both resets start asserted. The ring is released first so that a
    // request can be answered not ready while the terminal map is cleared.
    task automatic power_up();
        int status;
        int value;
        bit answered;
        rst_n = 1'b0;
        ring_rst_n = 1'b0;
        reset_config_model();
        start_board();
        cycles(6);
        release_ring_reset();
        release_core_reset();
        wait_until_cycle(200);
        u_ring.access(RING_READ, ADDR_TERMINAL + 5, 0, status, value, answered);
        if (!answered || status != STATUS_NOT_READY) begin
            fail($sformatf("read during the clear answered %0d with status %0d, expected not ready",
                           answered, status));
        end
        wait_until_cycle(FIRST_ACCEPT + 4);
        detect_classes();
    endtask

    // CLASSES is the sizing parameter, seen as the WEIGHT addresses decoded
    task automatic detect_classes();
        int status;
        int value;
        bit answered;
        classes = 3;
        for (int c = 3; c <= 5; c++) begin
            u_ring.access(RING_READ, ADDR_WEIGHT + c, 0, status, value, answered);
            if (answered && status == STATUS_DONE) begin
                classes = c + 1;
                if (value != (1 << c)) begin
                    fail($sformatf("WEIGHT (0, %0d) resets to %0d, expected %0d", c, value, 1 << c));
                end
            end else begin
                break;
            end
        end
        if (classes > 5) begin
            fail($sformatf("WEIGHT decoded for class %0d, beyond the range of CLASSES", classes - 1));
        end
        info($sformatf("CLASSES = %0d (%0d queues)", classes, queue_count()));
    endtask

    `include "tb/bench_tests.svh"
    `include "tb/model_run.svh"

    // =======================================================================
    // Dispatch
    // =======================================================================
    initial begin
        if ($value$plusargs("period_ns=%f", clk_period_ns)) begin
        end
        if ($value$plusargs("test=%s", test)) begin
        end
        // The ratio run starts near the core clock
        if (test == "ring_ratios") begin
            ring_period_ns = RING_RATIO_NS[0];
        end
        if ($value$plusargs("ring_ns=%f", ring_period_ns)) begin
        end
        if ($value$plusargs("seed=%d", seed)) begin
        end
        if ($value$plusargs("errors=%d", error_limit)) begin
        end
        trace = $test$plusargs("trace");
        test_name = test;
        void'($urandom(seed));
        fork
            forever begin
                core_edge_ps = '{now_ps(), now_ps() + longint'(clk_period_ns * 500.0 + 0.5)};
                #(clk_period_ns / 2.0) clk = ~clk;
            end
            forever begin
                ring_edge_ps = '{now_ps(), now_ps() + longint'(ring_period_ns * 500.0 + 0.5)};
                #(ring_period_ns / 2.0) ring_clk = ~ring_clk;
            end
        join_none

        case (test)
            "workload":    watchdog_us = 1200.0;
            "stalls":      watchdog_us = 1600.0;
            "resets":      watchdog_us = 1200.0;
            "review":      watchdog_us = 1200.0;
            "ring":        watchdog_us = 2000.0;
            "drops":       watchdog_us = 1200.0;
            "closes":      watchdog_us = 1500.0;
            "ring_ratios": watchdog_us = 4000.0;
            default:       watchdog_us = 900.0;
        endcase
        fork
            watchdog();
        join_none

        power_up();
        case (test)
            "workload":    run_workload();
            "resets":      run_resets();
            "hazards":     run_hazards();
            "review":      run_review();
            "store_full":  run_store_full();
            "stalls":      run_stalls();
            "closes":      run_closes();
            "ring":        run_ring();
            "drops":       run_drops();
            "model":       run_model();
            "ring_ratios": run_ring_ratios();
            default:       fail($sformatf("unknown test %s", test));
        endcase
        finish_run();
    end

endmodule
