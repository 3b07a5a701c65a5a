diff --git a/rtl/ring_node.v b/rtl/ring_node.v
index 40b9994..32cfcd6 100644
--- a/rtl/ring_node.v
+++ b/rtl/ring_node.v
@@ -39,19 +39,21 @@ module ring_node #(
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
@@ -89,4 +91,28 @@ module ring_node #(
       clear_request <= 1'b0;
   end
 
+  // Follow the failed-frame sequence of the status copy
+  // sequence_seen has no reset, so that the copy kept through a ring reset is
+  // never taken for a step when the node leaves reset.
+  reg [1:0] sequence_seen;
+
+  wire [1:0] failed_sequence = status_word[147:146];
+  wire       failed_step     = (failed_sequence != sequence_seen) & (failed_sequence != 2'd0);
+
+  always @(posedge clk) begin
+    sequence_seen <= failed_sequence;
+  end
+
+  // Set the flag on a step, clear it on a STATUS read
+  // A step in the cycle of a STATUS read wins, so the read reports the flag
+  // as it was and the next read reports the new failure.
+  always @(posedge clk) begin
+    if (reset)
+      failed_flag <= 1'b0;
+    else if (failed_step)
+      failed_flag <= 1'b1;
+    else if (status_read)
+      failed_flag <= 1'b0;
+  end
+
 endmodule
