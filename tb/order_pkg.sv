// ===========================================================================
// order_pkg.sv
// Finish tag order of picks in zero-bound phases, with the eligibility of
// each MODCOD bounded from the frames at the framer port
// ===========================================================================
package order_pkg;

    import bench_pkg::*;

    // Tags are kept unwrapped and relative to V at the start of the phase.
    // Where the block may have taken V a cycle or two before or after a pick,
    // a tag is held as the range of both values and narrowed by each pick.
    class tag_entry;
        int     id;
        int     queue;
        int     cost;
        longint accepted;
        int     previous;
        bit     picked;
        longint pick_time;
        bit     seen;
        bit     known;
        longint low;
        longint high;
        longint raised_high;
    endclass

    // A frame as the framer port shows it
    class frame_entry;
        int     count;
        longint pick_time;
        longint header_xfer;
        longint header_index;
        longint last_xfer;
    endclass

    // Cycles of the output, from the frame_out pipeline (request, memory,
    // catch, skid, output register): a header taken from its closed-frame
    // entry in cycle X transfers in cycle X + 5 at the earliest, and no
    // more than five beats ahead of it are still to transfer at X. A pick
    // whose selection ends in cycle T (its pick time, P2) is in flight in
    // T + 1 and T + 2 and is appended in T + 3, where it still counts
    // against its MODCOD. Its frame can close at the append at the
    // earliest. The mask applied at P0 in cycle p is registered from the
    // state of cycle p - 1. The bench takes a header as surely taken
    // TAKE_LATENCY cycles before its transfer, and as possibly taken from
    // the transfer of the beat BEATS_IN_OUTPUT ahead of it.
    localparam int TAKE_LATENCY   = 5;
    localparam int BEATS_IN_OUTPUT = 6;
    localparam int APPEND_DELAY   = 3;
    localparam int FREE_LATENCY   = 3;
    localparam int BLOCKS         = 64;

    bit       enabled = 0;
    int       held_id [$];
    longint   held_time [$];
    tag_entry entries [int];
    int       waiting [MAX_QUEUES][$];
    int       last_of_queue [MAX_QUEUES];
    longint   v_time [$];
    longint   v_low [$];
    longint   v_high [$];
    longint   last_pick = 0;
    longint   last_modcod_pick [MODCODS];
    int       picks = 0;
    int       class_picks [MAX_CLASSES];

    // Frames of each MODCOD in the order of the port, which is their pick
    // order, and the transfer cycle of every beat since the start
    frame_entry modcod_frames [MODCODS][$];
    int         first_live [MODCODS];
    longint     beat_xfer [$];
    int         held_in_queue [MAX_QUEUES];
    longint     last_seen_pick [MAX_QUEUES];

    // =======================================================================
    // Figures
    // =======================================================================
    // max_interval is the longest interval that MAX_PICK must count, and
    // max_interval_high the longest that it may count
    int max_interval = 0;
    int max_interval_high = 0;
    int backlog_intervals = 0;
    int rivals_checked = 0;
    int rivals_held = 0;
    int rivals_unsure = 0;
    int isolated = 0;
    int worst_enqueue = 0;

    // =======================================================================
    // Function bodies
    // =======================================================================
    // The bodies are static methods of a class because the simulator copies
    // a package function into every caller, which made the bench take many
    // minutes to build. The package functions below only call them.
    class order_model;

        static function void start();
            entries.delete();
            for (int q = 0; q < MAX_QUEUES; q++) begin
                waiting[q].delete();
                last_of_queue[q] = -1;
            end
            v_time.delete();
            held_id.delete();
            held_time.delete();
            v_low.delete();
            v_high.delete();
            last_pick = -1000000;
            for (int m = 0; m < MODCODS; m++) begin
                last_modcod_pick[m] = -1000000;
            end
            picks = 0;
            for (int c = 0; c < MAX_CLASSES; c++) begin
                class_picks[c] = 0;
            end
            for (int m = 0; m < MODCODS; m++) begin
                modcod_frames[m].delete();
                first_live[m] = 0;
            end
            for (int q = 0; q < MAX_QUEUES; q++) begin
                held_in_queue[q] = 0;
                last_seen_pick[q] = -1000000;
            end
            beat_xfer.delete();
            state_cycle = -1;
            max_interval = 0;
            max_interval_high = 0;
            backlog_intervals = 0;
            rivals_checked = 0;
            rivals_held = 0;
            rivals_unsure = 0;
            isolated = 0;
            worst_enqueue = 0;
            enabled = 1'b1;
        endfunction

        static function void stop();
            if (!enabled) begin
                return;
            end
            flush(FAR_CYCLE);
            report();
            enabled = 1'b0;
        endfunction

        // A core reset loses the picks whose frames had not reached the port,
        // so only the picks that none of them can precede are taken
        static function void cut();
            if (!enabled) begin
                return;
            end
            flush(-1);
            info($sformatf("tag order cut by the core reset with %0d picks not taken", held_id.size()));
            report();
            held_id.delete();
            held_time.delete();
            enabled = 1'b0;
        endfunction

        static function void report();
            info($sformatf("tag order: %0d picks, %0d rival heads compared, %0d held back by their MODCOD, %0d with their MODCOD unsure, %0d intervals under backlog",
                           picks, rivals_checked, rivals_held, rivals_unsure, backlog_intervals));
        endfunction

        // Frames reach the port in the order of closing, which is not the
        // pick order. A pick is taken in pick order once no descriptor that
        // has not been seen yet can have an earlier pick time: the first
        // unseen descriptor of each queue is picked no earlier than its
        // acceptance plus PICK_DELAY and the last seen pick of its queue plus
        // PICK_INTERVAL.
        static function void pick(int id, longint pick_time);
            int position;
            tag_entry entry;
            if (!enabled) begin
                return;
            end
            if (entries.exists(id)) begin
                entry = entries[id];
                entry.seen = 1'b1;
                held_in_queue[entry.queue]++;
                if (pick_time > last_seen_pick[entry.queue]) begin
                    last_seen_pick[entry.queue] = pick_time;
                end
            end
            position = held_time.size();
            while (position > 0 && held_time[position - 1] > pick_time) begin
                position--;
            end
            held_id.insert(position, id);
            held_time.insert(position, pick_time);
            flush(-1);
        endfunction

        // Earliest pick time that a descriptor not seen yet can have
        static function longint unseen_bound();
            longint bound;
            longint queue_bound;
            tag_entry first;
            bound = FAR_CYCLE;
            for (int q = 0; q < MAX_QUEUES; q++) begin
                if (waiting[q].size() > held_in_queue[q]) begin
                    first = entries[waiting[q][held_in_queue[q]]];
                    queue_bound = first.accepted + PICK_DELAY;
                    if (last_seen_pick[q] + PICK_INTERVAL > queue_bound) begin
                        queue_bound = last_seen_pick[q] + PICK_INTERVAL;
                    end
                    if (queue_bound < bound) begin
                        bound = queue_bound;
                    end
                end
            end
            return bound;
        endfunction

        // limit < 0 takes the picks that no unseen descriptor can precede,
        // and any other limit takes every pick up to it
        static function void flush(longint limit);
            longint bound;
            bound = limit < 0 ? unseen_bound() : limit + 1;
            while (held_time.size() > 0 && held_time[0] < bound) begin
                process(held_id[0], held_time[0]);
                if (entries.exists(held_id[0])) begin
                    held_in_queue[entries[held_id[0]].queue]--;
                end
                void'(held_id.pop_front());
                void'(held_time.pop_front());
            end
        endfunction

        // A beat transferred at the port
        static function longint beat_transferred(longint cycle);
            beat_xfer.push_back(cycle);
            return longint'(beat_xfer.size() - 1);
        endfunction

        // A whole frame at the port, with the cycles in which its header and
        // its last beat transferred and the index of its header beat
        static function void frame(int modcod, int count, longint pick_time, longint header_xfer,
                                   longint header_index, longint last_xfer);
            frame_entry item;
            if (!enabled) begin
                return;
            end
            item = new();
            item.count = count;
            item.pick_time = pick_time;
            item.header_xfer = header_xfer;
            item.header_index = header_index;
            item.last_xfer = last_xfer;
            modcod_frames[modcod].push_back(item);
            state_cycle = -1;
        endfunction

        // -------------------------------------------------------------------
        // Eligibility of a MODCOD, plan section 6.2, from the port
        // -------------------------------------------------------------------
        // Frames of one MODCOD that are surely taken before cycle s are
        // skipped from here on
        static function void retire(longint s);
            for (int m = 0; m < MODCODS; m++) begin
                while (first_live[m] < modcod_frames[m].size()
                       && modcod_frames[m][first_live[m]].header_xfer - TAKE_LATENCY <= s - 1
                       && modcod_frames[m][first_live[m]].last_xfer - FREE_LATENCY <= s - 1) begin
                    first_live[m]++;
                end
            end
        endfunction

        // Picks of MODCOD m in flight in cycle s: P3, P4 and the append
        static function int in_flight(int m, longint s);
            int n;
            n = 0;
            for (int i = first_live[m]; i < modcod_frames[m].size(); i++) begin
                if (modcod_frames[m][i].pick_time >= s) begin
                    break;
                end
                if (modcod_frames[m][i].pick_time + APPEND_DELAY >= s) begin
                    n++;
                end
            end
            return n;
        endfunction

        // A frame of several packets hides the picks after its first, so its
        // MODCOD is never taken as surely eligible while it may be open
        static function bit hidden_picks(int m, longint s);
            for (int i = first_live[m]; i < modcod_frames[m].size(); i++) begin
                if (modcod_frames[m][i].pick_time > s) begin
                    break;
                end
                if (modcod_frames[m][i].count > 1 && modcod_frames[m][i].header_xfer >= s) begin
                    return 1'b1;
                end
            end
            return 1'b0;
        endfunction

        // Most closed-frame entries that MODCOD m can hold in cycle s: frames
        // that may have closed by s and are not surely taken before s
        static function int entries_high(int m, longint s);
            int n;
            frame_entry f;
            n = 0;
            for (int i = first_live[m]; i < modcod_frames[m].size(); i++) begin
                f = modcod_frames[m][i];
                if (f.pick_time + APPEND_DELAY > s) begin
                    break;
                end
                if (f.header_xfer - TAKE_LATENCY > s - 1) begin
                    n++;
                end
            end
            return n;
        endfunction

        // Fewest: frames surely closed by s (their header was taken before
        // the transfer, or the next pick of the MODCOD was appended) that
        // cannot have been taken before s
        static function int entries_low(int m, longint s);
            int n;
            longint earliest_take;
            frame_entry f;
            n = 0;
            for (int i = first_live[m]; i < modcod_frames[m].size(); i++) begin
                f = modcod_frames[m][i];
                if (f.pick_time + APPEND_DELAY > s) begin
                    break;
                end
                earliest_take = f.pick_time + APPEND_DELAY + 1;
                if (f.header_index >= BEATS_IN_OUTPUT) begin
                    int ahead;
                    longint ahead_xfer;
                    ahead = int'(f.header_index) - BEATS_IN_OUTPUT;
                    ahead_xfer = beat_xfer[ahead];
                    if (ahead_xfer > earliest_take) begin
                        earliest_take = ahead_xfer;
                    end
                end
                if (earliest_take <= s - 1) begin
                    continue;
                end
                // A close at the append of the next pick in cycle s is the
                // entry that the pick in flight counts, not one more
                if (f.header_xfer - TAKE_LATENCY - 1 < s
                    || (i + 1 < modcod_frames[m].size()
                        && modcod_frames[m][i + 1].pick_time + APPEND_DELAY < s)) begin
                    n++;
                end
            end
            return n;
        endfunction

        // Blocks are surely free: the frames that may hold a block in s
        // leave at least one besides the one reserved for a pick in flight
        static function bit blocks_free(longint s);
            int used;
            int flying;
            frame_entry f;
            used = 0;
            flying = 0;
            for (int m = 0; m < MODCODS; m++) begin
                for (int i = first_live[m]; i < modcod_frames[m].size(); i++) begin
                    f = modcod_frames[m][i];
                    if (f.pick_time + APPEND_DELAY > s) begin
                        if (f.pick_time < s) begin
                            flying = 1;
                        end
                        continue;
                    end
                    if (f.pick_time + APPEND_DELAY == s) begin
                        flying = 1;
                    end
                    if (f.last_xfer - FREE_LATENCY > s - 1) begin
                        used += (f.count + 7) / 8;
                    end
                end
            end
            return BLOCKS - used >= 1 + flying;
        endfunction

        // Both bounds for every MODCOD at P0 in cycle p: surely in the mask
        // applied there, and surely out of it, with both entries taken
        // counting the pick in flight
        static longint state_cycle = -1;
        static bit     state_sure [MODCODS];
        static bit     state_held [MODCODS];

        static function void modcod_state(longint p);
            bit blocks;
            longint s;
            if (p == state_cycle) begin
                return;
            end
            state_cycle = p;
            s = p - 1;
            blocks = blocks_free(s);
            for (int m = 0; m < MODCODS; m++) begin
                int flying;
                if (hidden_picks(m, s)) begin
                    state_sure[m] = 1'b0;
                    state_held[m] = 1'b0;
                    continue;
                end
                flying = in_flight(m, s);
                state_sure[m] = blocks && entries_high(m, s) + flying <= 1;
                state_held[m] = entries_low(m, s) + flying >= 2;
            end
        endfunction

        static function bit sure_at(int m, longint p);
            modcod_state(p);
            return state_sure[m];
        endfunction

        static function bit held_at(int m, longint p);
            modcod_state(p);
            return state_held[m];
        endfunction

        // Head of queue q present at P0 in cycle p
        static function tag_entry head_at(int q, longint p);
            tag_entry head;
            if (waiting[q].size() == 0) begin
                return null;
            end
            head = entries[waiting[q][0]];
            if (head.accepted + PICK_DELAY - 2 > p) begin
                return null;
            end
            return head;
        endfunction

        static function void add(int id, int queue, int cost, longint accepted);
            tag_entry entry;
            if (!enabled) begin
                return;
            end
            entry = new();
            entry.id = id;
            entry.queue = queue;
            entry.cost = cost;
            entry.accepted = accepted;
            entry.previous = last_of_queue[queue];
            entry.picked = 1'b0;
            entry.known = 1'b0;
            entries[id] = entry;
            waiting[queue].push_back(id);
            last_of_queue[queue] = id;
        endfunction

        // V in a cycle, set by every pick before it
        static function void v_at(longint cycle, output longint low, output longint high);
            low = 0;
            high = 0;
            for (int i = v_time.size() - 1; i >= 0; i--) begin
                if (v_time[i] < cycle) begin
                    low = v_low[i];
                    high = v_high[i];
                    return;
                end
            end
        endfunction

        // Tag of one entry whose predecessor in the queue is already known
        static function void compute_one(tag_entry entry);
            longint v_first;
            longint v_first_high;
            longint v_last_low;
            longint v_last;
            tag_entry ahead;

            // The head tag is registered seven edges after acceptance, and V may
            // be read anywhere in between.
            v_at(entry.accepted + 1, v_first, v_first_high);
            v_at(entry.accepted + ENQUEUE_LATENCY, v_last_low, v_last);
            entry.low = v_first + entry.cost;
            entry.high = v_last + entry.cost;

            // Behind a packet, the refill writes that packet's tag as it was
            // picked, which the scrubber may have raised, plus the cost, and
            // raises the sum to V
            if (entry.previous >= 0 && entries.exists(entry.previous)) begin
                longint ahead_high;
                longint refill_low;
                longint refill_high;
                ahead = entries[entry.previous];
                ahead_high = ahead.picked ? ahead.raised_high : ahead.high;
                refill_high = 0;
                if (ahead.picked) begin
                    v_at(ahead.pick_time + SELECT_DELAY, refill_low, refill_high);
                end
                if (!ahead.picked || ahead.pick_time >= entry.accepted + ENQUEUE_LATENCY + 1) begin
                    entry.low = ahead.low + entry.cost;
                    entry.high = ahead_high + entry.cost;
                end else if (ahead.pick_time > entry.accepted - 2) begin
                    entry.low = (ahead.low < v_first ? ahead.low : v_first) + entry.cost;
                    entry.high = (ahead_high > v_last ? ahead_high : v_last) + entry.cost;
                end
                if (refill_high > entry.high) begin
                    entry.high = refill_high;
                end
            end
            entry.known = 1'b1;
        endfunction

        static function void compute(tag_entry entry);
            tag_entry chain [$];
            tag_entry step;
            step = entry;
            while (step != null && !step.known) begin
                chain.push_front(step);
                step = (step.previous >= 0 && entries.exists(step.previous)) ? entries[step.previous] : null;
            end
            foreach (chain[i]) begin
                compute_one(chain[i]);
            end
        endfunction

        // One pick, in pick order
        static function void process(int id, longint pick_time);
            tag_entry winner;
            tag_entry rival;
            bit backlog;
            bit alone;
            longint low;
            longint high;
            longint v0_low;
            longint v0_high;
            if (!enabled || !entries.exists(id)) begin
                return;
            end
            winner = entries[id];

            if (pick_time - last_pick < PICK_INTERVAL) begin
                fail($sformatf("picks at %0d and %0d are closer than %0d cycles", last_pick, pick_time,
                               PICK_INTERVAL));
            end
            if (winner.accepted + PICK_DELAY > pick_time) begin
                fail($sformatf("handle of packet %0d picked at %0d, before acceptance %0d + %0d", id,
                               pick_time, winner.accepted, PICK_DELAY));
            end
            if (waiting[winner.queue].size() == 0 || waiting[winner.queue][0] != id) begin
                fail($sformatf("packet %0d picked ahead of its queue %0d", id, winner.queue));
            end

            // Selections since the previous pick. The first P0 is the cycle of
            // its append, and P0 repeats while no queue is eligible. A P0 that
            // repeated must have found no queue surely eligible, and at the
            // first P0 a queue surely eligible makes the interval one that
            // MAX_PICK counts. An interval whose repeated P0s each had a queue
            // possibly eligible may be counted.
            retire(last_pick + APPEND_DELAY - 1);
            alone = winner.previous < 0 || !entries.exists(winner.previous)
                    || (entries[winner.previous].picked
                        && entries[winner.previous].pick_time <= winner.accepted - 2);
            for (int q = 0; q < queue_count(); q++) begin
                foreach (waiting[q][i]) begin
                    if (waiting[q][i] != id
                        && entries[waiting[q][i]].accepted <= winner.accepted + ENQUEUE_LATENCY + 1) begin
                        alone = 1'b0;
                    end
                end
            end
            if (picks > 0) begin
                bit reported;
                bit possible;
                bit counted;
                backlog = 1'b0;
                reported = 1'b0;
                counted = 1'b1;
                for (longint p = last_pick + APPEND_DELAY; p < pick_time - 2; p++) begin
                    possible = 1'b0;
                    for (int q = 0; q < queue_count(); q++) begin
                        if (head_at(q, p) == null) begin
                            continue;
                        end
                        if (!held_at(q / classes, p)) begin
                            possible = 1'b1;
                        end
                        if (!reported && sure_at(q / classes, p)) begin
                            fail($sformatf("pick interval %0d (picks at %0d and %0d), but queue %0d was eligible at P0 in cycle %0d",
                                           pick_time - last_pick, last_pick, pick_time, q, p));
                            reported = 1'b1;
                        end
                    end
                    if (!possible) begin
                        counted = 1'b0;
                    end
                end
                for (int q = 0; q < queue_count(); q++) begin
                    if (head_at(q, last_pick + APPEND_DELAY) != null
                        && sure_at(q / classes, last_pick + APPEND_DELAY)) begin
                        backlog = 1'b1;
                    end
                end
                if (backlog) begin
                    backlog_intervals++;
                    if (pick_time - last_pick > max_interval) begin
                        max_interval = int'(pick_time - last_pick);
                    end
                end
                if (counted && pick_time - last_pick > max_interval_high) begin
                    max_interval_high = int'(pick_time - last_pick);
                end
            end

            // The winner's MODCOD must not have been held back for certain
            if (held_at(winner.queue / classes, pick_time - 2)) begin
                fail($sformatf("pick at %0d took queue %0d, whose MODCOD %0d had both closed-frame entries taken, counting a pick in flight",
                               pick_time, winner.queue, winner.queue / classes));
            end

            // Enqueue latency of an isolated descriptor whose MODCOD was surely
            // in the mask
            if (alone && last_pick <= winner.accepted + 5
                && sure_at(winner.queue / classes, winner.accepted + PICK_DELAY - 2)) begin
                isolated++;
                if (pick_time - winner.accepted - SELECT_DELAY > worst_enqueue) begin
                    worst_enqueue = int'(pick_time - winner.accepted - SELECT_DELAY);
                end
                if (pick_time != winner.accepted + PICK_DELAY) begin
                    fail($sformatf("isolated descriptor accepted at %0d picked at %0d, expected %0d",
                                   winner.accepted, pick_time, winner.accepted + PICK_DELAY));
                end
            end

            // Smallest tag among the heads that were eligible. A head whose
            // MODCOD was held back falls behind V, and the scrubber may have
            // raised it to V, so a head's tag at P0 lies between its own low
            // value and the later of its own high value and V at P0.
            compute(winner);
            v_at(pick_time - 2, v0_low, v0_high);
            for (int q = 0; q < queue_count(); q++) begin
                longint rival_high;
                if (q == winner.queue || waiting[q].size() == 0) begin
                    continue;
                end
                rival = head_at(q, pick_time - 2);
                if (rival == null) begin
                    continue;
                end
                if (!sure_at(q / classes, pick_time - 2)) begin
                    if (held_at(q / classes, pick_time - 2)) begin
                        rivals_held++;
                    end else begin
                        rivals_unsure++;
                    end
                    continue;
                end
                rivals_checked++;
                compute(rival);
                rival_high = rival.high > v0_high ? rival.high : v0_high;
                if (rival_high < winner.low || (rival_high == winner.low && q < winner.queue)) begin
                    fail($sformatf("pick at %0d took queue %0d with tag %0d..%0d over queue %0d with tag %0d..%0d, whose MODCOD was last picked at %0d",
                                   pick_time, winner.queue, winner.low, winner.high, q, rival.low, rival_high,
                                   last_modcod_pick[q / classes]));
                end else begin
                    // The winner's own tag lies at or below its raised tag, so
                    // it is narrowed by the rival's raised tag. The rival's own
                    // tag is narrowed only where no raise was possible.
                    if (q < winner.queue) begin
                        if (rival_high - 1 < winner.high) begin
                            winner.high = rival_high - 1;
                        end
                        if (winner.low + 1 > rival.low && v0_high < rival.low) begin
                            rival.low = winner.low + 1;
                        end
                    end else begin
                        if (rival_high < winner.high) begin
                            winner.high = rival_high;
                        end
                        if (winner.low > rival.low && v0_high < rival.low) begin
                            rival.low = winner.low;
                        end
                    end
                end
            end
            if (winner.high < winner.low) begin
                winner.high = winner.low;
            end
            winner.raised_high = winner.high > v0_high ? winner.high : v0_high;

            if (trace) begin
                $display("TRACE tag %0d %0d %0d %0d %0d", id, winner.low, winner.high, pick_time, winner.cost);
            end

            // V takes the later of itself and the winner's tag
            v_at(pick_time + 1, low, high);
            v_time.push_back(pick_time);
            v_low.push_back(winner.low > low ? winner.low : low);
            v_high.push_back(winner.high > high ? winner.high : high);

            winner.picked = 1'b1;
            winner.pick_time = pick_time;
            if (waiting[winner.queue].size() > 0 && waiting[winner.queue][0] == id) begin
                void'(waiting[winner.queue].pop_front());
            end
            last_pick = pick_time;
            last_modcod_pick[winner.queue / classes] = pick_time;
            class_picks[winner.queue % classes]++;
            picks++;
        endfunction

    endclass

    // Package names of the bodies
    function automatic void start();
        order_model::start();
    endfunction

    function automatic void flush(longint limit);
        order_model::flush(limit);
    endfunction

    function automatic void stop();
        order_model::stop();
    endfunction

    function automatic void cut();
        order_model::cut();
    endfunction

    function automatic void add(int id, int queue, int cost, longint accepted);
        order_model::add(id, queue, cost, accepted);
    endfunction

    function automatic void v_at(longint cycle, output longint low, output longint high);
        order_model::v_at(cycle, low, high);
    endfunction

    function automatic void compute_one(tag_entry entry);
        order_model::compute_one(entry);
    endfunction

    function automatic void compute(tag_entry entry);
        order_model::compute(entry);
    endfunction

    function automatic void pick(int id, longint pick_time);
        order_model::pick(id, pick_time);
    endfunction

    function automatic longint beat_transferred(longint cycle);
        return order_model::beat_transferred(cycle);
    endfunction

    function automatic void frame(int modcod, int count, longint pick_time, longint header_xfer,
                                  longint header_index, longint last_xfer);
        order_model::frame(modcod, count, pick_time, header_xfer, header_index, last_xfer);
    endfunction

endpackage
