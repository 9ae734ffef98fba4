diff --git a/rtl/tse_out_bank.sv b/rtl/tse_out_bank.sv
index 30ddd70..96cf6bd 100644
--- a/rtl/tse_out_bank.sv
+++ b/rtl/tse_out_bank.sv
@@ -22,6 +22,10 @@ module tse_out_bank (
   input  logic [127:0] status_beat,
   output logic         status_sent,
 
+  // strip starts, with the notify flag of each
+  input  logic         start_valid,
+  input  logic         start_notify,
+
   // credits to the sequencer
   output logic         credit_return,
   output logic         strip_sent,
@@ -48,6 +52,9 @@ module tse_out_bank (
   logic [1:0]   end_tail;
   logic [2:0]   end_count;
   logic         read_last;
+  logic         notify [4];
+  logic [1:0]   start_count;
+  logic         notify_now;
 
   logic         macro_ce;
   logic         macro_we;
@@ -116,6 +123,21 @@ module tse_out_bank (
     end
   end
 
+  // notify flags, one a strip from its start to the read of its last word
+  always_ff @(posedge clk) begin
+    if (start_valid)
+      notify[start_count] <= start_notify;
+  end
+
+  always_ff @(posedge clk) begin
+    if (rst | bist_clear)
+      start_count <= 2'd0;
+    else if (start_valid)
+      start_count <= start_count + 2'd1;
+  end
+
+  assign notify_now = read_now & read_last & notify[end_head];
+
   // one macro operation a cycle, and a completed word always wins
   assign status_now = status_pending & ~read_open & ~out_valid & ~fetch1 & ~fetch2;
   assign read_now = ~write_now & ~status_now & ~out_valid & ~fetch1 & ~fetch2 & (write_ptr != read_ptr);
@@ -213,7 +235,7 @@ module tse_out_bank (
   always_ff @(posedge clk) begin
     if (rst)
       status_pending <= 1'b0;
-    else if (status_request)
+    else if (status_request | notify_now)
       status_pending <= 1'b1;
     else if (status_now)
       status_pending <= 1'b0;
diff --git a/rtl/tse_pkt_decode.sv b/rtl/tse_pkt_decode.sv
index 0c81528..fe49d31 100644
--- a/rtl/tse_pkt_decode.sv
+++ b/rtl/tse_pkt_decode.sv
@@ -21,6 +21,7 @@ module tse_pkt_decode (
   output logic [1:0]   run_layer,
   output logic         run_buffer,
   output logic         run_slot,
+  output logic         run_notify,
   input  logic [3:0]   layer_busy,
   input  logic         run_full,
   input  logic         run_check,
@@ -161,12 +162,14 @@ module tse_pkt_decode (
       run_layer <= 2'd0;
       run_buffer <= 1'b0;
       run_slot <= 1'b0;
+      run_notify <= 1'b0;
     end else if (beat_valid & is_config) begin
       cfg_addr <= reg_addr[4:0];
       cfg_data <= beat_data[63:32];
       run_layer <= beat_data[33:32];
       run_buffer <= beat_data[34];
       run_slot <= beat_data[35];
+      run_notify <= beat_data[36];
     end
   end
 
diff --git a/rtl/tse_sequencer.sv b/rtl/tse_sequencer.sv
index 60357b8..fbfe691 100644
--- a/rtl/tse_sequencer.sv
+++ b/rtl/tse_sequencer.sv
@@ -14,6 +14,7 @@ module tse_sequencer (
   input  logic [1:0]   run_layer,
   input  logic         run_buffer,
   input  logic         run_slot,
+  input  logic         run_notify,
   output logic [3:0]   layer_busy,
   output logic         run_full,
   output logic         run_check,
@@ -69,10 +70,15 @@ module tse_sequencer (
   input  logic         err_addr,
   input  logic         err_order,
   input  logic         status_sent,
-  output logic [127:0] status_beat
+  output logic [127:0] status_beat,
+
+  // strip starts, with the notify flag of each
+  output logic         start_valid,
+  output logic         start_notify
 );
 
   localparam int MAC_ROWS = 8;
+  localparam int REVISION = 1;
   localparam int STRIPS_IN_QUEUE = 4;
   localparam int DRAIN_TAIL = 40;
 
@@ -104,6 +110,7 @@ module tse_sequencer (
   logic [1:0]   check_layer;
   logic         check_buffer;
   logic         check_slot;
+  logic         check_notify;
   logic         check_k3;
   logic [4:0]   check_groups;
   logic [4:0]   check_out_groups;
@@ -145,6 +152,7 @@ module tse_sequencer (
   logic [1:0]   queue_layer;
   logic         queue_buffer;
   logic         queue_slot;
+  logic         queue_notify;
   logic [4:0]   queue_count_p;
   logic [4:0]   queue_count_n;
   logic [7:0]   queue_pitch_a;
@@ -325,6 +333,7 @@ module tse_sequencer (
       check_layer <= run_layer;
       check_buffer <= run_buffer;
       check_slot <= run_slot;
+      check_notify <= run_notify;
       check_k3 <= desc_k3[run_layer];
       check_groups <= desc_groups[run_layer];
       check_out_groups <= desc_out_groups[run_layer];
@@ -424,6 +433,7 @@ module tse_sequencer (
       queue_layer <= 2'd0;
       queue_buffer <= 1'b0;
       queue_slot <= 1'b0;
+      queue_notify <= 1'b0;
       queue_count_p <= 5'd0;
       queue_count_n <= 5'd0;
       queue_pitch_a <= 8'd0;
@@ -433,6 +443,7 @@ module tse_sequencer (
       queue_layer <= check_layer;
       queue_buffer <= check_buffer;
       queue_slot <= check_slot;
+      queue_notify <= check_notify;
       queue_count_p <= check_count_p;
       queue_count_n <= check_count_n;
       queue_pitch_a <= pitch_a;
@@ -461,6 +472,9 @@ module tse_sequencer (
   assign strip_init = (strip_state == LOAD);
   assign strip_done = iss_valid & ~iss_pair & second_strip_last;
 
+  assign start_valid = strip_start;
+  assign start_notify = queue_notify;
+
   always_ff @(posedge clk) begin
     if (rst)
       strip_state <= IDLE;
@@ -874,7 +888,8 @@ module tse_sequencer (
   end
 
   assign status_beat = {
-    24'd0,
+    16'd0,
+    8'(REVISION),
     8'(MAC_ROWS),
     strips_done,
     span_cycles,
diff --git a/rtl/tse_top.sv b/rtl/tse_top.sv
index 4fa62b3..606d1a5 100644
--- a/rtl/tse_top.sv
+++ b/rtl/tse_top.sv
@@ -56,6 +56,9 @@ module tse_top (
   logic [1:0]   run_layer;
   logic         run_buffer;
   logic         run_slot;
+  logic         run_notify;
+  logic         start_valid;
+  logic         start_notify;
   logic [3:0]   layer_busy;
   logic         run_full;
   logic         run_check;
@@ -242,6 +245,7 @@ module tse_top (
     .run_layer      (run_layer),
     .run_buffer     (run_buffer),
     .run_slot       (run_slot),
+    .run_notify     (run_notify),
     .layer_busy     (layer_busy),
     .run_full       (run_full),
     .run_check      (run_check),
@@ -285,6 +289,7 @@ module tse_top (
     .run_layer     (run_layer),
     .run_buffer    (run_buffer),
     .run_slot      (run_slot),
+    .run_notify    (run_notify),
     .layer_busy    (layer_busy),
     .run_full      (run_full),
     .run_check     (run_check),
@@ -328,7 +333,9 @@ module tse_top (
     .err_addr      (err_addr),
     .err_order     (err_order),
     .status_sent   (status_sent),
-    .status_beat   (status_beat)
+    .status_beat   (status_beat),
+    .start_valid   (start_valid),
+    .start_notify  (start_notify)
   );
 
   tse_weight_bank u_weight_bank (
@@ -390,6 +397,8 @@ module tse_top (
     .status_request  (status_request),
     .status_beat     (status_beat),
     .status_sent     (status_sent),
+    .start_valid     (start_valid),
+    .start_notify    (start_notify),
     .credit_return   (credit_return),
     .strip_sent      (strip_sent),
     .bist_sel        (bist_sel),
