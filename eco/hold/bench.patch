--- a/tb/bench_pkg.sv
+++ b/tb/bench_pkg.sv
@@ -33,6 +33,7 @@
     localparam int ADDR_BOUND    = 'h0420;
     localparam int ADDR_WEIGHT   = 'h0500;
     localparam int ADDR_CONTROL  = 'h0600;
+    localparam int ADDR_INGRESS  = 'h0601;
     localparam int ADDR_STATUS   = 'h0700;
 
     localparam int ST_PICKS          = 0;
@@ -57,6 +58,12 @@
     localparam int REASON_LATENCY = 2;
     localparam int REASON_LIST    = 3;
 
+    // INGRESS bits. The response of an INGRESS write gives back these two
+    // bits of the data and 0 above them (interface, section 7.3).
+    localparam int INGRESS_HOLD  = 'h1;
+    localparam int INGRESS_EMPTY = 'h2;
+    localparam int INGRESS_BITS  = 'h3;
+
     localparam int RING_READ     = 1;
     localparam int RING_WRITE    = 2;
     localparam int RING_RESPONSE = 3;
--- a/tb/bench_tests.svh
+++ b/tb/bench_tests.svh
@@ -300,12 +300,13 @@
             fail("register write during the clear not answered not ready");
         end
         wait_until_cycle(FIRST_ACCEPT + 4);
-        if (u_tm.first_ready != FIRST_ACCEPT) begin
-            fail($sformatf("tm_ready first high in cycle %0d, expected %0d", u_tm.first_ready, FIRST_ACCEPT));
+        if (packet_of(handle) != null) begin
+            fail("descriptor waiting through the clear accepted with HOLD set");
         end
+        open_ingress();
         first = packet_of(handle);
-        if (first == null || first.accepted != FIRST_ACCEPT) begin
-            fail("descriptor waiting through the clear not accepted in cycle 1025");
+        if (first == null || first.accepted != u_tm.first_ready) begin
+            fail("descriptor waiting through the clear and the hold not accepted in the first cycle of tm_ready");
         end
         reg_expect(ADDR_TERMINAL + 300, 'h00);
         reg_expect(ADDR_TERMINAL + 301, 'h06);
@@ -320,6 +321,7 @@
         core_reset_in_traffic(1'b0);
         release_core_reset();
         wait_until_cycle(FIRST_ACCEPT + 4);
+        open_ingress();
         step_name = "traffic after reset";
         setup_queues(0, 7);
         u_framer.ready_mode = u_framer.READY_RANDOM;
@@ -370,10 +372,7 @@
         // The clear, as after any core reset
         u_ring.expect_access(RING_READ, ADDR_BOUND + PULSE_MODCOD, 0, STATUS_NOT_READY, 0);
         wait_until_cycle(FIRST_ACCEPT + 4);
-        if (u_tm.first_ready != FIRST_ACCEPT) begin
-            fail($sformatf("tm_ready first high in cycle %0d after the pulse, expected %0d", u_tm.first_ready,
-                           FIRST_ACCEPT));
-        end
+        open_ingress();
         reg_expect(ADDR_BOUND + PULSE_MODCOD, DEFAULT_BOUND);
         reg_expect(ADDR_WEIGHT + 8 * PULSE_MODCOD, 1);
         reg_expect(ADDR_TERMINAL + terminal_of(PULSE_MODCOD, 0, 0), 'h00);
@@ -398,6 +397,7 @@
         run_core_reset();
         run_ring_reset();
         core_reset_under_stalls();
+        run_ingress_hold();
     endtask
 
     // A core reset in bound-zero traffic behind a framer that stalls in
@@ -422,6 +422,7 @@
         cycles(20);
         release_core_reset();
         wait_until_cycle(FIRST_ACCEPT + 4);
+        open_ingress();
 
         step_name = "traffic after the reset under stalls";
         setup_queues(0, 3);
@@ -574,6 +575,62 @@
         end
     endtask
 
+    // Hazard 1 beside a queue that is not eligible. A MODCOD 5 packet waits
+    // with both entries of its MODCOD taken behind a stalled output, so the
+    // P0 in the append cycle after each pick finds no queue eligible while a
+    // queue is not empty. A packet of another MODCOD then becomes eligible
+    // at each cycle around that P0 and must be picked at the first P0 that
+    // sees it.
+    task automatic pick_beside_blocked_queue();
+        int first [$];
+        int second [$];
+        longint start;
+        step_name = "hazard 1 beside a queue that is not eligible";
+        for (int m = 4; m < MODCODS; m++) begin
+            set_terminal(terminal_of(m, 0, 0), m, 0, 1'b1);
+        end
+        set_bounds(5, MODCODS - 1, 0);
+        block_output(4);
+        for (int i = 0; i < 3; i++) begin
+            void'(u_tm.send(100, terminal_of(5, 0, 0), core_cycle + 12 * i));
+        end
+        wait_accepted();
+        cycles(60);
+
+        // MODCODs 6 to 15 in pairs, each pair twice, one entry a time
+        for (int trial = 0; trial < 10; trial++) begin
+            int modcod;
+            modcod = 6 + 2 * (trial % 5);
+            start = core_cycle + 4;
+            first.push_back(u_tm.send(random_range(1, 300), terminal_of(modcod, 0, 0), start));
+            second.push_back(u_tm.send(random_range(1, 300), terminal_of(modcod + 1, 0, 0), start + 2 + trial));
+            wait_accepted();
+            cycles(40);
+        end
+        u_framer.ready_mode = u_framer.READY_HIGH;
+        drain();
+
+        foreach (first[i]) begin
+            packet a;
+            packet b;
+            longint first_pick;
+            longint second_pick;
+            a = packet_of(first[i]);
+            b = packet_of(second[i]);
+            if (a == null || b == null) begin
+                continue;
+            end
+            first_pick = a.accepted + PICK_DELAY;
+            second_pick = b.accepted + PICK_DELAY > first_pick + PICK_INTERVAL ? b.accepted + PICK_DELAY
+                                                                             : first_pick + PICK_INTERVAL;
+            if (a.pick_time != first_pick || b.pick_time != second_pick) begin
+                fail($sformatf("hazard 1 beside a blocked queue, second packet %0d cycles behind: picks at %0d and %0d, expected %0d and %0d",
+                               b.accepted - a.accepted, a.pick_time, b.pick_time, first_pick, second_pick));
+            end
+        end
+        set_bounds(5, MODCODS - 1, DEFAULT_BOUND);
+    endtask
+
     // Lookup against an ACM write of the same terminal, at each offset
     task automatic acm_lookup_sweep();
         int terminal;
@@ -781,6 +838,7 @@
         drain();
         order_pkg::stop();
         u_framer.ready_mode = u_framer.READY_HIGH;
+        pick_beside_blocked_queue();
 
         step_name = "hazard 3";
         acm_lookup_sweep();
@@ -1772,17 +1830,20 @@
             reg_expect(ADDR_SYMBOLS + m, DEFAULT_SYMBOLS[m]);
             reg_expect(ADDR_BOUND + m, DEFAULT_BOUND);
         end
-        for (int m = 0; m < MODCODS; m += 5) begin
+        // Every WEIGHT of every queue, so that a read of one queue's
+        // register through another queue's decode is seen
+        for (int m = 0; m < MODCODS; m++) begin
             for (int c = 0; c < 8; c++) begin
                 if (c < classes) begin
                     reg_expect(ADDR_WEIGHT + 8 * m + c, 1 << c);
-                end else begin
+                end else if (m % 5 == 0) begin
                     u_ring.expect_access(RING_READ, ADDR_WEIGHT + 8 * m + c, 0, STATUS_NOT_DECODED, 0);
                     u_ring.expect_access(RING_WRITE, ADDR_WEIGHT + 8 * m + c, 7, STATUS_NOT_DECODED, 0);
                 end
             end
         end
         reg_expect(ADDR_CONTROL, 0);
+        reg_expect(ADDR_INGRESS, INGRESS_EMPTY);
         for (int i = 0; i < STATUS_COUNT; i++) begin
             reg_expect(ADDR_STATUS + i, i == ST_FREE_ROWS ? ROWS : 0);
         end
@@ -1816,10 +1877,16 @@
         end
         reg_write(ADDR_CONTROL, 'hFFFF_FFFE);
         reg_expect(ADDR_CONTROL, 0);
+        for (int i = 0; i < 4; i++) begin
+            value = i < 2 ? i : $urandom;
+            ingress_write(value);
+            reg_expect(ADDR_INGRESS, INGRESS_EMPTY | (value & INGRESS_HOLD));
+        end
+        ingress_write(0);
 
         // Not decoded, and writes of read-only registers
         step_name = "not decoded";
-        addresses = '{'h0430, 'h04FF, 'h0580, 'h05FF, 'h0601, 'h06FF, 'h070F, 'h07FF, 'h0800, 'h1000,
+        addresses = '{'h0430, 'h04FF, 'h0580, 'h05FF, 'h0602, 'h06FF, 'h070F, 'h07FF, 'h0800, 'h1000,
                       'h4000, 'h8000, 'hFFFF};
         foreach (addresses[i]) begin
             u_ring.expect_access(RING_READ, addresses[i], 0, STATUS_NOT_DECODED, 0);
@@ -1927,6 +1994,7 @@
             release_core_reset();
             wait_until_cycle(FIRST_ACCEPT + 4);
             reg_expect(addresses[i], reset_value);
+            open_ingress();
         end
         check_status();
     endtask
--- a/tb/hold_tests.svh
+++ b/tb/hold_tests.svh
@@ -0,0 +1,589 @@
+// ===========================================================================
+// hold_tests.svh
+// Ingress hold and drain status of INGRESS
+// ===========================================================================
+
+    // =======================================================================
+    // Accesses at one phase of the two clocks
+    // =======================================================================
+    // The clocks come back to one phase every phase_period() ps. An access
+    // whose request starts at a falling ring edge of that phase is decoded a
+    // fixed number of core cycles after that edge, which the calibration
+    // reads from tm_ready with the port idle.
+    localparam int HOLD_PAIRS   = 40;
+    localparam int HOLD_BACKLOG = 70;
+    localparam int HOLD_BOUND   = 500;
+    localparam int DRAIN_READS  = 60;
+    localparam int SWEEP_LAST   = 25;
+
+    longint hold_decode_offset = 0;
+
+    // A cast from real rounds to the nearest integer
+    function automatic longint clock_ps(real period_ns);
+        return longint'(period_ns * 1000.0);
+    endfunction
+
+    function automatic longint time_ps();
+        return longint'($realtime * 1000.0);
+    endfunction
+
+    function automatic longint phase_period();
+        longint a;
+        longint b;
+        longint rest;
+        a = clock_ps(clk_period_ns);
+        b = clock_ps(ring_period_ns);
+        while (b != 0) begin
+            rest = a % b;
+            a = b;
+            b = rest;
+        end
+        return clock_ps(clk_period_ns) / a * clock_ps(ring_period_ns);
+    endfunction
+
+    function automatic longint phase_cycles();
+        return phase_period() / clock_ps(clk_period_ns);
+    endfunction
+
+    // The first falling ring edge of the period that no core edge meets
+    function automatic longint phase_offset();
+        for (longint t = clock_ps(ring_period_ns); t < phase_period(); t += clock_ps(ring_period_ns)) begin
+            if (t % (clock_ps(clk_period_ns) / 2) != 0) begin
+                return t;
+            end
+        end
+        return -1;
+    endfunction
+
+    function automatic bit ring_idle();
+        return u_ring.request_id.size() == 0 && u_ring.slot_valid.size() == 0 && !u_ring.access_open;
+    endfunction
+
+    // Next phase point with the ring idle, and the core cycle at it
+    task automatic phase_point(output longint point, output longint cycle);
+        if (phase_offset() < 0) begin
+            fail("bench fault: every falling ring edge meets a core edge");
+        end
+        while (!ring_idle()) begin
+            @(posedge ring_clk);
+        end
+        ring_cycles(4);
+        do begin
+            @(negedge ring_clk);
+        end while (time_ps() % phase_period() != phase_offset());
+        point = time_ps();
+        cycle = core_cycle;
+    endtask
+
+    task automatic access_at(input longint point, input int kind, input int data, output int value);
+        int status;
+        bit answered;
+        while (time_ps() < point) begin
+            @(negedge ring_clk);
+        end
+        if (time_ps() != point || !ring_idle()) begin
+            fail("bench fault: INGRESS access missed its phase point");
+        end
+        u_ring.access(kind, ADDR_INGRESS, data, status, value, answered);
+        if (!answered || status != STATUS_DONE || (kind == RING_WRITE && value != (data & INGRESS_BITS))) begin
+            fail($sformatf("%s of INGRESS answered %0d status %0d data %08h", kind == RING_READ ? "read" : "write",
+                           answered, status, value));
+        end
+    endtask
+
+    // =======================================================================
+    // Port history
+    // =======================================================================
+    function automatic bit ready_in(longint cycle);
+        return u_tm.ready_seen.exists(cycle) && u_tm.ready_seen[cycle];
+    endfunction
+
+    function automatic bit accepted_in(longint cycle);
+        return u_tm.accept_seen.exists(cycle) && u_tm.accept_seen[cycle];
+    endfunction
+
+    function automatic longint first_ready_level(longint from, bit level);
+        for (longint c = from; c <= core_cycle; c++) begin
+            if (u_tm.ready_seen.exists(c) && u_tm.ready_seen[c] == level) begin
+                return c;
+            end
+        end
+        return -1;
+    endfunction
+
+    // With rows free, tm_ready is high unless a descriptor was accepted in
+    // the cycle before
+    function automatic void expect_usual_ready(string what, longint first, longint last, longint reference,
+                                               string reference_name = "the decode cycle");
+        for (longint c = first; c <= last; c++) begin
+            if (!u_tm.ready_seen.exists(c) || ready_in(c) == accepted_in(c - 1)) begin
+                if (accepted_in(c - 1)) begin
+                    fail($sformatf("%s: tm_ready high in cycle %0d (%0d from %s) after an acceptance", what, c,
+                                   c - reference, reference_name));
+                end else begin
+                    fail($sformatf("%s: tm_ready low in cycle %0d (%0d from %s) after a cycle without an acceptance",
+                                   what, c, c - reference, reference_name));
+                end
+                return;
+            end
+        end
+    endfunction
+
+    function automatic void expect_ready_low(string what, longint first, longint last, longint reference,
+                                             string reference_name = "the decode cycle");
+        for (longint c = first; c <= last; c++) begin
+            if (!u_tm.ready_seen.exists(c) || ready_in(c)) begin
+                fail($sformatf("%s: tm_ready high in cycle %0d (%0d from %s)", what, c, c - reference,
+                               reference_name));
+                return;
+            end
+        end
+    endfunction
+
+    function automatic void expect_valid_high(string what, longint first, longint last);
+        for (longint c = first; c <= last; c++) begin
+            if (!u_tm.valid_seen.exists(c) || !u_tm.valid_seen[c]) begin
+                fail($sformatf("bench fault: %s: tm_valid low in cycle %0d", what, c));
+                return;
+            end
+        end
+    endfunction
+
+    // =======================================================================
+    // Calibration
+    // =======================================================================
+    // HOLD set and cleared with no descriptor at the port. tm_ready falls at
+    // the second edge after the decode cycle and rises at the second edge
+    // after that of the clear.
+    task automatic hold_calibration();
+        longint point;
+        longint anchor;
+        longint fell;
+        longint rose;
+        int value;
+        step_name = "hold calibration";
+        u_tm.clear_history();
+        phase_point(point, anchor);
+        u_tm.hold_state = u_tm.HOLD_UNKNOWN;
+        access_at(point, RING_WRITE, INGRESS_HOLD, value);
+        u_tm.hold_state = u_tm.HOLD_SET;
+        fell = first_ready_level(anchor, 1'b0);
+        if (fell < 0) begin
+            fail("tm_ready still high after HOLD was set");
+            return;
+        end
+        if (fell - 2 <= u_ring.access_last_core || fell - 2 >= u_ring.response_core) begin
+            fail($sformatf("tm_ready fell in cycle %0d, outside %0d to %0d of the write that set HOLD", fell,
+                           u_ring.access_last_core + 3, u_ring.response_core + 1));
+        end
+        expect_usual_ready("before the hold", anchor + 1, fell - 1, fell - 2);
+        hold_decode_offset = fell - 2 - anchor;
+        info($sformatf("INGRESS accesses decoded %0d core cycles after the phase point, %0d after the request's last byte and %0d before the response's first",
+                       hold_decode_offset, fell - 2 - u_ring.access_last_core, u_ring.response_core - fell + 2));
+
+        phase_point(point, anchor);
+        u_tm.hold_state = u_tm.HOLD_UNKNOWN;
+        access_at(point, RING_WRITE, 0, value);
+        u_tm.hold_state = u_tm.HOLD_CLEAR;
+        rose = first_ready_level(anchor, 1'b1);
+        expect_equal("cycle of the rise of tm_ready after HOLD was cleared, less the decode cycle", rose - anchor
+                     - hold_decode_offset, 2);
+    endtask
+
+    // =======================================================================
+    // Hold in traffic
+    // =======================================================================
+    // tm_valid is high from start to the hold, so a descriptor is accepted
+    // every other cycle. The parity puts an acceptance at the edge after the
+    // decode edge, or at the decode edge itself.
+    task automatic hold_in_traffic(int parity, bit stalled);
+        longint point;
+        longint anchor;
+        longint decode;
+        longint start;
+        int value;
+        int handles [$];
+        int accepted;
+        step_name = $sformatf("hold in traffic, parity %0d", parity);
+        if (stalled) begin
+            step_name = {step_name, ", framer held off"};
+            u_framer.ready_mode = u_framer.READY_LOW;
+        end
+        u_tm.clear_history();
+        u_tm.decoys = 1'b0;
+
+        phase_point(point, anchor);
+        point += 2 * phase_period();
+        anchor += 2 * phase_cycles();
+        decode = anchor + hold_decode_offset;
+        start = decode + 1 - 2 * HOLD_PAIRS - parity;
+        if (start <= core_cycle + 4) begin
+            fail("bench fault: traffic before the hold starts too late");
+        end
+        for (int i = 0; i < HOLD_BACKLOG; i++) begin
+            handles.push_back(send_random(0, 3, 1, 370, start));
+        end
+        u_tm.hold_state = u_tm.HOLD_UNKNOWN;
+        access_at(point, RING_WRITE, INGRESS_HOLD, value);
+        u_tm.hold_state = u_tm.HOLD_SET;
+
+        // Stop
+        expect_valid_high("traffic to the hold", start, core_cycle);
+        expect_usual_ready("up to the edge after the decode edge", start, decode + 1, decode);
+        expect_ready_low("from the second edge after the decode edge", decode + 2, core_cycle, decode);
+        if (parity == 0 && !accepted_in(decode + 1)) begin
+            fail("no descriptor accepted at the edge after the decode edge");
+        end else if (parity == 1 && accepted_in(decode + 1)) begin
+            fail("descriptor accepted at the edge after the decode edge, in the cycle after an acceptance");
+        end
+        if (u_tm.backlog() == 0) begin
+            fail("bench fault: backlog used up before the hold");
+        end
+
+        // Drain
+        if (stalled) begin
+            drain_while_stalled();
+            u_framer.ready_mode = u_framer.READY_RANDOM;
+        end
+        drain_to_empty();
+        u_framer.ready_mode = u_framer.READY_HIGH;
+        reg_expect(ADDR_STATUS + ST_FREE_ROWS, ROWS);
+        accepted = 0;
+        foreach (handles[i]) begin
+            packet item;
+            item = packet_of(handles[i]);
+            if (item != null && item.state != DELIVERED) begin
+                fail($sformatf("handle %0h accepted before the hold not delivered", handles[i]));
+            end
+            accepted += item != null;
+        end
+        info($sformatf("%0d descriptors accepted before the hold, %0d held at the port", accepted,
+                       u_tm.backlog()));
+
+        // Restart with the backlog at the port
+        u_tm.clear_history();
+        phase_point(point, anchor);
+        decode = anchor + hold_decode_offset;
+        u_tm.hold_state = u_tm.HOLD_UNKNOWN;
+        access_at(point, RING_WRITE, 0, value);
+        u_tm.hold_state = u_tm.HOLD_CLEAR;
+        expect_ready_low("hold before the clear takes effect", anchor, decode + 1, decode);
+        if (!ready_in(decode + 2) || !accepted_in(decode + 2)) begin
+            fail($sformatf("first acceptance after the clear of HOLD not at the second edge after the decode edge (tm_ready %0d, tm_valid %0d)",
+                           ready_in(decode + 2), u_tm.valid_seen.exists(decode + 2) && u_tm.valid_seen[decode + 2]));
+        end
+        wait_accepted();
+        drain();
+        u_tm.decoys = 1'b1;
+    endtask
+
+    // EMPTY reads 0 behind the stalled framer, a status clear leaves HOLD
+    // set, and so does a ring reset
+    task automatic drain_while_stalled();
+        int value;
+        for (int i = 0; i < 3; i++) begin
+            reg_read(ADDR_INGRESS, value);
+            if (value != INGRESS_HOLD) begin
+                fail($sformatf("INGRESS reads %0h behind the stalled framer with %0d packets inside, expected %0h",
+                               value, pending_count, INGRESS_HOLD));
+            end
+        end
+
+        reg_write(ADDR_CONTROL, 1);
+        clear_status_expectation();
+        reg_expect(ADDR_INGRESS, INGRESS_HOLD);
+        reg_expect(ADDR_STATUS + ST_ACCEPTED, 0);
+        reg_write(ADDR_CONTROL, 0);
+
+        assert_ring_reset();
+        ring_cycles(4);
+        release_ring_reset();
+        reg_expect(ADDR_INGRESS, INGRESS_HOLD);
+        if (pending_count == 0) begin
+            fail("bench fault: the stalled framer let every packet out");
+        end
+    endtask
+
+    // Reads of INGRESS until EMPTY. None may show EMPTY while a packet has not
+    // transferred in full, and every read whose request follows the last beat
+    // must.
+    task automatic drain_to_empty();
+        int value;
+        int queued;
+        int reads_inside;
+        bit empty_seen;
+        reads_inside = 0;
+        empty_seen = 1'b0;
+        for (int i = 0; i < DRAIN_READS && !empty_seen; i++) begin
+            queued = pending_count;
+            reg_read(ADDR_INGRESS, value);
+            if ((value & INGRESS_HOLD) == 0) begin
+                fail("HOLD reads 0 in the drain");
+            end
+            if ((value & INGRESS_EMPTY) != 0) begin
+                empty_seen = 1'b1;
+                if (pending_count > 0) begin
+                    fail($sformatf("EMPTY reads 1 with %0d packets not out in full", pending_count));
+                end
+            end else if (queued == 0) begin
+                fail("EMPTY reads 0 for an access requested after the last beat");
+                empty_seen = 1'b1;
+            end
+            reads_inside += pending_count > 0;
+        end
+        if (!empty_seen) begin
+            fail($sformatf("EMPTY still 0 after %0d reads in the drain, %0d packets inside", DRAIN_READS,
+                           pending_count));
+        end
+        if (reads_inside == 0) begin
+            fail("bench fault: no read of INGRESS while packets were inside");
+        end
+        info($sformatf("drain: %0d reads of INGRESS with packets inside, then EMPTY", reads_inside));
+    endtask
+
+    // =======================================================================
+    // EMPTY over the way of one packet
+    // =======================================================================
+    // The read's decode cycle comes k cycles after the acceptance. EMPTY must
+    // read 0 from the cycle after the acceptance edge to the cycle of the
+    // last beat's transfer, and 1 outside it.
+    function automatic longint last_beat_of(int handle);
+        for (int i = frame_log.size() - 1; i >= 0; i--) begin
+            for (int j = 0; j < frame_log[i].handles.size(); j++) begin
+                if (frame_log[i].handles[j] == handle) begin
+                    return frame_log[i].last_xfer;
+                end
+            end
+        end
+        return -1;
+    endfunction
+
+    task automatic empty_trial(input int k, input bit stalled, input longint point, input longint anchor,
+                               output bit beyond);
+        longint decode;
+        longint last_beat;
+        int value;
+        int handle;
+        int waited;
+        bit expected;
+        packet item;
+        beyond = 1'b0;
+        if (stalled) begin
+            u_framer.ready_mode = u_framer.READY_LOW;
+        end
+        decode = anchor + hold_decode_offset;
+        if (decode - k <= core_cycle + 2) begin
+            fail($sformatf("bench fault: EMPTY trial %0d planned in the past", k));
+            return;
+        end
+        handle = send_random(0, 3, 1, 370, decode - k);
+        access_at(point, RING_READ, 0, value);
+        u_framer.ready_mode = u_framer.READY_HIGH;
+        waited = 0;
+        while (pending_count > 0 && waited < 1000) begin
+            @(posedge clk);
+            waited++;
+        end
+        item = packet_of(handle);
+        if (item == null || item.accepted != decode - k || item.state != DELIVERED) begin
+            fail($sformatf("bench fault: packet of the EMPTY trial %0d not accepted in its cycle or not delivered", k));
+            return;
+        end
+        last_beat = last_beat_of(handle);
+        expected = !(item.accepted < decode && decode <= last_beat);
+        beyond = decode > last_beat;
+        if ((value & INGRESS_HOLD) != 0) begin
+            fail("HOLD reads 1 after it was cleared");
+        end
+        if (((value & INGRESS_EMPTY) != 0) != expected) begin
+            fail($sformatf("EMPTY reads %0d in the decode cycle %0d cycles after the acceptance edge, the last beat transferring %0d cycles after it",
+                           (value & INGRESS_EMPTY) != 0, k, last_beat - item.accepted));
+        end
+    endtask
+
+    // Trials two phase periods apart, so that each access has ended before
+    // the next
+    task automatic empty_sweep();
+        longint point;
+        longint anchor;
+        bit beyond;
+        int out;
+        step_name = "EMPTY over a packet's way";
+        set_bounds(0, 3, 0);
+        phase_point(point, anchor);
+        out = 0;
+        for (int k = -1; k <= SWEEP_LAST; k++) begin
+            point += 2 * phase_period();
+            anchor += 2 * phase_cycles();
+            empty_trial(k, 1'b0, point, anchor, beyond);
+            out += beyond;
+        end
+        if (out < 3) begin
+            fail($sformatf("bench fault: only %0d EMPTY trials read after the last beat", out));
+        end
+
+        // Beats held in the output with no row or block taken
+        step_name = "EMPTY behind a stalled framer";
+        point += 2 * phase_period();
+        anchor += 2 * phase_cycles();
+        empty_trial(60, 1'b1, point, anchor, beyond);
+    endtask
+
+    // =======================================================================
+    // Read-back
+    // =======================================================================
+    // Bit 1 is not written: a write of 1 leaves EMPTY at 0 with a packet
+    // inside, and a write of 0 leaves it at 1 with the block empty.
+    task automatic ingress_read_back();
+        step_name = "INGRESS read-back";
+        reg_expect(ADDR_INGRESS, INGRESS_EMPTY);
+        ingress_write('hFFFF_FFFF);
+        reg_expect(ADDR_INGRESS, INGRESS_EMPTY | INGRESS_HOLD);
+        ingress_write('hFFFF_FFFD);
+        reg_expect(ADDR_INGRESS, INGRESS_EMPTY | INGRESS_HOLD);
+        ingress_write('hFFFF_FFFE);
+        reg_expect(ADDR_INGRESS, INGRESS_EMPTY);
+
+        // A ring reset leaves HOLD clear, and tm_ready keeps the usual rule
+        assert_ring_reset();
+        ring_cycles(4);
+        release_ring_reset();
+        reg_expect(ADDR_INGRESS, INGRESS_EMPTY);
+
+        u_framer.ready_mode = u_framer.READY_LOW;
+        void'(u_tm.send(200, terminal_of(1, 0, 0)));
+        wait_accepted();
+        cycles(40);
+        ingress_write(INGRESS_EMPTY);
+        reg_expect(ADDR_INGRESS, 0);
+        ingress_write(INGRESS_EMPTY | INGRESS_HOLD);
+        reg_expect(ADDR_INGRESS, INGRESS_HOLD);
+        ingress_write(0);
+        u_framer.ready_mode = u_framer.READY_HIGH;
+        drain();
+        reg_expect(ADDR_INGRESS, INGRESS_EMPTY);
+    endtask
+
+    // =======================================================================
+    // test_mode
+    // =======================================================================
+    // test_mode takes the hold out of tm_ready at the next edge and back in
+    // at the edge after it falls, and bit 0 reads 0 while it is high. It
+    // changes with both resets long released, where it switches no reset.
+    task automatic hold_test_mode();
+        longint raised;
+        longint lowered;
+        int value;
+        step_name = "test_mode over the hold";
+        ingress_write(INGRESS_HOLD);
+        u_tm.clear_history();
+        u_tm.decoys = 1'b0;
+        for (int i = 0; i < 120; i++) begin
+            void'(send_random(0, 3, 1, 370));
+        end
+        cycles(10);
+
+        u_tm.hold_state = u_tm.HOLD_UNKNOWN;
+        @(negedge clk);
+        #0.002;
+        test_mode = 1'b1;
+        raised = core_cycle;
+        reg_read(ADDR_INGRESS, value);
+        if ((value & INGRESS_HOLD) != 0) begin
+            fail("HOLD reads 1 with test_mode high");
+        end
+        do begin
+            @(negedge clk);
+            #0.002;
+        end while (ready_in(core_cycle));
+        test_mode = 1'b0;
+        lowered = core_cycle;
+        cycles(20);
+        u_tm.hold_state = u_tm.HOLD_SET;
+
+        expect_ready_low("HOLD before test_mode", raised - 8, raised, raised, "the rise of test_mode");
+        expect_usual_ready("test_mode high", raised + 1, lowered, raised, "the rise of test_mode");
+        expect_ready_low("test_mode low again", lowered + 1, core_cycle, lowered, "the fall of test_mode");
+        expect_valid_high("backlog in test mode", raised - 8, core_cycle);
+        reg_expect(ADDR_INGRESS, INGRESS_HOLD);
+        ingress_write(0);
+        wait_accepted();
+        drain();
+        u_tm.decoys = 1'b1;
+    endtask
+
+    // =======================================================================
+    // Core reset
+    // =======================================================================
+    // The reset sets HOLD, and tm_ready stays low after the clear of the map,
+    // with descriptors at the port, until the bench clears it. The map is
+    // left cleared, so the descriptors are dropped.
+    task automatic hold_after_core_reset();
+        longint point;
+        longint anchor;
+        longint decode;
+        int value;
+        int first;
+        packet item;
+        step_name = "core reset sets HOLD";
+        for (int i = 0; i < 40; i++) begin
+            void'(send_random(0, 3, 1, 370));
+        end
+        cycles(60);
+        assert_core_reset();
+        cycles(10);
+        release_core_reset();
+        u_tm.decoys = 1'b0;
+        wait_until_cycle(FIRST_ACCEPT + 4);
+        first = send_random(0, 3, 1, 370);
+        for (int i = 0; i < 20; i++) begin
+            void'(send_random(0, 3, 1, 370));
+        end
+        reg_expect(ADDR_INGRESS, INGRESS_EMPTY | INGRESS_HOLD);
+        if (u_tm.first_ready >= 0) begin
+            fail($sformatf("tm_ready high in cycle %0d after the core reset with HOLD set", u_tm.first_ready));
+        end
+
+        u_tm.clear_history();
+        phase_point(point, anchor);
+        decode = anchor + hold_decode_offset;
+        u_tm.hold_state = u_tm.HOLD_UNKNOWN;
+        access_at(point, RING_WRITE, 0, value);
+        u_tm.hold_state = u_tm.HOLD_CLEAR;
+        expect_equal("first cycle of tm_ready after the core reset, less the decode cycle of the clear of HOLD",
+                     u_tm.first_ready - decode, 2);
+        item = packet_of(first);
+        if (item == null || item.accepted != decode + 2) begin
+            fail("descriptor waiting through the hold not accepted at the second edge after the decode edge");
+        end
+        wait_accepted();
+        drain();
+        u_tm.decoys = 1'b1;
+    endtask
+
+    // =======================================================================
+    // Whole case
+    // =======================================================================
+    // The queues of MODCODs 0 to 3 are those that the step before set up
+    task automatic run_ingress_hold();
+        step_name = "hold set-up";
+        set_bounds(0, 3, HOLD_BOUND);
+        u_framer.ready_mode = u_framer.READY_HIGH;
+        clear_status();
+        u_tm.history = 1'b1;
+
+        hold_calibration();
+        hold_in_traffic(0, 1'b0);
+        hold_in_traffic(1, 1'b1);
+        step_name = "after the hold";
+        clear_status();
+        empty_sweep();
+        ingress_read_back();
+        hold_test_mode();
+        hold_after_core_reset();
+        check_status();
+
+        u_tm.history = 1'b0;
+        u_tm.clear_history();
+        step_name = "";
+    endtask
--- a/tb/model_run.svh
+++ b/tb/model_run.svh
@@ -4,8 +4,8 @@
 // ===========================================================================
 
     // Table of the model for the CLASSES of the design file
-    `define MODEL_TABLE_3 "tb/model_table.svh"
-    `define MODEL_TABLE_4 "tb/model_table_q64.svh"
+    `define MODEL_TABLE_3 "model_table.svh"
+    `define MODEL_TABLE_4 "model_table_q64.svh"
     `define MODEL_TABLE(classes) `MODEL_TABLE_``classes
     `include `MODEL_TABLE(`VALANCE_SCHED_CLASSES)
 
--- a/tb/ring_master.sv
+++ b/tb/ring_master.sv
@@ -43,8 +43,10 @@
     longint      pass_start [$];
     logic [7:0]  received [$];
     longint      received_start = 0;
+    longint      received_core = 0;
     logic [55:0] response_frame [$];
     longint      response_start [$];
+    longint      response_start_core [$];
 
     // Access held by the block
     bit     access_open = 0;
@@ -53,6 +55,11 @@
     bit     after_reset = 0;
     int     longest_response = 0;
 
+    // Core cycles of the last request byte and of the first response byte,
+    // between which the core decodes the access
+    longint access_last_core = -1;
+    longint response_core = -1;
+
     // Frame sent behind the next request
     bit          follower_due = 0;
     logic [55:0] follower_frame = '0;
@@ -77,6 +84,7 @@
         received.delete();
         response_frame.delete();
         response_start.delete();
+        response_start_core.delete();
         access_open = 1'b0;
         access_last_byte = -1;
         follower_due = 1'b0;
@@ -121,7 +129,7 @@
     // =======================================================================
     // Output frames
     // =======================================================================
-    function automatic void frame_out(logic [55:0] value, longint start);
+    function automatic void frame_out(logic [55:0] value, longint start, longint start_core);
         while (pass_frame.size() > 0 && pass_start[0] < start) begin
             fail($sformatf("ring frame %014h was not passed on in ring cycle %0d", pass_frame[0], pass_start[0]));
             void'(pass_frame.pop_front());
@@ -138,6 +146,7 @@
         if (access_open && value[55:54] == 2'(RING_RESPONSE) && int'(value[47:32]) == access_address) begin
             response_frame.push_back(value);
             response_start.push_back(start);
+            response_start_core.push_back(start_core);
             return;
         end
         if (follower_discard && value[47:32] == follower_frame[47:32]) begin
@@ -160,6 +169,7 @@
         end else if (ring_out_valid) begin
             if (received.size() == 0) begin
                 received_start = ring_cycle;
+                received_core = core_cycle;
             end
             received.push_back(ring_out_data);
             if (received.size() > 7) begin
@@ -171,7 +181,7 @@
                 fail($sformatf("ring output run of %0d bytes", received.size()));
             end else begin
                 frame_out({received[0], received[1], received[2], received[3], received[4], received[5],
-                           received[6]}, received_start);
+                           received[6]}, received_start, received_core);
             end
             received.delete();
         end
@@ -197,6 +207,7 @@
                 end
                 SEND_REQUEST: begin
                     access_last_byte = ring_cycle;
+                    access_last_core = core_cycle;
                 end
                 SEND_FOLLOWER: begin
                     follower_last_byte = ring_cycle;
@@ -313,6 +324,7 @@
         answered = 1'b1;
         response = response_frame.pop_front();
         start = response_start.pop_front();
+        response_core = response_start_core.pop_front();
         response_last_byte = start + 6;
         status = int'(response[53:48]);
         value = int'(response[31:0]);
--- a/tb/run.sh
+++ b/tb/run.sh
@@ -5,17 +5,17 @@
 # ===========================================================================
 set -u
 
-cd "$(dirname "$0")/.."
-
+# A copy of the bench runs from the project's root, where the paths of its
+# design file start, and not from its own folder.
 PERIOD_NS=12.8
 JOBS=4
-DESIGN=design.json
+DESIGN=design_hold.json
 WORK=""
 BAD=""
 
 usage() {
-    echo "usage: tb/run.sh [--design FILE] [--bad] [--jobs N] [--work DIR] [--seeds FIRST-LAST] [TEST ...]"
-    echo "  --design FILE  design file whose defines choose the top and CLASSES, design.json by default"
+    echo "usage: run.sh [--design FILE] [--bad] [--jobs N] [--work DIR] [--seeds FIRST-LAST] [TEST ...]"
+    echo "  --design FILE  design file whose files, bench and defines are used, design_hold.json by default"
     echo "  --bad          also build each wrapper in tests/cases and require the bench to fail on it"
     echo "  --seeds A-B    run each test once for every seed from A to B, not with the default seed"
     exit 2
@@ -56,6 +56,10 @@
     print(" ".join(design["files"]))
 elif sys.argv[2] == "defines":
     print(" ".join(f"-D{name}={value}" for name, value in (design.get("defines") or {}).items()))
+elif sys.argv[2] == "bench":
+    print(" ".join(design["bench"]["files"]))
+elif sys.argv[2] == "inc":
+    print(" ".join(design["bench"]["inc"]))
 else:
     print(" ".join(entry.split()[0].removeprefix("+test=") for entry in design["bench"]["plusargs"]))
 PYTHON
@@ -64,15 +68,14 @@
 RTL_FILES=$(read_design files) || exit 2
 DEFINES=$(read_design defines) || exit 2
 TESTS_ALL=$(read_design tests) || exit 2
-if [ -z "$WORK" ]; then
-    WORK=build/tb
-    [ "$TOP" = valance_sched ] || WORK="build/tb_${TOP#valance_sched_}"
-fi
+BENCH_FILES=$(read_design bench) || exit 2
+BENCH_INC=$(read_design inc) || exit 2
+BENCH_DIR=${BENCH_INC%% *}
+[ -n "$BENCH_DIR" ] || { echo "no bench folder in $DESIGN"; exit 2; }
+INCLUDES=$(for dir in $BENCH_INC; do printf -- '-I%s ' "$dir"; done)
+[ -z "$WORK" ] && WORK="${BENCH_DIR%/*}/bench"
 [ -z "$TESTS" ] && TESTS="$TESTS_ALL"
 
-BENCH_FILES="tb/bench_pkg.sv tb/order_pkg.sv tb/scoreboard_pkg.sv tb/tm_driver.sv tb/acm_driver.sv
-             tb/framer_model.sv tb/ring_master.sv tb/valance_sched_tb.sv"
-
 # ===========================================================================
 # Build
 # ===========================================================================
@@ -81,8 +84,8 @@
     shift
     mkdir -p "$dir"
     if ! verilator --binary --timing -j "$JOBS" -Wno-fatal -Wno-lint -Wno-style \
-            --top-module valance_sched_tb -Mdir "$dir/obj" -o bench $DEFINES \
-            "$@" tb/models/*.sv $BENCH_FILES > "$dir/build.log" 2>&1; then
+            --top-module valance_sched_tb -Mdir "$dir/obj" -o bench $DEFINES $INCLUDES \
+            "$@" "$BENCH_DIR"/models/*.sv $BENCH_FILES > "$dir/build.log" 2>&1; then
         grep -E "%Error|error:" "$dir/build.log" | head -20
         echo "build failed, see $dir/build.log"
         return 1
--- a/tb/tm_driver.sv
+++ b/tb/tm_driver.sv
@@ -28,6 +28,19 @@
     int     longest_low = 0;
     int     low_run = 0;
 
+    // HOLD as the bench knows it, unknown from the request of an INGRESS
+    // write until its response and while test_mode may be high
+    localparam int HOLD_CLEAR   = 0;
+    localparam int HOLD_SET     = 1;
+    localparam int HOLD_UNKNOWN = 2;
+    int     hold_state = HOLD_SET;
+
+    // Port history for the directed hold checks
+    bit     history = 1'b0;
+    bit     ready_seen [longint];
+    bit     valid_seen [longint];
+    bit     accept_seen [longint];
+
     initial begin
         tm_valid = 1'b0;
         tm_desc = '0;
@@ -43,6 +56,12 @@
         low_run = 0;
     endfunction
 
+    function automatic void clear_history();
+        ready_seen.delete();
+        valid_seen.delete();
+        accept_seen.delete();
+    endfunction
+
     function automatic logic [63:0] word_of(int handle, int length, int terminal);
         logic [63:0] word;
         word = {$urandom, $urandom};
@@ -92,8 +111,8 @@
         end
 
         // Ready rules
-        if (core_cycle == FIRST_ACCEPT && !tm_ready) begin
-            fail("tm_ready not high in the cycle with cycle count 1025");
+        if (hold_state == HOLD_SET && tm_ready) begin
+            fail("tm_ready high with HOLD set");
         end
         if (first_ready < 0 && tm_ready) begin
             first_ready = core_cycle;
@@ -109,12 +128,15 @@
         end else begin
             low_run = 0;
         end
-        if (check_rate && core_cycle > FIRST_ACCEPT && !tm_ready && !ready_before
+        if (check_rate && hold_state == HOLD_CLEAR && core_cycle > FIRST_ACCEPT && !tm_ready && !ready_before
             && rows_in_use_high() <= ROWS - 8) begin
             fail($sformatf("tm_ready low two cycles running with at most %0d rows in use",
                            rows_in_use_high()));
         end
         ready_before = tm_ready;
+        if (history) begin
+            ready_seen[core_cycle] = tm_ready;
+        end
 
         // Drive
         presenting = pending_word.size() > 0 && pending_time[0] <= core_cycle;
@@ -129,6 +151,11 @@
             tm_desc = {$urandom, $urandom};
         end
 
+        if (history) begin
+            valid_seen[core_cycle] = tm_valid;
+            accept_seen[core_cycle] = tm_valid && tm_ready;
+        end
+
         // Acceptance at the next rising edge
         if (tm_valid && tm_ready) begin
             packet item;
--- a/tb/valance_sched_tb.sv
+++ b/tb/valance_sched_tb.sv
@@ -316,6 +316,7 @@
         scoreboard_pkg::core_reset();
         u_framer.core_reset();
         u_tm.flush();
+        u_tm.hold_state = u_tm.HOLD_SET;
         u_acm.flush();
         reset_config_model();
     endtask
@@ -402,6 +403,27 @@
         end
     endtask
 
+    // The tm_ready checks take HOLD as unknown from the request until the
+    // response
+    task automatic ingress_write(int data);
+        u_tm.hold_state = u_tm.HOLD_UNKNOWN;
+        u_ring.expect_access(RING_WRITE, ADDR_INGRESS, data, STATUS_DONE, data & INGRESS_BITS);
+        u_tm.hold_state = data[0] ? u_tm.HOLD_SET : u_tm.HOLD_CLEAR;
+    endtask
+
+    // Every core reset sets HOLD, and the port opens when the bench clears
+    // it. tm_ready rises at the second edge after the decode cycle, which
+    // lies between the request's last byte and the response's first.
+    task automatic open_ingress();
+        ingress_write(0);
+        if (u_tm.first_ready < 0) begin
+            fail("tm_ready still low after HOLD was cleared");
+        end else if (u_tm.first_ready < u_ring.access_last_core + 3 || u_tm.first_ready > u_ring.response_core + 1) begin
+            fail($sformatf("tm_ready first high in cycle %0d, outside %0d to %0d of the write that cleared HOLD",
+                           u_tm.first_ready, u_ring.access_last_core + 3, u_ring.response_core + 1));
+        end
+    endtask
+
     task automatic set_terminal(int terminal, int modcod, int service_class, bit enable);
         reg_write(ADDR_TERMINAL + terminal, int'(make_entry(modcod, service_class, enable)));
     endtask
@@ -503,6 +525,9 @@
         end
         wait_until_cycle(FIRST_ACCEPT + 4);
         detect_classes();
+        reg_expect(ADDR_INGRESS, INGRESS_EMPTY | INGRESS_HOLD);
+        open_ingress();
+        reg_expect(ADDR_INGRESS, INGRESS_EMPTY);
     endtask
 
     // CLASSES is the sizing parameter, seen as the WEIGHT addresses decoded
@@ -528,8 +553,11 @@
         info($sformatf("CLASSES = %0d (%0d queues)", classes, queue_count()));
     endtask
 
-    `include "tb/bench_tests.svh"
-    `include "tb/model_run.svh"
+    // Found on the include path, so that a copy of the bench reads its own
+    // files and never those of tb/
+    `include "bench_tests.svh"
+    `include "hold_tests.svh"
+    `include "model_run.svh"
 
     // =======================================================================
     // Dispatch
@@ -566,7 +594,7 @@
         case (test)
             "workload":    watchdog_us = 1200.0;
             "stalls":      watchdog_us = 1600.0;
-            "resets":      watchdog_us = 1200.0;
+            "resets":      watchdog_us = 2400.0;
             "review":      watchdog_us = 1200.0;
             "ring":        watchdog_us = 2000.0;
             "drops":       watchdog_us = 1200.0;
