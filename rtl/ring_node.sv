// ===========================================================================
// ring_node.sv
// Register ring node in the ring clock domain
// ===========================================================================
module ring_node (
    input  logic         ring_clk,
    input  logic         ring_rst_n,

    input  logic         ring_in_valid,
    input  logic [7:0]   ring_in_data,
    output logic         ring_out_valid,
    output logic [7:0]   ring_out_data,

    output logic         ring_request,
    output logic [15:0]  ring_address,
    output logic [31:0]  ring_write_data,
    output logic         ring_write,
    input  logic         ring_acknowledge,
    input  logic [31:0]  ring_read_data,
    input  logic [1:0]   ring_status,
    input  logic         core_ready
);

    // =======================================================================
    // Declarations
    // =======================================================================
    localparam logic [1:0] KIND_READ     = 2'd1;
    localparam logic [1:0] KIND_WRITE    = 2'd2;
    localparam logic [1:0] KIND_RESPONSE = 2'd3;
    localparam logic [5:0] STATUS_NOT_READY = 6'd1;

    typedef enum logic [1:0] {
        NODE_IDLE,
        NODE_WAIT,
        NODE_REQUEST,
        NODE_RESPOND
    } node_state_t;

    node_state_t node_state;

    // input and frame assembly
    logic         in_valid;
    logic [7:0]   in_data;
    logic [55:0]  frame_bytes;
    logic [3:0]   byte_count;
    logic         frame_done;
    logic [1:0]   frame_kind;
    logic [5:0]   frame_hop;
    logic         frame_is_request;
    logic         take;
    logic         pass;
    logic [55:0]  pass_frame;

    // handshake
    logic         acknowledge_synced;
    logic         ready_synced;
    logic         answer_not_ready;
    logic         answer_done;

    // output
    logic         send;
    logic [55:0]  send_frame;
    logic [47:0]  out_shift;
    logic [2:0]   out_left;

    // =======================================================================
    // Input register and frame assembly
    // =======================================================================
    always_ff @(posedge ring_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            in_valid <= 1'b0;
        end else begin
            in_valid <= ring_in_valid;
        end
    end

    always_ff @(posedge ring_clk) begin
        in_data <= ring_in_data;
    end

    // A count of eight marks a run that is too long
    always_ff @(posedge ring_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            byte_count <= 4'd0;
        end else if (!in_valid) begin
            byte_count <= 4'd0;
        end else if (byte_count != 4'd8) begin
            byte_count <= byte_count + 4'd1;
        end
    end

    always_ff @(posedge ring_clk) begin
        if (in_valid && byte_count < 4'd7) begin
            frame_bytes <= {frame_bytes[47:0], in_data};
        end
    end

    assign frame_done       = !in_valid && byte_count == 4'd7;
    assign frame_kind       = frame_bytes[55:54];
    assign frame_hop        = frame_bytes[53:48];
    assign frame_is_request = frame_kind == KIND_READ || frame_kind == KIND_WRITE;

    // Frames that complete during an access of this node are dropped
    assign take = frame_done && node_state == NODE_IDLE && frame_is_request && frame_hop == 6'd0;
    assign pass = frame_done && node_state == NODE_IDLE && !(frame_is_request && frame_hop == 6'd0);

    assign pass_frame = frame_is_request ?
                        {frame_kind, frame_hop - 6'd1, frame_bytes[47:0]} :
                        frame_bytes;

    // =======================================================================
    // Access
    // =======================================================================
    // The acknowledge synchronizer leaves reset high, so after a ring reset
    // no request is raised before the core has dropped an old acknowledge.
    sync_2ff #(
        .RESET_VALUE (1'b1)
    ) u_acknowledge_sync (
        .clk   (ring_clk),
        .rst_n (ring_rst_n),
        .d     (ring_acknowledge),
        .q     (acknowledge_synced)
    );

    sync_2ff #(
        .RESET_VALUE (1'b0)
    ) u_ready_sync (
        .clk   (ring_clk),
        .rst_n (ring_rst_n),
        .d     (core_ready),
        .q     (ready_synced)
    );

    // Held for the core while the request is high
    always_ff @(posedge ring_clk) begin
        if (take) begin
            ring_address    <= frame_bytes[47:32];
            ring_write_data <= frame_bytes[31:0];
            ring_write      <= frame_kind == KIND_WRITE;
        end
    end

    assign answer_not_ready = !ready_synced &&
                              (take || node_state == NODE_WAIT || node_state == NODE_REQUEST);
    assign answer_done      = ready_synced && node_state == NODE_REQUEST && acknowledge_synced;

    always_ff @(posedge ring_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            node_state   <= NODE_IDLE;
            ring_request <= 1'b0;
        end else if (answer_not_ready || answer_done) begin
            node_state   <= NODE_RESPOND;
            ring_request <= 1'b0;
        end else if (node_state == NODE_IDLE && take) begin
            node_state   <= acknowledge_synced ? NODE_WAIT : NODE_REQUEST;
            ring_request <= !acknowledge_synced;
        end else if (node_state == NODE_WAIT && !acknowledge_synced) begin
            node_state   <= NODE_REQUEST;
            ring_request <= 1'b1;
        end else if (node_state == NODE_RESPOND && out_left == 3'd0) begin
            node_state <= NODE_IDLE;
        end
    end

    // =======================================================================
    // Output
    // =======================================================================
    assign send = pass || answer_not_ready || answer_done;

    always_comb begin
        if (answer_done) begin
            send_frame = {KIND_RESPONSE, 4'd0, ring_status, ring_address, ring_read_data};
        end else if (answer_not_ready) begin
            send_frame = {KIND_RESPONSE, STATUS_NOT_READY,
                          take ? frame_bytes[47:32] : ring_address, 32'd0};
        end else begin
            send_frame = pass_frame;
        end
    end

    always_ff @(posedge ring_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            ring_out_valid <= 1'b0;
            out_left       <= 3'd0;
        end else if (send) begin
            ring_out_valid <= 1'b1;
            out_left       <= 3'd6;
        end else begin
            ring_out_valid <= out_left != 3'd0;
            out_left       <= out_left - 3'(out_left != 3'd0);
        end
    end

    always_ff @(posedge ring_clk) begin
        if (send) begin
            ring_out_data <= send_frame[55:48];
            out_shift     <= send_frame[47:0];
        end else begin
            ring_out_data <= out_shift[47:40];
            out_shift     <= {out_shift[39:0], 8'd0};
        end
    end

endmodule
