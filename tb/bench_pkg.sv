// ===========================================================================
// bench_pkg.sv
// Run state, register model and messages of the testbench
// ===========================================================================
package bench_pkg;

    // =======================================================================
    // Sizes and fixed timing
    // =======================================================================
    localparam int MODCODS       = 16;
    localparam int MAX_CLASSES   = 8;
    localparam int MAX_QUEUES    = MODCODS * MAX_CLASSES;
    localparam int TERMINALS     = 1024;
    localparam int ROWS          = 1024;
    localparam int COST_MAX      = (1 << 20) - 1;
    localparam int FIRST_ACM     = 1024;
    localparam int FIRST_ACCEPT  = 1025;
    localparam longint FAR_CYCLE = 64'd1 << 60;

    // A descriptor that meets no contention is picked seven cycles of
    // enqueue latency and three of selection after its acceptance.
    localparam int ENQUEUE_LATENCY = 7;
    localparam int SELECT_DELAY    = 3;
    localparam int PICK_DELAY      = ENQUEUE_LATENCY + SELECT_DELAY;
    localparam int PICK_INTERVAL   = 5;

    // =======================================================================
    // Register map
    // =======================================================================
    localparam int ADDR_TERMINAL = 'h0000;
    localparam int ADDR_PAYLOAD  = 'h0400;
    localparam int ADDR_SYMBOLS  = 'h0410;
    localparam int ADDR_BOUND    = 'h0420;
    localparam int ADDR_WEIGHT   = 'h0500;
    localparam int ADDR_CONTROL  = 'h0600;
    localparam int ADDR_STATUS   = 'h0700;

    localparam int ST_PICKS          = 0;
    localparam int ST_ACCEPTED       = 1;
    localparam int ST_DROP_ZERO      = 2;
    localparam int ST_DROP_LENGTH    = 3;
    localparam int ST_DROP_DISABLED  = 4;
    localparam int ST_DROP_CLASS     = 5;
    localparam int ST_DROP_APPEND    = 6;
    localparam int ST_ACM_OVERFLOW   = 7;
    localparam int ST_CLOSED_FULL    = 8;
    localparam int ST_CLOSED_PADDED  = 9;
    localparam int ST_CLOSED_LATENCY = 10;
    localparam int ST_CLOSED_LIST    = 11;
    localparam int ST_MAX_PICK       = 12;
    localparam int ST_MAX_ENQUEUE    = 13;
    localparam int ST_FREE_ROWS      = 14;
    localparam int STATUS_COUNT      = 15;

    localparam int REASON_FULL    = 0;
    localparam int REASON_PADDED  = 1;
    localparam int REASON_LATENCY = 2;
    localparam int REASON_LIST    = 3;

    localparam int RING_READ     = 1;
    localparam int RING_WRITE    = 2;
    localparam int RING_RESPONSE = 3;

    localparam int STATUS_DONE        = 0;
    localparam int STATUS_NOT_READY   = 1;
    localparam int STATUS_NOT_DECODED = 2;

    // DVB-S2X short frame payloads and symbols per byte (6 fraction bits)
    localparam int DEFAULT_PAYLOAD [MODCODS] = '{
        374, 644, 779, 869, 1184, 1319, 1454, 1634,
        1184, 1319, 1454, 1634, 1319, 1454, 1634, 1769};
    localparam int DEFAULT_SYMBOLS [MODCODS] = '{
        1386, 805, 665, 597, 438, 393, 357, 317,
        292, 262, 238, 211, 197, 178, 159, 147};
    localparam int DEFAULT_BOUND = 7813;

    // =======================================================================
    // Run state
    // =======================================================================
    int     errors = 0;
    int     error_limit = 20;
    bit     run_to_end = 1'b0;
    string  test_name = "";
    string  step_name = "";
    bit     trace = 1'b0;
    real    clk_period_ns = 12.8;
    real    ring_period_ns = 100.0;

    // Ring clock periods of the ratio run: near the core clock, faster and slower
    localparam real RING_RATIO_NS [3] = '{14.3, 4.7, 500.0};

    // The cycle count of the current core cycle, unwrapped. It is -2 in the
    // cycle in which rst_n is released, so that it matches the block's own
    // count once the two-flop synchronizer has let go.
    longint core_cycle = 0;
    bit     core_in_reset = 1'b1;
    int     core_epoch = 0;
    longint ring_cycle = 0;
    bit     ring_in_reset = 1'b1;
    int     ring_epoch = 0;

    // =======================================================================
    // Configuration model
    // =======================================================================
    int classes = 4;
    int payload [MODCODS];
    int symbols [MODCODS];
    int bound   [MODCODS];
    int weight  [MODCODS][MAX_CLASSES];
    longint bound_changed [MODCODS];
    longint payload_changed [MODCODS];
    int payload_before [MODCODS];

    // Terminal map entries as last written, the entry before, and the cycle
    // range in which a lookup may see either of them.
    logic [7:0] term_entry [TERMINALS];
    logic [7:0] term_before [TERMINALS];
    longint     term_change_from [TERMINALS];
    longint     term_change_until [TERMINALS];

    // =======================================================================
    // Function bodies
    // =======================================================================
    // The bodies are static methods of a class because the simulator copies
    // a package function into every caller, which made the bench take many
    // minutes to build. The package functions below only call them.
    class bench_model;

        // Messages
        static function void fail(string message);
            string where;
            where = test_name;
            if (step_name != "") begin
                where = {where, " / ", step_name};
            end
            errors++;
            if (errors <= error_limit) begin
                $display("BENCH ERROR [%s] cycle %0d: %s", where, core_cycle, message);
            end
        endfunction

        static function void info(string message);
            $display("[%s] cycle %0d: %s", test_name, core_cycle, message);
        endfunction

        static function void expect_equal(string what, longint seen, longint wanted);
            if (seen != wanted) begin
                fail($sformatf("%s is %0d, expected %0d", what, seen, wanted));
            end
        endfunction

        // Random numbers
        static function int unsigned random_below(int unsigned limit);
            if (limit == 0) begin
                return 0;
            end
            return $urandom % limit;
        endfunction

        static function int random_range(int low, int high);
            return low + int'(random_below(high - low + 1));
        endfunction

        static function bit chance(int percent);
            return random_below(100) < percent;
        endfunction

        static function void reset_config_model();
            for (int m = 0; m < MODCODS; m++) begin
                payload[m] = DEFAULT_PAYLOAD[m];
                payload_before[m] = DEFAULT_PAYLOAD[m];
                symbols[m] = DEFAULT_SYMBOLS[m];
                bound[m] = DEFAULT_BOUND;
                bound_changed[m] = -1000000;
                payload_changed[m] = -1000000;
                for (int c = 0; c < MAX_CLASSES; c++) begin
                    weight[m][c] = 1 << c;
                end
            end
            for (int t = 0; t < TERMINALS; t++) begin
                term_entry[t] = 8'h00;
                term_before[t] = 8'h00;
                term_change_from[t] = -1000000;
                term_change_until[t] = -1000000;
            end
        endfunction

        static function int entry_modcod(logic [7:0] entry);
            return int'(entry[3:0]);
        endfunction

        static function int entry_class(logic [7:0] entry);
            return int'(entry[6:4]);
        endfunction

        static function bit entry_enabled(logic [7:0] entry);
            return entry[7];
        endfunction

        static function logic [7:0] make_entry(int modcod, int service_class, bit enable);
            return {enable, 3'(service_class), 4'(modcod)};
        endfunction

        static function int queue_of(int modcod, int service_class);
            return modcod * classes + service_class;
        endfunction

        static function int queue_count();
            return MODCODS * classes;
        endfunction

        // Terminals are laid out as MODCOD [9:6], class [5:3] and a spare index
        // [2:0], so that a terminal number shows the queue it was set up for.
        static function int terminal_of(int modcod, int service_class, int index);
            return (modcod << 6) | ((service_class & 7) << 3) | (index & 7);
        endfunction

        static function int air_time(int length, int modcod);
            longint product;
            product = longint'(length) * longint'(symbols[modcod]);
            return int'(product >> 6);
        endfunction

        static function int cost_of(int length, int modcod, int service_class);
            longint product;
            product = longint'(air_time(length, modcod)) * longint'(weight[modcod][service_class]);
            return product > COST_MAX ? COST_MAX : int'(product);
        endfunction

        static function int random_length(int modcod, int low, int high);
            int top;
            top = high > payload[modcod] ? payload[modcod] : high;
            return random_range(low, top);
        endfunction

        static function void terminal_changing(int terminal, logic [7:0] entry, longint first_cycle, longint last_cycle);
            if (core_cycle <= term_change_until[terminal]) begin
                first_cycle = term_change_from[terminal];
            end else begin
                term_before[terminal] = term_entry[terminal];
            end
            term_entry[terminal] = entry;
            term_change_from[terminal] = first_cycle;
            term_change_until[terminal] = last_cycle;
        endfunction

        // Entry that a lookup for a descriptor accepted in a cycle can return
        static function void terminal_lookup(int terminal, longint accepted,
                                                output logic [7:0] first, output logic [7:0] second,
                                                output bit either);
            first = term_entry[terminal];
            second = term_entry[terminal];
            either = 1'b0;
            if (accepted + 4 >= term_change_from[terminal] && accepted <= term_change_until[terminal] + 2) begin
                first = term_before[terminal];
                either = first != second;
            end
        endfunction

        // Register model update for a ring write that reached the core some time
        // between two cycles
        static function void register_written(int address, int data, longint first_cycle, longint last_cycle);
            if (address < 'h0400) begin
                terminal_changing(address, data[7:0], first_cycle, last_cycle);
            end else if (address >= ADDR_PAYLOAD && address < ADDR_PAYLOAD + MODCODS) begin
                payload_before[address - ADDR_PAYLOAD] = payload[address - ADDR_PAYLOAD];
                payload[address - ADDR_PAYLOAD] = data & 'h7FF;
                payload_changed[address - ADDR_PAYLOAD] = last_cycle;
            end else if (address >= ADDR_SYMBOLS && address < ADDR_SYMBOLS + MODCODS) begin
                symbols[address - ADDR_SYMBOLS] = data & 'hFFF;
            end else if (address >= ADDR_BOUND && address < ADDR_BOUND + MODCODS) begin
                bound[address - ADDR_BOUND] = data & 'hFFFF;
                bound_changed[address - ADDR_BOUND] = last_cycle;
            end else if (address >= ADDR_WEIGHT && address < ADDR_WEIGHT + 8 * MODCODS) begin
                weight[(address - ADDR_WEIGHT) / 8][(address - ADDR_WEIGHT) % 8] = data & 'hFF;
            end
        endfunction

        // Write whose response has come
        static function void register_settled(int address, longint last_cycle);
            if (address < 'h0400) begin
                term_change_until[address] = last_cycle;
            end else if (address >= ADDR_PAYLOAD && address < ADDR_PAYLOAD + MODCODS) begin
                payload_changed[address - ADDR_PAYLOAD] = last_cycle;
            end else if (address >= ADDR_BOUND && address < ADDR_BOUND + MODCODS) begin
                bound_changed[address - ADDR_BOUND] = last_cycle;
            end
        endfunction

        static function int register_value(int address);
            if (address < 'h0400) begin
                return int'(term_entry[address]);
            end else if (address >= ADDR_PAYLOAD && address < ADDR_PAYLOAD + MODCODS) begin
                return payload[address - ADDR_PAYLOAD];
            end else if (address >= ADDR_SYMBOLS && address < ADDR_SYMBOLS + MODCODS) begin
                return symbols[address - ADDR_SYMBOLS];
            end else if (address >= ADDR_BOUND && address < ADDR_BOUND + MODCODS) begin
                return bound[address - ADDR_BOUND];
            end else if (address >= ADDR_WEIGHT && address < ADDR_WEIGHT + 8 * MODCODS) begin
                return weight[(address - ADDR_WEIGHT) / 8][(address - ADDR_WEIGHT) % 8];
            end
            return 0;
        endfunction

        static function string status_name(int index);
            case (index)
                ST_PICKS:          return "PICKS";
                ST_ACCEPTED:       return "ACCEPTED";
                ST_DROP_ZERO:      return "DROP_ZERO";
                ST_DROP_LENGTH:    return "DROP_LENGTH";
                ST_DROP_DISABLED:  return "DROP_DISABLED";
                ST_DROP_CLASS:     return "DROP_CLASS";
                ST_DROP_APPEND:    return "DROP_APPEND";
                ST_ACM_OVERFLOW:   return "ACM_OVERFLOW";
                ST_CLOSED_FULL:    return "CLOSED_FULL";
                ST_CLOSED_PADDED:  return "CLOSED_PADDED";
                ST_CLOSED_LATENCY: return "CLOSED_LATENCY";
                ST_CLOSED_LIST:    return "CLOSED_LIST";
                ST_MAX_PICK:       return "MAX_PICK";
                ST_MAX_ENQUEUE:    return "MAX_ENQUEUE";
                default:           return "FREE_ROWS";
            endcase
        endfunction

        static function string reason_name(int reason);
            case (reason)
                REASON_FULL:    return "full";
                REASON_PADDED:  return "padded";
                REASON_LATENCY: return "latency";
                default:        return "list full";
            endcase
        endfunction

    endclass

    // Package names of the bodies
    function automatic void fail(string message);
        bench_model::fail(message);
    endfunction

    function automatic void info(string message);
        bench_model::info(message);
    endfunction

    function automatic void expect_equal(string what, longint seen, longint wanted);
        bench_model::expect_equal(what, seen, wanted);
    endfunction

    function automatic int unsigned random_below(int unsigned limit);
        return bench_model::random_below(limit);
    endfunction

    function automatic int random_range(int low, int high);
        return bench_model::random_range(low, high);
    endfunction

    function automatic bit chance(int percent);
        return bench_model::chance(percent);
    endfunction

    function automatic void reset_config_model();
        bench_model::reset_config_model();
    endfunction

    function automatic int entry_modcod(logic [7:0] entry);
        return bench_model::entry_modcod(entry);
    endfunction

    function automatic int entry_class(logic [7:0] entry);
        return bench_model::entry_class(entry);
    endfunction

    function automatic bit entry_enabled(logic [7:0] entry);
        return bench_model::entry_enabled(entry);
    endfunction

    function automatic logic [7:0] make_entry(int modcod, int service_class, bit enable);
        return bench_model::make_entry(modcod, service_class, enable);
    endfunction

    function automatic int queue_of(int modcod, int service_class);
        return bench_model::queue_of(modcod, service_class);
    endfunction

    function automatic int queue_count();
        return bench_model::queue_count();
    endfunction

    function automatic int terminal_of(int modcod, int service_class, int index);
        return bench_model::terminal_of(modcod, service_class, index);
    endfunction

    function automatic int air_time(int length, int modcod);
        return bench_model::air_time(length, modcod);
    endfunction

    function automatic int cost_of(int length, int modcod, int service_class);
        return bench_model::cost_of(length, modcod, service_class);
    endfunction

    function automatic int random_length(int modcod, int low, int high);
        return bench_model::random_length(modcod, low, high);
    endfunction

    function automatic void terminal_changing(int terminal, logic [7:0] entry, longint first_cycle, longint last_cycle);
        bench_model::terminal_changing(terminal, entry, first_cycle, last_cycle);
    endfunction

    function automatic void terminal_lookup(int terminal, longint accepted,
                                            output logic [7:0] first, output logic [7:0] second,
                                            output bit either);
        bench_model::terminal_lookup(terminal, accepted, first, second, either);
    endfunction

    function automatic void register_written(int address, int data, longint first_cycle, longint last_cycle);
        bench_model::register_written(address, data, first_cycle, last_cycle);
    endfunction

    function automatic void register_settled(int address, longint last_cycle);
        bench_model::register_settled(address, last_cycle);
    endfunction

    function automatic int register_value(int address);
        return bench_model::register_value(address);
    endfunction

    function automatic string status_name(int index);
        return bench_model::status_name(index);
    endfunction

    function automatic string reason_name(int reason);
        return bench_model::reason_name(reason);
    endfunction

endpackage
