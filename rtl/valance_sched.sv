// ===========================================================================
// valance_sched.sv
// Forward-link packet scheduler top level
// ===========================================================================
module valance_sched #(
    parameter int CLASSES = 3
) (
    input  logic         clk,
    input  logic         rst_n,

    input  logic         tm_valid,
    input  logic [63:0]  tm_desc,
    output logic         tm_ready,

    input  logic         acm_valid,
    input  logic [15:0]  acm_update,

    output logic         fr_valid,
    output logic [47:0]  fr_data,
    input  logic         fr_ready,

    input  logic         ring_clk,
    input  logic         ring_rst_n,
    input  logic         ring_in_valid,
    input  logic [7:0]   ring_in_data,
    output logic         ring_out_valid,
    output logic [7:0]   ring_out_data,

    input  logic         test_mode,
    input  logic         scan_en,
    // Chains are stitched after placement
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [9:0]   scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [9:0]   scan_out
);

    // =======================================================================
    // Declarations
    // =======================================================================
    localparam int QUEUES     = 16 * CLASSES;
    localparam int QUEUE_BITS = $clog2(QUEUES);

    logic                    core_rst_n;
    logic                    ring_node_rst_n;

    // configuration
    logic [16*11-1:0]        cfg_payload;
    logic [16*12-1:0]        cfg_symbols_per_byte;
    logic [16*16-1:0]        cfg_latency_bound;
    logic [QUEUES*8-1:0]     cfg_inverse_weight;
    logic [15:0]             cycle_count;

    // terminal map
    logic                    clear_busy;
    logic                    acm_overflow_event;
    logic                    lookup_valid;
    logic [9:0]              lookup_terminal;
    logic [7:0]              lookup_entry;
    logic                    map_request;
    logic                    map_write;
    logic [9:0]              map_address;
    logic [7:0]              map_write_data;
    logic                    map_done;
    logic [7:0]              map_read_data;

    // ingress to queue manager
    logic                    row_reserve;
    logic                    row_release;
    logic                    row_request;
    logic [9:0]              allocated_row;
    logic                    commit_valid;
    logic [QUEUE_BITS-1:0]   commit_queue;
    logic [9:0]              commit_row;
    logic [19:0]             commit_cost;
    logic [15:0]             commit_handle;
    logic [10:0]             commit_length;
    logic                    commit_queue_empty;
    logic [10:0]             free_rows;

    // ingress events
    logic                    accept_event;
    logic                    drop_zero_event;
    logic                    drop_oversize_event;
    logic                    drop_disabled_event;
    logic                    drop_class_event;
    logic                    enqueue_latency_valid;
    logic [7:0]              enqueue_latency;

    // pick loop
    logic [QUEUES*24-1:0]    head_tag;
    logic [QUEUES*10-1:0]    head_index;
    logic [QUEUES-1:0]       queue_nonempty;
    logic                    any_queue_nonempty;
    logic                    stage_p2;
    logic                    stage_p3;
    logic                    stage_p4;
    logic [3:0]              pick_read_enable;
    logic [7:0]              pick_read_address;
    logic [QUEUE_BITS-1:0]   winner_queue;
    logic [9:0]              winner_index;
    logic [23:0]             winner_tag;
    logic [15:0]             winner_time;
    logic [23:0]             virtual_time;
    logic [QUEUES-1:0]       scrub_raise;
    logic [15:0]             candidate_modcods;
    logic                    inflight_valid;
    logic [3:0]              inflight_modcod;
    logic [15:0]             modcod_eligible;
    logic                    pick_event;
    logic                    pick_interval_valid;
    logic [15:0]             pick_interval;

    // picked packet
    logic                    pick_valid;
    logic [3:0]              pick_modcod;
    logic [15:0]             pick_handle;
    logic [10:0]             pick_length;
    logic [15:0]             pick_time;

    // frame builder and output
    logic                    drop_append_event;
    logic                    frame_close_event;
    logic [1:0]              frame_close_reason;
    logic                    closed_valid;
    logic [3:0]              closed_modcod;
    logic [1:0]              closed_reason;
    logic [9:0]              closed_count;
    logic [10:0]             closed_length;
    logic [15:0]             closed_time;
    logic [5:0]              closed_head;
    logic                    closed_take;
    logic                    stream_busy;
    logic [5:0]              stream_block;
    logic [5:0]              stream_next_block;
    logic                    block_free_valid;
    logic [5:0]              block_free_index;
    logic                    list_read_enable;
    logic [7:0]              list_read_address;
    logic [31:0]             list_read_data;

    // ring handshake
    logic                    ring_request;
    logic [15:0]             ring_address;
    logic [31:0]             ring_write_data;
    logic                    ring_write;
    logic                    ring_acknowledge;
    logic [31:0]             ring_read_data;
    logic [1:0]              ring_status;
    logic                    core_ready;

    // =======================================================================
    // Resets
    // =======================================================================
    reset_sync u_core_reset (
        .clk       (clk),
        .rst_n_in  (rst_n),
        .test_mode (test_mode),
        .rst_n_out (core_rst_n)
    );

    reset_sync u_ring_reset (
        .clk       (ring_clk),
        .rst_n_in  (ring_rst_n),
        .test_mode (test_mode),
        .rst_n_out (ring_node_rst_n)
    );

    // =======================================================================
    // Ingress and terminal map
    // =======================================================================
    ingress #(
        .CLASSES (CLASSES)
    ) u_ingress (
        .clk                   (clk),
        .rst_n                 (core_rst_n),
        .tm_valid              (tm_valid),
        .tm_desc               (tm_desc),
        .tm_ready              (tm_ready),
        .cfg_payload           (cfg_payload),
        .cfg_symbols_per_byte  (cfg_symbols_per_byte),
        .cfg_inverse_weight    (cfg_inverse_weight),
        .cycle_count           (cycle_count),
        .clear_busy            (clear_busy),
        .lookup_valid          (lookup_valid),
        .lookup_terminal       (lookup_terminal),
        .lookup_entry          (lookup_entry),
        .free_rows             (free_rows),
        .row_reserve           (row_reserve),
        .row_release           (row_release),
        .row_request           (row_request),
        .allocated_row         (allocated_row),
        .commit_valid          (commit_valid),
        .commit_queue          (commit_queue),
        .commit_row            (commit_row),
        .commit_cost           (commit_cost),
        .commit_handle         (commit_handle),
        .commit_length         (commit_length),
        .commit_queue_empty    (commit_queue_empty),
        .accept_event          (accept_event),
        .drop_zero_event       (drop_zero_event),
        .drop_oversize_event   (drop_oversize_event),
        .drop_disabled_event   (drop_disabled_event),
        .drop_class_event      (drop_class_event),
        .enqueue_latency_valid (enqueue_latency_valid),
        .enqueue_latency       (enqueue_latency)
    );

    term_map u_term_map (
        .clk                (clk),
        .rst_n              (core_rst_n),
        .acm_valid          (acm_valid),
        .acm_update         (acm_update),
        .lookup_valid       (lookup_valid),
        .lookup_terminal    (lookup_terminal),
        .lookup_entry       (lookup_entry),
        .map_request        (map_request),
        .map_write          (map_write),
        .map_address        (map_address),
        .map_write_data     (map_write_data),
        .map_done           (map_done),
        .map_read_data      (map_read_data),
        .clear_busy         (clear_busy),
        .acm_overflow_event (acm_overflow_event)
    );

    // =======================================================================
    // Pick loop
    // =======================================================================
    queue_mgr #(
        .CLASSES (CLASSES)
    ) u_queue_mgr (
        .clk                (clk),
        .rst_n              (core_rst_n),
        .scan_en            (scan_en),
        .head_tag           (head_tag),
        .head_index         (head_index),
        .queue_nonempty     (queue_nonempty),
        .any_queue_nonempty (any_queue_nonempty),
        .stage_p2           (stage_p2),
        .stage_p3           (stage_p3),
        .stage_p4           (stage_p4),
        .pick_read_enable   (pick_read_enable),
        .pick_read_address  (pick_read_address),
        .winner_queue       (winner_queue),
        .winner_index       (winner_index),
        .winner_tag         (winner_tag),
        .winner_time        (winner_time),
        .inflight_modcod    (inflight_modcod),
        .virtual_time       (virtual_time),
        .scrub_raise        (scrub_raise),
        .row_reserve        (row_reserve),
        .row_release        (row_release),
        .row_request        (row_request),
        .allocated_row      (allocated_row),
        .commit_valid       (commit_valid),
        .commit_queue       (commit_queue),
        .commit_row         (commit_row),
        .commit_cost        (commit_cost),
        .commit_handle      (commit_handle),
        .commit_length      (commit_length),
        .commit_queue_empty (commit_queue_empty),
        .free_rows          (free_rows),
        .pick_valid         (pick_valid),
        .pick_modcod        (pick_modcod),
        .pick_handle        (pick_handle),
        .pick_length        (pick_length),
        .pick_time          (pick_time)
    );

    selector #(
        .CLASSES (CLASSES)
    ) u_selector (
        .clk                 (clk),
        .rst_n               (core_rst_n),
        .scan_en             (scan_en),
        .head_tag            (head_tag),
        .head_index          (head_index),
        .queue_nonempty      (queue_nonempty),
        .modcod_eligible     (modcod_eligible),
        .cycle_count         (cycle_count),
        .stage_p2            (stage_p2),
        .stage_p3            (stage_p3),
        .stage_p4            (stage_p4),
        .pick_read_enable    (pick_read_enable),
        .pick_read_address   (pick_read_address),
        .winner_queue        (winner_queue),
        .winner_index        (winner_index),
        .winner_tag          (winner_tag),
        .winner_time         (winner_time),
        .virtual_time        (virtual_time),
        .scrub_raise         (scrub_raise),
        .candidate_modcods   (candidate_modcods),
        .inflight_valid      (inflight_valid),
        .inflight_modcod     (inflight_modcod),
        .pick_event          (pick_event),
        .pick_interval_valid (pick_interval_valid),
        .pick_interval       (pick_interval)
    );

    // =======================================================================
    // Frames
    // =======================================================================
    frame_builder u_frame_builder (
        .clk                (clk),
        .rst_n              (core_rst_n),
        .scan_en            (scan_en),
        .cfg_payload        (cfg_payload),
        .cfg_latency_bound  (cfg_latency_bound),
        .cycle_count        (cycle_count),
        .candidate_modcods  (candidate_modcods),
        .inflight_valid     (inflight_valid),
        .inflight_modcod    (inflight_modcod),
        .pick_valid         (pick_valid),
        .pick_modcod        (pick_modcod),
        .pick_handle        (pick_handle),
        .pick_length        (pick_length),
        .pick_time          (pick_time),
        .any_queue_nonempty (any_queue_nonempty),
        .modcod_eligible    (modcod_eligible),
        .drop_append_event  (drop_append_event),
        .frame_close_event  (frame_close_event),
        .frame_close_reason (frame_close_reason),
        .closed_valid       (closed_valid),
        .closed_modcod      (closed_modcod),
        .closed_reason      (closed_reason),
        .closed_count       (closed_count),
        .closed_length      (closed_length),
        .closed_time        (closed_time),
        .closed_head        (closed_head),
        .closed_take        (closed_take),
        .stream_busy        (stream_busy),
        .stream_block       (stream_block),
        .stream_next_block  (stream_next_block),
        .block_free_valid   (block_free_valid),
        .block_free_index   (block_free_index),
        .list_read_enable   (list_read_enable),
        .list_read_address  (list_read_address),
        .list_read_data     (list_read_data)
    );

    frame_out u_frame_out (
        .clk               (clk),
        .rst_n             (core_rst_n),
        .scan_en           (scan_en),
        .closed_valid      (closed_valid),
        .closed_modcod     (closed_modcod),
        .closed_reason     (closed_reason),
        .closed_count      (closed_count),
        .closed_length     (closed_length),
        .closed_time       (closed_time),
        .closed_head       (closed_head),
        .closed_take       (closed_take),
        .stream_busy       (stream_busy),
        .stream_block      (stream_block),
        .stream_next_block (stream_next_block),
        .block_free_valid  (block_free_valid),
        .block_free_index  (block_free_index),
        .list_read_enable  (list_read_enable),
        .list_read_address (list_read_address),
        .list_read_data    (list_read_data),
        .fr_valid          (fr_valid),
        .fr_data           (fr_data),
        .fr_ready          (fr_ready)
    );

    // =======================================================================
    // Registers and ring
    // =======================================================================
    cfg_regs #(
        .CLASSES (CLASSES)
    ) u_cfg_regs (
        .clk                   (clk),
        .rst_n                 (core_rst_n),
        .scan_en               (scan_en),
        .cfg_payload           (cfg_payload),
        .cfg_symbols_per_byte  (cfg_symbols_per_byte),
        .cfg_latency_bound     (cfg_latency_bound),
        .cfg_inverse_weight    (cfg_inverse_weight),
        .cycle_count           (cycle_count),
        .accept_event          (accept_event),
        .drop_zero_event       (drop_zero_event),
        .drop_oversize_event   (drop_oversize_event),
        .drop_disabled_event   (drop_disabled_event),
        .drop_class_event      (drop_class_event),
        .enqueue_latency_valid (enqueue_latency_valid),
        .enqueue_latency       (enqueue_latency),
        .pick_event            (pick_event),
        .pick_interval_valid   (pick_interval_valid),
        .pick_interval         (pick_interval),
        .drop_append_event     (drop_append_event),
        .frame_close_event     (frame_close_event),
        .frame_close_reason    (frame_close_reason),
        .acm_overflow_event    (acm_overflow_event),
        .free_rows             (free_rows),
        .clear_busy            (clear_busy),
        .map_request           (map_request),
        .map_write             (map_write),
        .map_address           (map_address),
        .map_write_data        (map_write_data),
        .map_done              (map_done),
        .map_read_data         (map_read_data),
        .ring_request          (ring_request),
        .ring_address          (ring_address),
        .ring_write_data       (ring_write_data),
        .ring_write            (ring_write),
        .ring_acknowledge      (ring_acknowledge),
        .ring_read_data        (ring_read_data),
        .ring_status           (ring_status),
        .core_ready            (core_ready)
    );

    ring_node u_ring_node (
        .ring_clk         (ring_clk),
        .ring_rst_n       (ring_node_rst_n),
        .ring_in_valid    (ring_in_valid),
        .ring_in_data     (ring_in_data),
        .ring_out_valid   (ring_out_valid),
        .ring_out_data    (ring_out_data),
        .ring_request     (ring_request),
        .ring_address     (ring_address),
        .ring_write_data  (ring_write_data),
        .ring_write       (ring_write),
        .ring_acknowledge (ring_acknowledge),
        .ring_read_data   (ring_read_data),
        .ring_status      (ring_status),
        .core_ready       (core_ready)
    );

    assign scan_out = 10'd0;

endmodule
