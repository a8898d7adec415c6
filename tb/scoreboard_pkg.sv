// ===========================================================================
// scoreboard_pkg.sv
// Expected packets, frame checks and status counts
// ===========================================================================
package scoreboard_pkg;

    import bench_pkg::*;
    import order_pkg::*;

    localparam int WAITING   = 0;
    localparam int DELIVERED = 1;
    localparam int DROPPED   = 2;
    localparam int LOST      = 3;

    // A fate is a queue number, or minus one less the status index of a
    // drop counter
    class packet;
        int     id;
        int     handle;
        int     length;
        int     terminal;
        longint accepted;
        int     fates;
        int     fate [2];
        int     cost [2];
        int     state;
        longint pick_time;
        int     modcod_seen;
    endclass

    class frame;
        int     reason;
        int     modcod;
        int     count;
        int     length;
        int     pick;
        int     handles [$];
        longint header_cycle;
        longint header_xfer;
        longint header_index;
        longint last_xfer;
        longint idle_since;
        longint pick_time;
        int     first_length;
    endclass

    packet  packets [$];
    frame   frame_log [$];
    int     handle_state [int];
    int     handle_owner [int];
    int     next_handle = 0;
    int     queue_ids [MAX_QUEUES][$];
    int     pending_count = 0;

    frame   last_frame [MODCODS];
    longint last_pick [MODCODS];
    int     frames_total = 0;
    int     handles_total = 0;

    // Status counts expected since the last clear, as a range
    longint expect_low [STATUS_COUNT];
    longint expect_high [STATUS_COUNT];

    // Throughput measurement of a workload phase
    int     phase_id = 0;
    int     phase_handles = 0;
    longint phase_start = 0;
    longint phase_first_pick = 0;
    int     sentinel_id = 0;
    longint sentinel_pick = 0;

    // Frames whose append may drop a packet because PAYLOAD was lowered
    bit     append_drops_allowed = 0;

    // =======================================================================
    // Function bodies
    // =======================================================================
    // The bodies are static methods of a class because the simulator copies
    // a package function into every caller, which made the bench take many
    // minutes to build. The package functions below only call them.
    class board;

        static function void clear_status_expectation();
            for (int i = 0; i < STATUS_COUNT; i++) begin
                expect_low[i] = 0;
                expect_high[i] = 0;
            end
        endfunction

        static function void count_status(int index, int low, int high);
            expect_low[index] += low;
            expect_high[index] += high;
        endfunction

        static function void reset_board();
            for (int q = 0; q < MAX_QUEUES; q++) begin
                queue_ids[q].delete();
            end
            for (int m = 0; m < MODCODS; m++) begin
                last_frame[m] = null;
                last_pick[m] = -1000000;
            end
            clear_status_expectation();
        endfunction

        static function void start_board();
            packets.delete();
            frame_log.delete();
            handle_state.delete();
            handle_owner.delete();
            next_handle = 1;
            pending_count = 0;
            frames_total = 0;
            handles_total = 0;
            phase_id = 0;
            sentinel_id = -1;
            append_drops_allowed = 1'b0;
            reset_board();
        endfunction

        // Handles
        // A handle is never reused while a packet with it may still arrive, and
        // handles of dropped or lost descriptors are retired, so any of them at
        // the framer port is caught.
        static function int new_handle();
            for (int tries = 0; tries < 65536; tries++) begin
                int handle;
                handle = next_handle;
                next_handle = (next_handle + 1) & 'hFFFF;
                if (!handle_state.exists(handle)) begin
                    handle_state[handle] = 4;
                    return handle;
                end
            end
            fail("no free descriptor handle left");
            return 0;
        endfunction

        // Acceptance
        static function int fate_of(int length, logic [7:0] entry, output int cost);
            int modcod;
            int service_class;
            modcod = entry_modcod(entry);
            service_class = entry_class(entry);
            cost = 0;
            if (length == 0) begin
                return -1 - ST_DROP_ZERO;
            end
            if (length > payload[modcod]) begin
                return -1 - ST_DROP_LENGTH;
            end
            if (!entry_enabled(entry)) begin
                return -1 - ST_DROP_DISABLED;
            end
            if (service_class >= classes) begin
                return -1 - ST_DROP_CLASS;
            end
            cost = cost_of(length, modcod, service_class);
            return queue_of(modcod, service_class);
        endfunction

        static function packet accept(logic [63:0] descriptor, longint cycle);
            packet item;
            logic [7:0] first;
            logic [7:0] second;
            bit either;
            item = new();
            item.id = packets.size();
            item.handle = int'(descriptor[15:0]);
            item.length = int'(descriptor[31:16]);
            item.terminal = int'(descriptor[41:32]);
            item.accepted = cycle;
            item.state = WAITING;
            item.pick_time = -1;
            item.modcod_seen = -1;

            terminal_lookup(item.terminal, cycle, first, second, either);
            item.fate[0] = fate_of(item.length, first, item.cost[0]);
            item.fates = 1;
            if (either) begin
                item.fate[1] = fate_of(item.length, second, item.cost[1]);
                if (item.fate[1] != item.fate[0]) begin
                    item.fates = 2;
                end
            end
            packets.push_back(item);
            count_status(ST_ACCEPTED, 1, 1);

            if (item.fates == 1 && item.fate[0] < 0) begin
                item.state = DROPPED;
                handle_state[item.handle] = 2;
                count_status(-1 - item.fate[0], 1, 1);
                return item;
            end
            handle_state[item.handle] = 1;
            handle_owner[item.handle] = item.id;
            pending_count++;
            if (item.fates == 1) begin
                queue_ids[item.fate[0]].push_back(item.id);
                if (order_pkg::enabled) begin
                    order_pkg::add(item.id, item.fate[0], item.cost[0], cycle);
                end
            end else begin
                for (int i = 0; i < 2; i++) begin
                    if (item.fate[i] < 0) begin
                        count_status(-1 - item.fate[i], 0, 1);
                    end
                end
            end
            return item;
        endfunction

        // Frames
        static function longint unwrap_pick(int pick16, longint not_before);
            longint value;
            value = (not_before & ~longint'('hFFFF)) | longint'(pick16);
            if (value < not_before) begin
                value += 65536;
            end
            return value;
        endfunction

        static function int payload_high(int modcod, longint since);
            if (payload_changed[modcod] >= since && payload_before[modcod] > payload[modcod]) begin
                return payload_before[modcod];
            end
            return payload[modcod];
        endfunction

        static function bit payload_is(int modcod, int value, longint since);
            return value == payload[modcod]
                   || (payload_changed[modcod] >= since && value == payload_before[modcod]);
        endfunction

        static function void check_padded(frame closed, frame next);
            int room;
            if (closed == null || closed.reason != REASON_PADDED) begin
                return;
            end
            room = payload_high(closed.modcod, closed.pick_time) - closed.length;
            if (next.first_length <= room && payload_changed[closed.modcod] < closed.pick_time) begin
                fail($sformatf("MODCOD %0d frame closed padded with %0d of %0d bytes, but the next packet of %0d bytes would have fitted", closed.modcod, closed.length,
                               payload[closed.modcod], next.first_length));
            end
        endfunction

        static function void frame_received(frame item);
            int modcod;
            int sum;
            int position;
            packet first;
            modcod = item.modcod;
            frame_log.push_back(item);
            frames_total++;

            if (item.count == 0) begin
                fail($sformatf("MODCOD %0d header with a packet count of zero", modcod));
                return;
            end

            // Packets of the frame
            sum = 0;
            first = null;
            foreach (item.handles[i]) begin
                packet p;
                int handle;
                int queue;
                handle = item.handles[i];
                handles_total++;
                if (!handle_owner.exists(handle)) begin
                    if (handle_state.exists(handle) && handle_state[handle] == 2) begin
                        fail($sformatf("handle %0h of a dropped descriptor reached the framer", handle));
                    end else if (handle_state.exists(handle) && handle_state[handle] == 3) begin
                        fail($sformatf("handle %0h accepted before the core reset reached the framer", handle));
                    end else begin
                        fail($sformatf("handle %0h at the framer was never accepted or came twice", handle));
                    end
                    continue;
                end
                p = packets[handle_owner[handle]];
                if (i == 0) begin
                    first = p;
                end
                sum += p.length;

                // Resolve the queue from the MODCOD of the frame
                queue = -1;
                for (int f = 0; f < p.fates; f++) begin
                    if (p.fate[f] >= 0 && p.fate[f] / classes == modcod) begin
                        queue = p.fate[f];
                    end
                end
                if (queue < 0) begin
                    fail($sformatf("handle %0h (terminal %0d, length %0d) in a MODCOD %0d frame, expected %s",
                                   handle, p.terminal, p.length, modcod,
                                   p.fate[0] >= 0 ? $sformatf("MODCOD %0d", p.fate[0] / classes)
                                                  : $sformatf("a drop counted in %s", status_name(-1 - p.fate[0]))));
                end

                // Arrival order within the queue
                if (p.fates == 1 && queue >= 0) begin
                    position = -1;
                    foreach (queue_ids[queue][k]) begin
                        if (queue_ids[queue][k] == p.id) begin
                            position = k;
                            break;
                        end
                    end
                    for (int k = 0; k < position; k++) begin
                        packet earlier;
                        earlier = packets[queue_ids[queue][k]];
                        if (append_drops_allowed && earlier.length > payload[modcod]) begin
                            earlier.state = DROPPED;
                            handle_state[earlier.handle] = 2;
                            handle_owner.delete(earlier.handle);
                            pending_count--;
                            count_status(ST_DROP_APPEND, 1, 1);
                            count_status(ST_PICKS, 1, 1);
                        end else begin
                            fail($sformatf("handle %0h of queue %0d overtook handle %0h accepted before it",
                                           handle, queue, earlier.handle));
                        end
                    end
                    for (int k = 0; k <= position; k++) begin
                        void'(queue_ids[queue].pop_front());
                    end
                end else if (p.fates == 2) begin
                    for (int f = 0; f < 2; f++) begin
                        if (p.fate[f] < 0) begin
                            count_status(-1 - p.fate[f], 0, -1);
                        end
                    end
                end

                p.state = DELIVERED;
                p.modcod_seen = modcod;
                handle_owner.delete(handle);
                handle_state.delete(handle);
                pending_count--;
                if (phase_id > 0 && p.accepted >= phase_start) begin
                    phase_handles++;
                end
            end
            count_status(ST_PICKS, item.count, item.count);

            // Header fields
            if (sum != item.length) begin
                fail($sformatf("MODCOD %0d header data field length %0d, packets add up to %0d",
                               modcod, item.length, sum));
            end
            if (first == null) begin
                return;
            end
            item.first_length = first.length;
            item.pick_time = unwrap_pick(item.pick, first.accepted + PICK_DELAY);
            first.pick_time = item.pick_time;
            if (item.pick_time > item.header_cycle) begin
                fail($sformatf("MODCOD %0d header pick time %0d (%0d) lies after the header or before acceptance %0d + %0d",
                               modcod, item.pick, item.pick_time, first.accepted, PICK_DELAY));
            end
            if (item.pick_time <= last_pick[modcod]) begin
                fail($sformatf("MODCOD %0d frames out of pick order: pick time %0d after %0d",
                               modcod, item.pick_time, last_pick[modcod]));
            end
            last_pick[modcod] = item.pick_time;
            if (item.length > payload_high(modcod, item.pick_time)) begin
                fail($sformatf("MODCOD %0d frame of %0d bytes exceeds the payload %0d", modcod, item.length,
                               payload[modcod]));
            end

            case (item.reason)
                REASON_FULL: begin
                    if (!payload_is(modcod, item.length, item.pick_time)) begin
                        fail($sformatf("MODCOD %0d frame closed full with %0d of %0d bytes", modcod,
                                       item.length, payload[modcod]));
                    end
                    count_status(ST_CLOSED_FULL, 1, 1);
                end
                REASON_PADDED: begin
                    if (item.length >= payload[modcod] && payload_changed[modcod] < item.pick_time) begin
                        fail($sformatf("MODCOD %0d frame closed padded with %0d of %0d bytes", modcod,
                                       item.length, payload[modcod]));
                    end
                    count_status(ST_CLOSED_PADDED, 1, 1);
                end
                REASON_LATENCY: begin
                    if (item.length >= payload[modcod] && payload_changed[modcod] < item.pick_time) begin
                        fail($sformatf("MODCOD %0d frame closed for latency though full (%0d bytes)", modcod,
                                       item.length));
                    end
                    if (bound_changed[modcod] < item.pick_time) begin
                        if (item.header_cycle < item.pick_time + bound[modcod]) begin
                            fail($sformatf("MODCOD %0d frame closed for latency at age %0d, bound %0d", modcod,
                                           item.header_cycle - item.pick_time, bound[modcod]));
                        end
                        if (item.idle_since <= item.pick_time + bound[modcod]
                            && item.header_cycle > item.pick_time + bound[modcod] + 24) begin
                            fail($sformatf("MODCOD %0d latency close came at age %0d with the port idle, bound %0d",
                                           modcod, item.header_cycle - item.pick_time, bound[modcod]));
                        end
                    end
                    count_status(ST_CLOSED_LATENCY, 1, 1);
                end
                default: begin
                    if (item.length >= payload[modcod] && payload_changed[modcod] < item.pick_time) begin
                        fail($sformatf("MODCOD %0d frame closed for a full list though full", modcod));
                    end
                    count_status(ST_CLOSED_LIST, 1, 1);
                end
            endcase
            if (bound[modcod] == 0 && bound_changed[modcod] < first.accepted && item.count != 1) begin
                fail($sformatf("MODCOD %0d frame holds %0d packets with a latency bound of zero", modcod,
                               item.count));
            end
            check_padded(last_frame[modcod], item);
            last_frame[modcod] = item;
        if (trace) begin
            $display("TRACE frame %0d %0d %0d %0d", item.pick_time, modcod, item.count, item.handles[0]);
        end
            if (order_pkg::enabled) begin
                order_pkg::frame(modcod, item.count, item.pick_time, item.header_xfer, item.header_index,
                                 item.last_xfer);
                if (item.count == 1) begin
                    order_pkg::pick(first.id, item.pick_time);
                end
            end

            if (phase_id > 0 && first.accepted >= phase_start) begin
                if (phase_first_pick < 0 || item.pick_time < phase_first_pick) begin
                    phase_first_pick = item.pick_time;
                end
                if (first.id == sentinel_id) begin
                    sentinel_pick = item.pick_time;
                end
            end
        endfunction

        // Everything accepted is lost at a core reset
        static function void core_reset();
            foreach (handle_owner[handle]) begin
                packets[handle_owner[handle]].state = LOST;
                handle_state[handle] = 3;
            end
            handle_owner.delete();
            pending_count = 0;
            reset_board();
        endfunction

        static function void report_missing(int limit);
            int shown;
            shown = 0;
            foreach (handle_owner[handle]) begin
                packet p;
                p = packets[handle_owner[handle]];
                if (shown < limit) begin
                    fail($sformatf("handle %0h (terminal %0d, length %0d, accepted at %0d, queue %0d) never reached the framer",
                                   handle, p.terminal, p.length, p.accepted, p.fate[0]));
                end
                shown++;
            end
        endfunction

        // Ambiguous packets that never came were dropped
        static function void settle_ambiguous();
            int settled [$];
            foreach (handle_owner[handle]) begin
                packet p;
                p = packets[handle_owner[handle]];
                if (p.fates == 2 && (p.fate[0] < 0 || p.fate[1] < 0)) begin
                    settled.push_back(handle);
                end
            end
            foreach (settled[i]) begin
                packet p;
                p = packets[handle_owner[settled[i]]];
                begin
                    p.state = DROPPED;
                    handle_owner.delete(settled[i]);
                    handle_state[settled[i]] = 2;
                    pending_count--;
                    for (int f = 0; f < 2; f++) begin
                        if (p.fate[f] < 0) begin
                            count_status(-1 - p.fate[f], 1, 0);
                        end
                    end
                end
            end
        endfunction

        // Look-ups for directed checks
        static function packet packet_of(int handle);
            for (int i = packets.size() - 1; i >= 0; i--) begin
                if (packets[i].handle == handle) begin
                    return packets[i];
                end
            end
            return null;
        endfunction

        static function int first_handle_of_frame(frame item);
            return item.handles.size() > 0 ? item.handles[0] : -1;
        endfunction

        // MODCOD frames received since a log position
        static function void frames_of(int modcod, int from, ref frame found [$]);
            found.delete();
            for (int i = from; i < frame_log.size(); i++) begin
                if (frame_log[i].modcod == modcod) begin
                    found.push_back(frame_log[i]);
                end
            end
        endfunction

        static function void expect_frame(string what, frame item, int reason, int count, int length);
            if (item == null) begin
                fail($sformatf("%s: frame missing", what));
                return;
            end
            if (item.reason != reason || item.count != count || item.length != length) begin
                fail($sformatf("%s: frame closed %s with %0d packets and %0d bytes, expected %s with %0d and %0d",
                               what, reason_name(item.reason), item.count, item.length, reason_name(reason),
                               count, length));
            end
        endfunction

        // Pick time of a packet seen as the first of its frame
        static function longint pick_of(int handle);
            packet item;
            item = packet_of(handle);
            return item == null ? -1 : item.pick_time;
        endfunction

        static function int modcod_of(int handle);
            packet item;
            item = packet_of(handle);
            return item == null ? -1 : item.modcod_seen;
        endfunction

    endclass

    // Package names of the bodies
    function automatic void clear_status_expectation();
        board::clear_status_expectation();
    endfunction

    function automatic void count_status(int index, int low, int high);
        board::count_status(index, low, high);
    endfunction

    function automatic void reset_board();
        board::reset_board();
    endfunction

    function automatic void start_board();
        board::start_board();
    endfunction

    function automatic int new_handle();
        return board::new_handle();
    endfunction

    function automatic int fate_of(int length, logic [7:0] entry, output int cost);
        return board::fate_of(length, entry, cost);
    endfunction

    function automatic packet accept(logic [63:0] descriptor, longint cycle);
        return board::accept(descriptor, cycle);
    endfunction

    function automatic longint unwrap_pick(int pick16, longint not_before);
        return board::unwrap_pick(pick16, not_before);
    endfunction

    function automatic int payload_high(int modcod, longint since);
        return board::payload_high(modcod, since);
    endfunction

    function automatic bit payload_is(int modcod, int value, longint since);
        return board::payload_is(modcod, value, since);
    endfunction

    function automatic void check_padded(frame closed, frame next);
        board::check_padded(closed, next);
    endfunction

    function automatic void frame_received(frame item);
        board::frame_received(item);
    endfunction

    function automatic void core_reset();
        board::core_reset();
    endfunction

    function automatic void report_missing(int limit);
        board::report_missing(limit);
    endfunction

    function automatic void settle_ambiguous();
        board::settle_ambiguous();
    endfunction

    function automatic packet packet_of(int handle);
        return board::packet_of(handle);
    endfunction

    function automatic int first_handle_of_frame(frame item);
        return board::first_handle_of_frame(item);
    endfunction

    function automatic void frames_of(int modcod, int from, ref frame found [$]);
        board::frames_of(modcod, from, found);
    endfunction

    function automatic string frames_text(frame found [$]);
        string text;
        text = "";
        foreach (found[i]) begin
            text = {text, $sformatf(" [%s %0d packets %0d bytes]", reason_name(found[i].reason), found[i].count,
                                    found[i].length)};
        end
        return text;
    endfunction

    function automatic void expect_frame(string what, frame item, int reason, int count, int length);
        board::expect_frame(what, item, reason, count, length);
    endfunction

    function automatic longint pick_of(int handle);
        return board::pick_of(handle);
    endfunction

    function automatic int modcod_of(int handle);
        return board::modcod_of(handle);
    endfunction

endpackage
