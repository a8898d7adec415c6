diff --git a/rtl/cfg_regs.sv b/rtl/cfg_regs.sv
--- a/rtl/cfg_regs.sv
+++ b/rtl/cfg_regs.sv
@@ -8,6 +8,7 @@ module cfg_regs #(
     input  logic                     clk,
     input  logic                     rst_n,
     input  logic                     scan_en,
+    input  logic                     test_mode,
 
     output logic [16*11-1:0]         cfg_payload,
     output logic [16*12-1:0]         cfg_symbols_per_byte,
@@ -31,6 +32,10 @@ module cfg_regs #(
     input  logic                     acm_overflow_event,
     input  logic [10:0]              free_rows,
     input  logic                     clear_busy,
+    input  logic                     ingress_idle,
+    input  logic                     frames_empty,
+    input  logic                     output_empty,
+    output logic                     ingress_hold,
 
     output logic                     map_request,
     output logic                     map_write,
@@ -103,6 +108,7 @@ module cfg_regs #(
     logic                is_weight;
     logic                is_control;
     logic                is_status;
+    logic                is_ingress;
     logic                decoded;
     logic [31:0]         read_value;
     logic [7:0]          weight_value;
@@ -110,6 +116,8 @@ module cfg_regs #(
 
     // registers
     logic                control_bit;
+    logic                ingress_open;
+    logic                drain_empty;
     logic                clear;
     logic [31:0]         status_counter [COUNTERS];
     logic [COUNTERS-1:0] counter_event;
@@ -233,11 +241,13 @@ module cfg_regs #(
         end
     end
 
-    // Response, held while the acknowledge is high
+    // Response, held while the acknowledge is high. INGRESS answers from its
+    // own two bits, and a write of it gives back bits [1:0] of the data.
     always_ff @(posedge clk) begin
         if (decoding && !is_terminal) begin
-            ring_status    <= decoded ? STATUS_DONE : STATUS_NOT_DECODED;
-            ring_read_data <= !decoded     ? 32'd0 :
+            ring_status    <= decoded || is_ingress ? STATUS_DONE : STATUS_NOT_DECODED;
+            ring_read_data <= is_ingress   ? 32'(access_write ? access_data[1:0] : {drain_empty, ingress_hold}) :
+                              !decoded     ? 32'd0 :
                               access_write ? access_data :
                                              read_value;
         end else if (access_state == ACCESS_MAP && map_done) begin
@@ -259,6 +269,7 @@ module cfg_regs #(
     assign is_weight   = access_address[15:7] == 9'h00A && 32'(access_address[2:0]) < CLASSES;
     assign is_control  = access_address == 16'h0600;
     assign is_status   = access_address[15:4] == 12'h070 && access_address[3:0] != 4'hF;
+    assign is_ingress  = access_address == 16'h0601;
 
     // Status registers are read only
     assign decoded = is_payload || is_symbols || is_bound || is_weight || is_control ||
@@ -403,6 +414,23 @@ module cfg_regs #(
 
     assign clear = write_strobe && is_control && access_data[0];
 
+    // =======================================================================
+    // Ingress hold and drain status
+    // =======================================================================
+    // The flop holds the inverse of HOLD, so that a core reset sets HOLD.
+    // Test mode takes the hold out of tm_ready and the read data, because
+    // the flop is not on a scan chain.
+    always_ff @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+            ingress_open <= 1'b0;
+        end else if (write_strobe && is_ingress) begin
+            ingress_open <= !access_data[0];
+        end
+    end
+
+    assign ingress_hold = !ingress_open && !test_mode;
+    assign drain_empty  = free_rows[10] && ingress_idle && frames_empty && output_empty;
+
     // =======================================================================
     // Status registers
     // =======================================================================
diff --git a/rtl/frame_builder.sv b/rtl/frame_builder.sv
--- a/rtl/frame_builder.sv
+++ b/rtl/frame_builder.sv
@@ -30,6 +30,7 @@ module frame_builder (
     output logic [1:0]        frame_close_reason,
 
     output logic              closed_valid,
+    output logic              frames_empty,
     output logic [3:0]        closed_modcod,
     output logic [1:0]        closed_reason,
     output logic [9:0]        closed_count,
@@ -534,6 +535,7 @@ module frame_builder (
     end
 
     assign closed_valid  = fifo_count != 6'd0;
+    assign frames_empty  = free_blocks[6] && !pick_valid;
     assign closed_modcod = head_record[48:45];
     assign closed_reason = head_record[44:43];
     assign closed_count  = head_record[42:33];
diff --git a/rtl/frame_out.sv b/rtl/frame_out.sv
--- a/rtl/frame_out.sv
+++ b/rtl/frame_out.sv
@@ -31,7 +31,9 @@ module frame_out (
 
     output logic         fr_valid,
     output logic [47:0]  fr_data,
-    input  logic         fr_ready
+    input  logic         fr_ready,
+
+    output logic         output_empty
 );
 
     // =======================================================================
@@ -235,6 +237,8 @@ module frame_out (
 
     assign skid_pop = skid_count != 3'd0 && (!fr_valid || fr_ready);
 
+    assign output_empty = !memory_valid && !catch_valid && skid_count == 3'd0 && !fr_valid;
+
     always_ff @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
             skid_write_select <= 5'd1;
diff --git a/rtl/ingress.sv b/rtl/ingress.sv
--- a/rtl/ingress.sv
+++ b/rtl/ingress.sv
@@ -18,6 +18,8 @@ module ingress #(
     input  logic [63:0]             tm_desc,
     /* verilator lint_on UNUSEDSIGNAL */
     output logic                    tm_ready,
+    input  logic                    ingress_hold,
+    output logic                    ingress_idle,
 
     // Configuration
     input  logic [16*11-1:0]        cfg_payload,
@@ -73,7 +75,7 @@ module ingress #(
         if (!rst_n) begin
             tm_ready <= 1'b0;
         end else begin
-            tm_ready <= ~clear_busy & ~(tm_valid & tm_ready) & rows_left;
+            tm_ready <= ~clear_busy & ~(tm_valid & tm_ready) & rows_left & ~ingress_hold;
         end
     end
 
@@ -104,6 +106,7 @@ module ingress #(
     assign lookup_terminal = s0_terminal;
     assign row_reserve     = s0_valid;
     assign accept_event    = s0_valid;
+    assign ingress_idle    = !s0_valid;
 
     // -----------------------------------------------------------------------
     // Edges 1 and 2: terminal map read
diff --git a/rtl/valance_sched.sv b/rtl/valance_sched.sv
--- a/rtl/valance_sched.sv
+++ b/rtl/valance_sched.sv
@@ -149,6 +149,12 @@ module valance_sched #(
     logic [1:0]              ring_status;
     logic                    core_ready;
 
+    // ingress hold and drain status
+    logic                    ingress_hold;
+    logic                    ingress_idle;
+    logic                    frames_empty;
+    logic                    output_empty;
+
     // =======================================================================
     // Resets
     // =======================================================================
@@ -177,6 +183,8 @@ module valance_sched #(
         .tm_valid              (tm_valid),
         .tm_desc               (tm_desc),
         .tm_ready              (tm_ready),
+        .ingress_hold          (ingress_hold),
+        .ingress_idle          (ingress_idle),
         .cfg_payload           (cfg_payload),
         .cfg_symbols_per_byte  (cfg_symbols_per_byte),
         .cfg_inverse_weight    (cfg_inverse_weight),
@@ -322,6 +330,7 @@ module valance_sched #(
         .frame_close_event  (frame_close_event),
         .frame_close_reason (frame_close_reason),
         .closed_valid       (closed_valid),
+        .frames_empty       (frames_empty),
         .closed_modcod      (closed_modcod),
         .closed_reason      (closed_reason),
         .closed_count       (closed_count),
@@ -361,7 +370,8 @@ module valance_sched #(
         .list_read_data    (list_read_data),
         .fr_valid          (fr_valid),
         .fr_data           (fr_data),
-        .fr_ready          (fr_ready)
+        .fr_ready          (fr_ready),
+        .output_empty      (output_empty)
     );
 
     // =======================================================================
@@ -373,6 +383,7 @@ module valance_sched #(
         .clk                   (clk),
         .rst_n                 (core_rst_n),
         .scan_en               (scan_en),
+        .test_mode             (test_mode),
         .cfg_payload           (cfg_payload),
         .cfg_symbols_per_byte  (cfg_symbols_per_byte),
         .cfg_latency_bound     (cfg_latency_bound),
@@ -394,6 +405,10 @@ module valance_sched #(
         .acm_overflow_event    (acm_overflow_event),
         .free_rows             (free_rows),
         .clear_busy            (clear_busy),
+        .ingress_idle          (ingress_idle),
+        .frames_empty          (frames_empty),
+        .output_empty          (output_empty),
+        .ingress_hold          (ingress_hold),
         .map_request           (map_request),
         .map_write             (map_write),
         .map_address           (map_address),
diff --git a/rtl/valance_sched_q64.sv b/rtl/valance_sched_q64.sv
--- a/rtl/valance_sched_q64.sv
+++ b/rtl/valance_sched_q64.sv
@@ -151,6 +151,12 @@ module valance_sched_q64 #(
     logic [1:0]              ring_status;
     logic                    core_ready;
 
+    // ingress hold and drain status
+    logic                    ingress_hold;
+    logic                    ingress_idle;
+    logic                    frames_empty;
+    logic                    output_empty;
+
     // =======================================================================
     // Resets
     // =======================================================================
@@ -179,6 +185,8 @@ module valance_sched_q64 #(
         .tm_valid              (tm_valid),
         .tm_desc               (tm_desc),
         .tm_ready              (tm_ready),
+        .ingress_hold          (ingress_hold),
+        .ingress_idle          (ingress_idle),
         .cfg_payload           (cfg_payload),
         .cfg_symbols_per_byte  (cfg_symbols_per_byte),
         .cfg_inverse_weight    (cfg_inverse_weight),
@@ -324,6 +332,7 @@ module valance_sched_q64 #(
         .frame_close_event  (frame_close_event),
         .frame_close_reason (frame_close_reason),
         .closed_valid       (closed_valid),
+        .frames_empty       (frames_empty),
         .closed_modcod      (closed_modcod),
         .closed_reason      (closed_reason),
         .closed_count       (closed_count),
@@ -363,7 +372,8 @@ module valance_sched_q64 #(
         .list_read_data    (list_read_data),
         .fr_valid          (fr_valid),
         .fr_data           (fr_data),
-        .fr_ready          (fr_ready)
+        .fr_ready          (fr_ready),
+        .output_empty      (output_empty)
     );
 
     // =======================================================================
@@ -375,6 +385,7 @@ module valance_sched_q64 #(
         .clk                   (clk),
         .rst_n                 (core_rst_n),
         .scan_en               (scan_en),
+        .test_mode             (test_mode),
         .cfg_payload           (cfg_payload),
         .cfg_symbols_per_byte  (cfg_symbols_per_byte),
         .cfg_latency_bound     (cfg_latency_bound),
@@ -396,6 +407,10 @@ module valance_sched_q64 #(
         .acm_overflow_event    (acm_overflow_event),
         .free_rows             (free_rows),
         .clear_busy            (clear_busy),
+        .ingress_idle          (ingress_idle),
+        .frames_empty          (frames_empty),
+        .output_empty          (output_empty),
+        .ingress_hold          (ingress_hold),
         .map_request           (map_request),
         .map_write             (map_write),
         .map_address           (map_address),
