diff --git a/rtl/fec_slice.v b/rtl/fec_slice.v
index 3af9ecb..4c281d7 100644
--- a/rtl/fec_slice.v
+++ b/rtl/fec_slice.v
@@ -101,6 +101,7 @@ module fec_slice #(
   wire dsp_soft_enable;
   wire dsp_counter_clear;
   wire [148:0] dsp_status;
+  wire dsp_failed_frame;
   wire lane_clear;
   wire column_start;
   wire column_done;
@@ -147,7 +148,8 @@ module fec_slice #(
     .failed_row_count(failed_row_count),
     .failed_column_count(failed_column_count),
     .row_check_failed(row_check_failed),
-    .status(dsp_status)
+    .status(dsp_status),
+    .failed_frame(dsp_failed_frame)
   );
 
   // Row datapath
@@ -313,6 +315,7 @@ module fec_slice #(
   wire clear_taken;
   wire clear_busy;
   wire [148:0] status_word;
+  wire status_failed;
   wire decoder_not_ready;
 
   ring_node #(
@@ -338,6 +341,7 @@ module fec_slice #(
     .clear_taken(clear_taken),
     .clear_busy(clear_busy),
     .status_word(status_word),
+    .status_failed(status_failed),
     .decoder_not_ready(decoder_not_ready)
   );
 
@@ -348,6 +352,7 @@ module fec_slice #(
     .dsp_soft_enable(dsp_soft_enable),
     .dsp_counter_clear(dsp_counter_clear),
     .dsp_status(dsp_status),
+    .dsp_failed(dsp_failed_frame),
     .ring_clk(ring_clk),
     .ring_reset(ring_reset),
     .ring_ready(ring_ready),
@@ -356,6 +361,7 @@ module fec_slice #(
     .clear_taken(clear_taken),
     .clear_busy(clear_busy),
     .status_word(status_word),
+    .status_failed(status_failed),
     .decoder_not_ready(decoder_not_ready)
   );
 
diff --git a/rtl/frame_control.v b/rtl/frame_control.v
index 5f319f5..c1f1bff 100644
--- a/rtl/frame_control.v
+++ b/rtl/frame_control.v
@@ -33,7 +33,8 @@ module frame_control (
   input [8:0] failed_column_count,
   input row_check_failed,
 
-  output [148:0] status
+  output [148:0] status,
+  output failed_frame
 );
 
   localparam [8:0] ROW_PASS_LAST = 9'd268;
@@ -291,6 +292,8 @@ module frame_control (
       failed_sequence <= (failed_sequence == 2'd3) ? 2'd1 : failed_sequence + 2'd1;
   end
 
+  assign failed_frame = failed_step;
+
   assign status = {soft_enable, failed_sequence, last_failed_rows, last_failed_columns,
                    framing_errors, corrections, frames_failed, frames_decoded};
 
diff --git a/rtl/ring_cdc.v b/rtl/ring_cdc.v
index 7dad02d..d65d03b 100644
--- a/rtl/ring_cdc.v
+++ b/rtl/ring_cdc.v
@@ -7,6 +7,7 @@ module ring_cdc (
   output reg         dsp_soft_enable,
   output             dsp_counter_clear,
   input      [148:0] dsp_status,
+  input              dsp_failed,
   input              ring_clk,
   input              ring_reset,
   input              ring_ready,
@@ -15,6 +16,7 @@ module ring_cdc (
   output             clear_taken,
   output reg         clear_busy,
   output reg [148:0] status_word,
+  output             status_failed,
   output             decoder_not_ready
 );
 
@@ -143,6 +145,42 @@ module ring_cdc (
       status_word <= status_held;
   end
 
+  // Carry failing frames as an event beside the status word
+  // A frame that fails is pending until the next status load takes it, so
+  // every failure reaches the ring side however many transfers a ring reset
+  // holds back. A failure in the cycle of a load waits for the next one,
+  // whose counters include it.
+  reg failed_pending;
+  reg failed_held;
+  reg failed_word;
+  reg status_captured;
+
+  always @(posedge dsp_clk) begin
+    if (dsp_reset)
+      failed_pending <= 1'b0;
+    else if (dsp_failed)
+      failed_pending <= 1'b1;
+    else if (status_load)
+      failed_pending <= 1'b0;
+  end
+
+  always @(posedge dsp_clk) begin
+    if (status_load)
+      failed_held <= failed_pending;
+  end
+
+  always @(posedge ring_clk) begin
+    if (status_capture)
+      failed_word <= failed_held;
+  end
+
+  // Report a captured failure for one ring cycle
+  always @(posedge ring_clk) begin
+    status_captured <= status_capture;
+  end
+
+  assign status_failed = status_captured & failed_word;
+
   sync_cell u_status_acknowledge_sync (
     .clk (dsp_clk),
     .d   (status_acknowledge),
diff --git a/rtl/ring_node.v b/rtl/ring_node.v
index 40b9994..3c4375f 100644
--- a/rtl/ring_node.v
+++ b/rtl/ring_node.v
@@ -23,6 +23,7 @@ module ring_node #(
   input              clear_taken,
   input              clear_busy,
   input      [148:0] status_word,
+  input              status_failed,
   input              decoder_not_ready
 );
 
@@ -39,19 +40,21 @@ module ring_node #(
   localparam [3:0] ADDR_LAST_COUNTS    = 4'h7;
 
   reg [31:0] read_data;
+  reg        failed_flag;
 
   // Qualify the incoming word
   wire accept        = ready & ~reset & ring_in_valid;
   wire serve         = accept & ~ring_in_done & (ring_in_hop == 5'd0);
   wire control_write = serve & ring_in_write & (ring_in_addr == ADDR_CONTROL);
   wire read_served   = serve & ~ring_in_write;
+  wire status_read   = read_served & (ring_in_addr == ADDR_STATUS);
 
   // Select the register to read
   always @(*) begin
     case (ring_in_addr)
       ADDR_ID:             read_data = BLOCK_ID;
       ADDR_CONTROL:        read_data = {30'd0, clear_request | clear_busy, control_soft};
-      ADDR_STATUS:         read_data = {28'd0, status_word[147:146], status_word[148], decoder_not_ready};
+      ADDR_STATUS:         read_data = {27'd0, failed_flag, status_word[147:146], status_word[148], decoder_not_ready};
       ADDR_FRAMES_DECODED: read_data = status_word[31:0];
       ADDR_FRAMES_FAILED:  read_data = status_word[63:32];
       ADDR_CORRECTIONS:    read_data = status_word[95:64];
@@ -89,4 +92,16 @@ module ring_node #(
       clear_request <= 1'b0;
   end
 
+  // Set the flag on a reported failure, clear it on a STATUS read
+  // A failure reported in the cycle of a STATUS read wins, so the read
+  // returns the flag as it was and the next read returns the new failure.
+  always @(posedge clk) begin
+    if (reset)
+      failed_flag <= 1'b0;
+    else if (status_failed)
+      failed_flag <= 1'b1;
+    else if (status_read)
+      failed_flag <= 1'b0;
+  end
+
 endmodule
