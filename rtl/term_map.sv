// ===========================================================================
// term_map.sv
// Terminal map with ACM updates and clear
// ===========================================================================
module term_map (
    input  logic        clk,
    // rst_n also disables the assertion
    /* verilator lint_off SYNCASYNCNET */
    input  logic        rst_n,
    /* verilator lint_on SYNCASYNCNET */

    // ACM update port
    input  logic        acm_valid,
    // [15:14] are ignored
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [15:0] acm_update,
    /* verilator lint_on UNUSEDSIGNAL */

    // Ingress lookup
    input  logic        lookup_valid,
    input  logic [9:0]  lookup_terminal,
    output logic [7:0]  lookup_entry,

    // Ring access from the registers
    input  logic        map_request,
    input  logic        map_write,
    input  logic [9:0]  map_address,
    input  logic [7:0]  map_write_data,
    output logic        map_done,
    output logic [7:0]  map_read_data,

    // Status
    output logic        clear_busy,
    output logic        acm_overflow_event
);

    // -----------------------------------------------------------------------
    // Clear after reset
    // -----------------------------------------------------------------------
    logic [9:0] clear_address;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            clear_busy    <= 1'b1;
            clear_address <= 10'd0;
        end else if (clear_busy) begin
            clear_busy    <= clear_address != 10'd1023;
            clear_address <= clear_address + 10'd1;
        end
    end

    // -----------------------------------------------------------------------
    // ACM input register and buffer
    // -----------------------------------------------------------------------
    // Updates are ignored at the pin while the map clears, and not counted
    logic       acm_in_valid;
    logic [9:0] acm_in_terminal;
    logic [3:0] acm_in_modcod;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            acm_in_valid <= 1'b0;
        end else begin
            acm_in_valid <= acm_valid & ~clear_busy;
        end
    end

    always_ff @(posedge clk) begin
        acm_in_terminal <= acm_update[9:0];
        acm_in_modcod   <= acm_update[13:10];
    end

    logic [9:0] buffer_terminal [4];
    logic [3:0] buffer_modcod   [4];
    logic [1:0] buffer_head;
    logic [2:0] buffer_count;
    logic       buffer_push;
    logic       buffer_pop;
    logic [1:0] buffer_tail;

    assign buffer_push = acm_in_valid & ((buffer_count != 3'd4) | buffer_pop);
    assign buffer_tail = buffer_head + buffer_count[1:0];

    always_ff @(posedge clk) begin
        if (buffer_push) begin
            buffer_terminal[buffer_tail] <= acm_in_terminal;
            buffer_modcod[buffer_tail]   <= acm_in_modcod;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            buffer_head        <= 2'd0;
            buffer_count       <= 3'd0;
            acm_overflow_event <= 1'b0;
        end else begin
            buffer_head        <= buffer_head + 2'(buffer_pop);
            buffer_count       <= buffer_count + 3'(buffer_push) - 3'(buffer_pop);
            acm_overflow_event <= acm_in_valid & ~buffer_push;
        end
    end

    // -----------------------------------------------------------------------
    // Port 0 schedule
    // -----------------------------------------------------------------------
    // One read-modify-write at a time, so the second of two updates of one
    // terminal reads the first's result (hazard 4). A ring access waits
    // until no update is between its read and its write (hazard 9), then
    // goes ahead of the next update.
    logic       ring_pending;
    logic       ring_write;
    logic [9:0] ring_address;
    logic [7:0] ring_data;
    logic       ring_read_wait;
    logic       catch_valid;
    logic       write_valid;
    logic [9:0] update_terminal;
    logic [3:0] update_modcod;
    logic       port_idle;
    logic       ring_go;
    logic [7:0] port0_caught;

    assign port_idle  = ~clear_busy & ~catch_valid & ~write_valid;
    assign ring_go    = port_idle & ring_pending;
    assign buffer_pop = port_idle & ~ring_pending & (buffer_count != 3'd0);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            catch_valid    <= 1'b0;
            write_valid    <= 1'b0;
            ring_pending   <= 1'b0;
            ring_read_wait <= 1'b0;
            map_done       <= 1'b0;
        end else begin
            catch_valid    <= buffer_pop;
            write_valid    <= catch_valid;
            ring_pending   <= map_request | (ring_pending & ~ring_go);
            ring_read_wait <= ring_go & ~ring_write;
            map_done       <= (ring_go & ring_write) | ring_read_wait;
        end
    end

    always_ff @(posedge clk) begin
        if (buffer_pop) begin
            update_terminal <= buffer_terminal[buffer_head];
            update_modcod   <= buffer_modcod[buffer_head];
        end
        if (map_request) begin
            ring_write   <= map_write;
            ring_address <= map_address;
            ring_data    <= map_write_data;
        end
    end

    logic       port0_enable;
    logic       port0_write;
    logic [9:0] port0_address;
    logic [7:0] port0_write_data;
    logic [7:0] port0_read_data;

    // Port 0 requests, highest first
    always_comb begin
        if (clear_busy) begin
            port0_enable     = 1'b1;
            port0_write      = 1'b1;
            port0_address    = clear_address;
            port0_write_data = 8'd0;
        end else if (write_valid) begin
            port0_enable     = 1'b1;
            port0_write      = 1'b1;
            port0_address    = update_terminal;
            port0_write_data = {port0_caught[7:4], update_modcod};
        end else if (ring_go) begin
            port0_enable     = 1'b1;
            port0_write      = ring_write;
            port0_address    = ring_address;
            port0_write_data = ring_data;
        end else begin
            port0_enable     = buffer_pop;
            port0_write      = 1'b0;
            port0_address    = buffer_terminal[buffer_head];
            port0_write_data = 8'd0;
        end
    end

    // -----------------------------------------------------------------------
    // Map
    // -----------------------------------------------------------------------
    logic [7:0] port1_read_data;

    ram_1024x8 u_map (
        .clk           (clk),
        .p0_enable     (port0_enable),
        .p0_write      (port0_write),
        .p0_address    (port0_address),
        .p0_write_data (port0_write_data),
        .p0_read_data  (port0_read_data),
        .p1_enable     (lookup_valid),
        .p1_address    (lookup_terminal),
        .p1_read_data  (port1_read_data)
    );

    // Caught at every edge, so a read is held only in the cycle after it
    // returns. map_read_data is valid with map_done.
    logic [7:0] lookup_caught;

    always_ff @(posedge clk) begin
        port0_caught  <= port0_read_data;
        lookup_caught <= port1_read_data;
    end

    assign map_read_data = port0_caught;

    // -----------------------------------------------------------------------
    // Lookup bypass
    // -----------------------------------------------------------------------
    // Hazard 3: a lookup sampled at the edge of a port 0 write to the same
    // terminal reads undefined data, so the written entry is carried along
    // and replaces the caught one
    logic       bypass_read;
    logic [7:0] bypass_read_data;
    logic       bypass_caught;
    logic [7:0] bypass_caught_data;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bypass_read   <= 1'b0;
            bypass_caught <= 1'b0;
        end else begin
            bypass_read   <= lookup_valid & port0_enable & port0_write & (port0_address == lookup_terminal);
            bypass_caught <= bypass_read;
        end
    end

    always_ff @(posedge clk) begin
        bypass_read_data   <= port0_write_data;
        bypass_caught_data <= bypass_read_data;
    end

    assign lookup_entry = bypass_caught ? bypass_caught_data : lookup_caught;

    // -----------------------------------------------------------------------
    // Checks
    // -----------------------------------------------------------------------
    one_ring_access: assert property (@(posedge clk) disable iff (!rst_n)
        map_request |-> !ring_pending && !ring_read_wait);

endmodule
