// ===========================================================================
// order_pkg.sv
// Finish tag order of picks in zero-bound phases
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
        bit     known;
        longint low;
        longint high;
    endclass

    localparam int REORDER_CYCLES = 64;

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

    // =======================================================================
    // Figures
    // =======================================================================
    int max_interval = 0;
    int backlog_intervals = 0;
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
            max_interval = 0;
            backlog_intervals = 0;
            isolated = 0;
            worst_enqueue = 0;
            enabled = 1'b1;
        endfunction

        static function void stop();
            flush(FAR_CYCLE);
            enabled = 1'b0;
        endfunction

        // Latency closes need not come in pick order, so frames are held
        // until no earlier pick can still arrive and then taken in order.
        static function void pick(int id, longint pick_time);
            int position;
            if (!enabled) begin
                return;
            end
            position = held_time.size();
            while (position > 0 && held_time[position - 1] > pick_time) begin
                position--;
            end
            held_id.insert(position, id);
            held_time.insert(position, pick_time);
            flush(pick_time - REORDER_CYCLES);
        endfunction

        static function void flush(longint limit);
            while (held_time.size() > 0 && held_time[0] <= limit) begin
                process(held_id[0], held_time[0]);
                void'(held_id.pop_front());
                void'(held_time.pop_front());
            end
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

            if (entry.previous >= 0 && entries.exists(entry.previous)) begin
                ahead = entries[entry.previous];
                if (!ahead.picked || ahead.pick_time >= entry.accepted + ENQUEUE_LATENCY + 1) begin
                    entry.low = ahead.low + entry.cost;
                    entry.high = ahead.high + entry.cost;
                end else if (ahead.pick_time > entry.accepted - 2) begin
                    entry.low = (ahead.low < v_first ? ahead.low : v_first) + entry.cost;
                    entry.high = (ahead.high > v_last ? ahead.high : v_last) + entry.cost;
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

            // Interval to the previous pick, where some head was already eligible
            // when the selection after that pick could start
            backlog = 1'b0;
            alone = winner.previous < 0 || !entries.exists(winner.previous)
                    || (entries[winner.previous].picked
                        && entries[winner.previous].pick_time <= winner.accepted - 2);
            for (int q = 0; q < queue_count(); q++) begin
                foreach (waiting[q][i]) begin
                    if (waiting[q][i] != id && entries[waiting[q][i]].accepted <= last_pick + SELECT_DELAY - 8) begin
                        backlog = 1'b1;
                    end
                    if (waiting[q][i] != id
                        && entries[waiting[q][i]].accepted <= winner.accepted + ENQUEUE_LATENCY + 1) begin
                        alone = 1'b0;
                    end
                end
            end
            if (picks > 0 && (backlog || winner.accepted <= last_pick - 5)) begin
                backlog_intervals++;
                if (pick_time - last_pick > max_interval) begin
                    max_interval = int'(pick_time - last_pick);
                end
                if (pick_time - last_pick != PICK_INTERVAL) begin
                    fail($sformatf("pick interval %0d under backlog (picks at %0d and %0d)",
                                   pick_time - last_pick, last_pick, pick_time));
                end
            end

            // Enqueue latency of an isolated descriptor
            if (alone && last_pick <= winner.accepted + 5) begin
                isolated++;
                if (pick_time - winner.accepted - SELECT_DELAY > worst_enqueue) begin
                    worst_enqueue = int'(pick_time - winner.accepted - SELECT_DELAY);
                end
                if (pick_time != winner.accepted + PICK_DELAY) begin
                    fail($sformatf("isolated descriptor accepted at %0d picked at %0d, expected %0d",
                                   winner.accepted, pick_time, winner.accepted + PICK_DELAY));
                end
            end

            // Smallest tag among the heads that were eligible
            compute(winner);
            for (int q = 0; q < queue_count(); q++) begin
                if (q == winner.queue || waiting[q].size() == 0) begin
                    continue;
                end
                rival = entries[waiting[q][0]];
                if (rival.accepted + PICK_DELAY > pick_time) begin
                    continue;
                end
                compute(rival);
                if (rival.high < winner.low || (rival.high == winner.low && q < winner.queue)) begin
                    fail($sformatf("pick at %0d took queue %0d with tag %0d..%0d over queue %0d with tag %0d..%0d, whose MODCOD was last picked at %0d",
                                   pick_time, winner.queue, winner.low, winner.high, q, rival.low, rival.high,
                                   last_modcod_pick[q / classes]));
                end else begin
                    if (q < winner.queue) begin
                        if (rival.high - 1 < winner.high) begin
                            winner.high = rival.high - 1;
                        end
                        if (winner.low + 1 > rival.low) begin
                            rival.low = winner.low + 1;
                        end
                    end else begin
                        if (rival.high < winner.high) begin
                            winner.high = rival.high;
                        end
                        if (winner.low > rival.low) begin
                            rival.low = winner.low;
                        end
                    end
                end
            end
            if (winner.high < winner.low) begin
                winner.high = winner.low;
            end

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

endpackage
