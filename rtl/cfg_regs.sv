// ===========================================================================
// cfg_regs.sv
// Configuration and status registers, core side of the ring
// ===========================================================================
module cfg_regs #(
    parameter int CLASSES = 4
) (
    input  logic                     clk,
    input  logic                     rst_n,
    input  logic                     scan_en,

    output logic [16*11-1:0]         cfg_payload,
    output logic [16*12-1:0]         cfg_symbols_per_byte,
    output logic [16*16-1:0]         cfg_latency_bound,
    output logic [16*CLASSES*8-1:0]  cfg_inverse_weight,
    output logic [15:0]              cycle_count,

    input  logic                     accept_event,
    input  logic                     drop_zero_event,
    input  logic                     drop_oversize_event,
    input  logic                     drop_disabled_event,
    input  logic                     drop_class_event,
    input  logic                     enqueue_latency_valid,
    input  logic [7:0]               enqueue_latency,
    input  logic                     pick_event,
    input  logic                     pick_interval_valid,
    input  logic [15:0]              pick_interval,
    input  logic                     drop_append_event,
    input  logic                     frame_close_event,
    input  logic [1:0]               frame_close_reason,
    input  logic                     acm_overflow_event,
    input  logic [10:0]              free_rows,
    input  logic                     clear_busy,

    output logic                     map_request,
    output logic                     map_write,
    output logic [9:0]               map_address,
    output logic [7:0]               map_write_data,
    input  logic                     map_done,
    input  logic [7:0]               map_read_data,

    input  logic                     ring_request,
    input  logic [15:0]              ring_address,
    input  logic [31:0]              ring_write_data,
    input  logic                     ring_write,
    output logic                     ring_acknowledge,
    output logic [31:0]              ring_read_data,
    output logic [1:0]               ring_status,
    output logic                     core_ready
);

    // =======================================================================
    // Declarations
    // =======================================================================
    localparam int QUEUES   = 16 * CLASSES;
    localparam int COUNTERS = 12;

    localparam logic [16*11-1:0] PAYLOAD_RESET = {
        11'd1769, 11'd1634, 11'd1454, 11'd1319,
        11'd1634, 11'd1454, 11'd1319, 11'd1184,
        11'd1634, 11'd1454, 11'd1319, 11'd1184,
        11'd869,  11'd779,  11'd644,  11'd374
    };

    localparam logic [16*12-1:0] SYMBOLS_RESET = {
        12'd147,  12'd159,  12'd178,  12'd197,
        12'd211,  12'd238,  12'd262,  12'd292,
        12'd317,  12'd357,  12'd393,  12'd438,
        12'd597,  12'd665,  12'd805,  12'd1386
    };

    localparam logic [15:0] BOUND_RESET = 16'd7813;

    localparam logic [1:0] STATUS_DONE        = 2'd0;
    localparam logic [1:0] STATUS_NOT_DECODED = 2'd2;

    typedef enum logic [1:0] {
        ACCESS_IDLE,
        ACCESS_DECODE,
        ACCESS_MAP,
        ACCESS_ACKNOWLEDGE
    } access_state_t;

    access_state_t access_state;

    // ring access
    logic                request_synced;
    logic                request_start;
    logic                access_cut;
    logic                request_lost;
    logic                answer_ready;
    logic [15:0]         access_address;
    logic [31:0]         access_data;
    logic                access_write;
    logic                decoding;
    logic                write_strobe;

    // decode
    logic                is_terminal;
    logic                is_payload;
    logic                is_symbols;
    logic                is_bound;
    logic                is_weight;
    logic                is_control;
    logic                is_status;
    logic                decoded;
    logic [31:0]         read_value;
    logic [7:0]          weight_value;
    logic [31:0]         counter_value;

    // registers
    logic                control_bit;
    logic                clear;
    logic [31:0]         status_counter [COUNTERS];
    logic [COUNTERS-1:0] counter_event;
    logic [15:0]         max_pick;
    logic [7:0]          max_enqueue;
    logic                max_pick_clock;
    logic                max_enqueue_clock;

    // =======================================================================
    // Cycle count
    // =======================================================================
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cycle_count <= 16'd0;
        end else begin
            cycle_count <= cycle_count + 16'd1;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            core_ready <= 1'b0;
        end else begin
            core_ready <= !clear_busy;
        end
    end

    // =======================================================================
    // Ring handshake
    // =======================================================================
    sync_2ff #(
        .RESET_VALUE (1'b0)
    ) u_request_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (ring_request),
        .q     (request_synced)
    );

    // The acknowledge state is left only once the request is low, so a
    // request seen high in the idle state is always a new one.
    assign request_start = access_state == ACCESS_IDLE && request_synced && core_ready;

    // The ring node holds address, data and write flag while its request
    // is high, so they are sampled once the request has crossed.
    always_ff @(posedge clk) begin
        if (request_start) begin
            access_address <= ring_address;
            access_data    <= ring_write_data;
            access_write   <= ring_write;
        end
    end

    // A ring reset can drop the request before the access ends. That access
    // ends without an acknowledge, which would otherwise answer the node's
    // next request with this one's data.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            access_cut <= 1'b0;
        end else if (access_state == ACCESS_IDLE) begin
            access_cut <= 1'b0;
        end else if (!request_synced) begin
            access_cut <= 1'b1;
        end
    end

    assign request_lost = access_cut || !request_synced;
    assign answer_ready = (access_state == ACCESS_DECODE && !is_terminal) ||
                          (access_state == ACCESS_MAP && map_done);

    // A request during the clear is left to the ring node, which answers
    // it not ready.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            access_state <= ACCESS_IDLE;
            map_request  <= 1'b0;
        end else begin
            map_request <= 1'b0;
            case (access_state)
                ACCESS_IDLE: begin
                    if (request_start) begin
                        access_state <= ACCESS_DECODE;
                    end
                end
                ACCESS_DECODE: begin
                    if (is_terminal) begin
                        map_request  <= 1'b1;
                        access_state <= ACCESS_MAP;
                    end else begin
                        access_state <= request_lost ? ACCESS_IDLE : ACCESS_ACKNOWLEDGE;
                    end
                end
                ACCESS_MAP: begin
                    if (map_done) begin
                        access_state <= request_lost ? ACCESS_IDLE : ACCESS_ACKNOWLEDGE;
                    end
                end
                default: begin
                    if (!request_synced) begin
                        access_state <= ACCESS_IDLE;
                    end
                end
            endcase
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ring_acknowledge <= 1'b0;
        end else begin
            ring_acknowledge <= (answer_ready && !request_lost) ||
                                (access_state == ACCESS_ACKNOWLEDGE && request_synced);
        end
    end

    always_ff @(posedge clk) begin
        if (decoding && is_terminal) begin
            map_write      <= access_write;
            map_address    <= access_address[9:0];
            map_write_data <= access_data[7:0];
        end
    end

    // Response, held while the acknowledge is high
    always_ff @(posedge clk) begin
        if (decoding && !is_terminal) begin
            ring_status    <= decoded ? STATUS_DONE : STATUS_NOT_DECODED;
            ring_read_data <= !decoded     ? 32'd0 :
                              access_write ? access_data :
                                             read_value;
        end else if (access_state == ACCESS_MAP && map_done) begin
            ring_status    <= STATUS_DONE;
            ring_read_data <= access_write ? access_data : {24'd0, map_read_data};
        end
    end

    // =======================================================================
    // Address decode
    // =======================================================================
    assign decoding     = access_state == ACCESS_DECODE;
    assign write_strobe = decoding && access_write;

    assign is_terminal = access_address[15:10] == 6'd0;
    assign is_payload  = access_address[15:4] == 12'h040;
    assign is_symbols  = access_address[15:4] == 12'h041;
    assign is_bound    = access_address[15:4] == 12'h042;
    assign is_weight   = access_address[15:7] == 9'h00A && 32'(access_address[2:0]) < CLASSES;
    assign is_control  = access_address == 16'h0600;
    assign is_status   = access_address[15:4] == 12'h070 && access_address[3:0] != 4'hF;

    // Status registers are read only
    assign decoded = is_payload || is_symbols || is_bound || is_weight || is_control ||
                     (is_status && !access_write);

    always_comb begin
        weight_value = 8'd0;
        for (int q = 0; q < QUEUES; q++) begin
            weight_value |= cfg_inverse_weight[q*8 +: 8] &
                            {8{access_address[6:3] == 4'(q / CLASSES) && access_address[2:0] == 3'(q % CLASSES)}};
        end
    end

    always_comb begin
        counter_value = 32'd0;
        for (int k = 0; k < COUNTERS; k++) begin
            counter_value |= status_counter[k] & {32{access_address[3:0] == 4'(k)}};
        end
    end

    always_comb begin
        read_value = 32'd0;
        if (is_payload) begin
            read_value = 32'(cfg_payload[access_address[3:0]*11 +: 11]);
        end else if (is_symbols) begin
            read_value = 32'(cfg_symbols_per_byte[access_address[3:0]*12 +: 12]);
        end else if (is_bound) begin
            read_value = 32'(cfg_latency_bound[access_address[3:0]*16 +: 16]);
        end else if (is_weight) begin
            read_value = 32'(weight_value);
        end else if (is_control) begin
            read_value = 32'(control_bit);
        end else begin
            case (access_address[3:0])
                4'hC:    read_value = 32'(max_pick);
                4'hD:    read_value = 32'(max_enqueue);
                4'hE:    read_value = 32'(free_rows);
                default: read_value = counter_value;
            endcase
        end
    end

    // Gates open while the reset is asserted, so every gated register also
    // takes its reset value in a simulation that starts with rst_n low
    logic resetting;

    assign resetting = !rst_n;

    // =======================================================================
    // Configuration registers
    // =======================================================================
    for (genvar m = 0; m < 16; m++) begin : g_modcod
        logic        payload_clock;
        logic        symbols_clock;
        logic        bound_clock;
        logic [10:0] payload;
        logic [11:0] symbols;
        logic [15:0] bound;

        clock_gate u_payload_gate (
            .clk         (clk),
            .enable      (resetting || (write_strobe && is_payload && access_address[3:0] == 4'(m))),
            .test_enable (scan_en),
            .gated_clk   (payload_clock)
        );

        clock_gate u_symbols_gate (
            .clk         (clk),
            .enable      (resetting || (write_strobe && is_symbols && access_address[3:0] == 4'(m))),
            .test_enable (scan_en),
            .gated_clk   (symbols_clock)
        );

        clock_gate u_bound_gate (
            .clk         (clk),
            .enable      (resetting || (write_strobe && is_bound && access_address[3:0] == 4'(m))),
            .test_enable (scan_en),
            .gated_clk   (bound_clock)
        );

        always_ff @(posedge payload_clock or negedge rst_n) begin
            if (!rst_n) begin
                payload <= PAYLOAD_RESET[m*11 +: 11];
            end else begin
                payload <= access_data[10:0];
            end
        end

        always_ff @(posedge symbols_clock or negedge rst_n) begin
            if (!rst_n) begin
                symbols <= SYMBOLS_RESET[m*12 +: 12];
            end else begin
                symbols <= access_data[11:0];
            end
        end

        always_ff @(posedge bound_clock or negedge rst_n) begin
            if (!rst_n) begin
                bound <= BOUND_RESET;
            end else begin
                bound <= access_data[15:0];
            end
        end

        assign cfg_payload[m*11 +: 11]          = payload;
        assign cfg_symbols_per_byte[m*12 +: 12] = symbols;
        assign cfg_latency_bound[m*16 +: 16]    = bound;
    end

    // WEIGHT of queue q = m x CLASSES + c sits at 0x0500 + 8 m + c
    for (genvar q = 0; q < QUEUES; q++) begin : g_queue
        logic       weight_clock;
        logic [7:0] weight;

        clock_gate u_weight_gate (
            .clk         (clk),
            .enable      (resetting || (write_strobe && is_weight &&
                          access_address[6:3] == 4'(q / CLASSES) &&
                          access_address[2:0] == 3'(q % CLASSES))),
            .test_enable (scan_en),
            .gated_clk   (weight_clock)
        );

        always_ff @(posedge weight_clock or negedge rst_n) begin
            if (!rst_n) begin
                weight <= 8'd1 << (q % CLASSES);
            end else begin
                weight <= access_data[7:0];
            end
        end

        assign cfg_inverse_weight[q*8 +: 8] = weight;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            control_bit <= 1'b0;
        end else if (write_strobe && is_control) begin
            control_bit <= access_data[0];
        end
    end

    assign clear = write_strobe && is_control && access_data[0];

    // =======================================================================
    // Status registers
    // =======================================================================
    assign counter_event = {
        frame_close_event && frame_close_reason == 2'd3,
        frame_close_event && frame_close_reason == 2'd2,
        frame_close_event && frame_close_reason == 2'd1,
        frame_close_event && frame_close_reason == 2'd0,
        acm_overflow_event,
        drop_append_event,
        drop_class_event,
        drop_disabled_event,
        drop_oversize_event,
        drop_zero_event,
        accept_event,
        pick_event
    };

    for (genvar k = 0; k < COUNTERS; k++) begin : g_counter
        logic        counter_clock;
        logic [31:0] count;

        clock_gate u_counter_gate (
            .clk         (clk),
            .enable      (resetting || counter_event[k] || clear),
            .test_enable (scan_en),
            .gated_clk   (counter_clock)
        );

        always_ff @(posedge counter_clock or negedge rst_n) begin
            if (!rst_n) begin
                count <= 32'd0;
            end else if (clear) begin
                count <= 32'd0;
            end else begin
                count <= count + 32'd1;
            end
        end

        assign status_counter[k] = count;
    end

    // Longest pick interval and enqueue latency
    clock_gate u_max_pick_gate (
        .clk         (clk),
        .enable      (resetting || clear || (pick_interval_valid && pick_interval > max_pick)),
        .test_enable (scan_en),
        .gated_clk   (max_pick_clock)
    );

    clock_gate u_max_enqueue_gate (
        .clk         (clk),
        .enable      (resetting || clear || (enqueue_latency_valid && enqueue_latency > max_enqueue)),
        .test_enable (scan_en),
        .gated_clk   (max_enqueue_clock)
    );

    always_ff @(posedge max_pick_clock or negedge rst_n) begin
        if (!rst_n) begin
            max_pick <= 16'd0;
        end else if (clear) begin
            max_pick <= 16'd0;
        end else begin
            max_pick <= pick_interval;
        end
    end

    always_ff @(posedge max_enqueue_clock or negedge rst_n) begin
        if (!rst_n) begin
            max_enqueue <= 8'd0;
        end else if (clear) begin
            max_enqueue <= 8'd0;
        end else begin
            max_enqueue <= enqueue_latency;
        end
    end

endmodule
