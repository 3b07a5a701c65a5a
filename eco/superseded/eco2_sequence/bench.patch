diff --git a/tb/fec_slice_tb.sv b/tb/fec_slice_tb.sv
index 4191f39..d3b40aa 100644
--- a/tb/fec_slice_tb.sv
+++ b/tb/fec_slice_tb.sv
@@ -189,6 +189,20 @@ module fec_slice_tb;
   bit timed_armed [0:15];
   bit timed_done [0:15];
 
+  // Failed-frame flag (STATUS bit 4), judged at every served STATUS read
+  // A failing frame sets the flag within the 30 ring cycles after its last row, so a read in that window, or
+  // across a reset that meets it, is not judged, nor is the read after the window.
+  bit flag_expected;
+  bit flag_pending;
+  bit flag_unknown;
+  longint flag_pending_until;
+  longint flag_unknown_until;
+  int flag_judged;
+  int flag_unjudged;
+  bit request_flag [0:REQUESTS-1];
+  longint request_cycle [0:REQUESTS-1];
+  bit timed_flag [0:15];
+
   // Ring driver state
   int ring_reset_left;
   int ring_asserted;
@@ -646,6 +660,8 @@ module fec_slice_tb;
     if (result[31]) begin
       expected_failed++;
       expected_sequence = (expected_sequence == 2'd3) ? 2'd1 : expected_sequence + 2'd1;
+      flag_pending = 1'b1;
+      flag_pending_until = ring_cycle + 30;
     end
     expected_last = last_counts_of(frame);
     left_frame[frames_out % QUEUE] = frame;
@@ -754,7 +770,18 @@ module fec_slice_tb;
       ring_judge(last_word, seen);
     else if (last_kind == RING_DEAD && seen[43])
       fail("ring_out_valid high for a word sent while the ring node was in reset or not ready");
+    // Judge STATUS bit 4 here and hand the word on without it, so that the checks of bits 3:0 stay as they are
+    if (last_kind == RING_JUDGE && last_word[43] && !last_word[42] && !last_word[41] && last_word[40:36] == 5'd0 &&
+        last_word[35:32] == ADDR_STATUS) begin
+      judge_flag(seen[4]);
+      if (last_ticket >= 0)
+        request_flag[last_ticket % REQUESTS] = seen[4];
+      if (last_timed >= 0)
+        timed_flag[last_timed] = seen[4];
+      seen[4] = 1'b0;
+    end
     if (last_ticket >= 0) begin
+      request_cycle[last_ticket % REQUESTS] = ring_cycle;
       request_result[last_ticket % REQUESTS] = seen;
       request_done[last_ticket % REQUESTS] = 1'b1;
     end
@@ -771,6 +798,7 @@ module fec_slice_tb;
         ring_asserted++;
       ring_rst_n = 1'b0;
       ring_reset_left--;
+      flag_ring_reset();
       ring_ready = 1'b0;
       kind = (!ring_ready_once || ring_asserted <= 1) ? RING_VOID : RING_DEAD;
     end else begin
@@ -808,6 +836,42 @@ module fec_slice_tb;
     last_timed = timed;
   end
 
+  // Judge STATUS bit 4 of one served read against the flag model, which the read then clears
+  task automatic judge_flag(input bit seen);
+    if (flag_pending && ring_cycle >= flag_pending_until) begin
+      flag_expected = 1'b1;
+      flag_pending = 1'b0;
+    end
+    if (flag_pending) begin
+      flag_unknown = 1'b1;
+      flag_unknown_until = flag_pending_until;
+      flag_pending = 1'b0;
+      flag_unjudged++;
+    end else if (flag_unknown) begin
+      flag_unknown = ring_cycle < flag_unknown_until;
+      flag_unjudged++;
+    end else begin
+      if (seen != flag_expected)
+        fail($sformatf("STATUS bit 4 reads %0b, expected %0b", seen, flag_expected));
+      flag_judged++;
+    end
+    flag_expected = 1'b0;
+  endtask
+
+  // A ring reset clears the flag, and a set still on its way may land before or after it
+  task automatic flag_ring_reset;
+    if (flag_pending || (flag_unknown && ring_cycle < flag_unknown_until)) begin
+      flag_unknown = 1'b1;
+      flag_unknown_until = ring_cycle + 30;
+      if (flag_pending && flag_pending_until > flag_unknown_until)
+        flag_unknown_until = flag_pending_until;
+      flag_pending = 1'b0;
+    end else begin
+      flag_unknown = 1'b0;
+    end
+    flag_expected = 1'b0;
+  endtask
+
   // One node: serve hop 0 words not yet done, pass the rest with hop less one, zero invalid words
   task automatic ring_judge(input logic [43:0] sent, input logic [43:0] seen);
     logic [43:0] expected;
@@ -923,6 +987,11 @@ module fec_slice_tb;
     expected_last = '0;
     expected_sequence = 2'd0;
     check_epoch++;
+    if (flag_pending) begin
+      flag_unknown = 1'b1;
+      flag_unknown_until = flag_pending_until;
+      flag_pending = 1'b0;
+    end
     note("dsp_rst_n asserted");
   endtask
 
@@ -1633,6 +1702,221 @@ module fec_slice_tb;
     trials_judged++;
   endtask
 
+  // Failed-frame flag helpers
+  int flags_checked;
+
+  task automatic read_status(output logic [31:0] data, output bit flag);
+    int ticket;
+    logic [43:0] word;
+    ticket = post_read(ADDR_STATUS);
+    ring_wait(ticket, word);
+    data = word[31:0];
+    flag = request_flag[ticket % REQUESTS];
+  endtask
+
+  task automatic expect_flag(input bit expected, input string what);
+    logic [31:0] data;
+    bit flag;
+    read_status(data, flag);
+    check_value({"STATUS ", what}, data, status_word(1'b0, expected_soft, expected_sequence));
+    if (flag != expected)
+      fail($sformatf("STATUS bit 4 %s reads %0b, expected %0b", what, flag, expected));
+    else
+      flags_checked++;
+  endtask
+
+  // Load one frame and wait until its failure, if any, has reached the ring side
+  task automatic flag_frame(input int frame);
+    int left_before;
+    left_before = frames_out;
+    send_full(frame, next_cycle() + 16);
+    while (frames_out == left_before)
+      @(negedge dsp_clk);
+    ring_cycles(30);
+  endtask
+
+  // Post STATUS reads for consecutive ring cycles, and find the read that first shows the sequence step
+  // The flag is set in the cycle after the copy steps, so only the read after that one may return it.
+  task automatic judge_flag_sweep(input int count, input logic [1:0] old_sequence, input string what);
+    int tickets [0:63];
+    logic [43:0] word;
+    int step_read;
+    int set_reads;
+    for (int index = 0; index < count; index++)
+      tickets[index] = post_read(ADDR_STATUS);
+    step_read = -1;
+    set_reads = 0;
+    for (int index = 0; index < count; index++) begin
+      ring_wait(tickets[index], word);
+      if (index > 0 && request_cycle[tickets[index] % REQUESTS] != request_cycle[tickets[index - 1] % REQUESTS] + 1)
+        fail($sformatf("%s: STATUS reads %0d and %0d not served in consecutive ring cycles", what, index - 1, index));
+      if (step_read < 0 && word[3:2] != old_sequence)
+        step_read = index;
+      if (word[3:2] != ((step_read < 0) ? old_sequence : expected_sequence) || word[1:0] != {expected_soft, 1'b0})
+        fail($sformatf("%s: STATUS read %0d reads 0x%0h", what, index, word[31:0]));
+      if (request_flag[tickets[index] % REQUESTS]) begin
+        set_reads++;
+        if (step_read < 0 || index != step_read + 1)
+          fail($sformatf("%s: STATUS bit 4 set at read %0d, the sequence stepped at read %0d", what, index, step_read));
+      end
+    end
+    if (step_read < 1 || step_read >= count - 1)
+      fail($sformatf("%s: the sequence stepped at read %0d of %0d, not inside the reads", what, step_read, count));
+    else if (set_reads != 1)
+      fail($sformatf("%s: STATUS bit 4 set at %0d reads, expected one", what, set_reads));
+    else
+      note($sformatf("%s: sequence stepped at read %0d, bit 4 read 0 there and 1 at the next read only", what, step_read));
+    flags_checked++;
+  endtask
+
+  // Run: the failed-frame flag, cleared on read, against counter clears and each reset alone
+  task automatic test_failed_flag;
+    int failing;
+    int clean;
+    int row_only;
+    longint start;
+    longint release_at;
+    int ticket;
+    logic [43:0] word;
+    logic [31:0] data;
+    bit flag;
+    logic [1:0] old_sequence;
+    failing = set_first(SET_DIRECTED) + 4;
+    clean = set_first(SET_DIRECTED) + 5;
+    row_only = FRAMES + BUILT_ROW_ONLY;
+    watchdog_cycles = 40000;
+    framing_checked = 1'b1;
+    counters_by_run = 1'b1;
+    flags_checked = 0;
+    build_frame(BUILT_ROW_ONLY);
+    if (!result_table[failing][31] || !result_table[row_only][31] || result_table[clean][31])
+      fail("directed frames 4 and 5 and the row-only frame do not fail, pass and fail");
+    power_up();
+    initial_checks();
+
+    // One failing frame, then two reads
+    flag_frame(failing);
+    expect_flag(1'b1, "after one failing frame");
+    expect_flag(1'b0, "at the second read after one failing frame");
+
+    // A clean frame sets nothing
+    flag_frame(clean);
+    expect_flag(1'b0, "after a clean frame");
+
+    // Two failing frames between reads
+    start = next_cycle() + 16;
+    send_full(failing, start);
+    send_full(row_only, start + SPACING);
+    wait_frames_out(3000);
+    ring_cycles(30);
+    expect_flag(1'b1, "after two failing frames");
+    expect_flag(1'b0, "at the second read after two failing frames");
+
+    // A counter clear between the frame's end and the read
+    flag_frame(failing);
+    void'(post_write(ADDR_CONTROL, {30'd0, 1'b1, expected_soft}));
+    counters_cleared();
+    wait_clear_done({31'd0, expected_soft});
+    ring_cycles(30);
+    expect_register(ADDR_FRAMES_FAILED, 0, "FRAMES_FAILED after the clear");
+    expect_flag(1'b1, "after a failing frame and a counter clear");
+    expect_flag(1'b0, "at the second read after the counter clear");
+
+    // A counter clear alone sets nothing
+    void'(post_write(ADDR_CONTROL, {30'd0, 1'b1, expected_soft}));
+    counters_cleared();
+    wait_clear_done({31'd0, expected_soft});
+    ring_cycles(30);
+    expect_flag(1'b0, "after a counter clear alone");
+
+    // A failing frame ending while STATUS is read in every ring cycle
+    old_sequence = expected_sequence;
+    send_full(failing, next_cycle() + 16);
+    while (!(out_row >= 200 && out_frame == failing))
+      @(negedge dsp_clk);
+    judge_flag_sweep(48, old_sequence, "reads across the frame's end");
+    ring_cycles(30);
+    expect_flag(1'b0, "after the reads across the frame's end");
+
+    // DSP reset alone with the flag set, and a read in the first ring cycle after the reset ends
+    flag_frame(failing);
+    old_sequence = expected_sequence;
+    dsp_reset_assert(next_cycle() + 4);
+    release_at = next_cycle() + 40;
+    dsp_reset_release(release_at);
+    ticket = post_read(ADDR_STATUS);
+    ring_wait(ticket, word);
+    check_value("STATUS in the first ring cycle after the DSP reset", word[31:0], status_word(1'b1, expected_soft, old_sequence));
+    if (!request_flag[ticket % REQUESTS])
+      fail("STATUS bit 4 lost by the DSP reset");
+    else
+      flags_checked++;
+    read_status(data, flag);
+    if (flag)
+      fail("STATUS bit 4 still set at the second read after the DSP reset");
+    else
+      flags_checked++;
+    while (cycle < release_at + 20)
+      @(negedge dsp_clk);
+    ring_cycles(30);
+    expect_flag(1'b0, "once the DSP side is ready, the sequence back at 0");
+    flag_frame(failing);
+    expect_flag(1'b1, "after the first failing frame after the DSP reset");
+    expect_flag(1'b0, "at the second read after the DSP reset");
+
+    // Ring reset alone with the flag set, and reads in ring cycles 5, 6 and 7 after it ends
+    flag_frame(failing);
+    for (int index = 5; index <= 7; index++) begin
+      timed_word[index] = ring_word(1'b1, 1'b0, 1'b0, 5'd0, ADDR_STATUS, random32());
+      timed_armed[index] = 1'b1;
+      timed_done[index] = 1'b0;
+    end
+    ring_reset_left = 6;
+    note("ring_rst_n asserted for 6 ring cycles with the flag set");
+    while (!timed_done[7])
+      @(negedge ring_clk);
+    if (timed_result[5][43])
+      fail("the STATUS read in cycle 5 after the ring reset was served");
+    if (!timed_result[6][41] || !timed_result[7][41])
+      fail("the STATUS reads in cycles 6 and 7 after the ring reset were not served");
+    check_value("STATUS in cycle 6 after the ring reset", timed_result[6][31:0], status_word(1'b0, expected_soft, expected_sequence));
+    if (timed_flag[6] || timed_flag[7])
+      fail("STATUS bit 4 set in cycle 6 or 7 after the ring reset");
+    else
+      flags_checked++;
+    ring_cycles(30);
+    expect_flag(1'b0, "after the ring reset");
+
+    // Ring reset across a failing frame's end: the step reaches the ring side after the reset and sets the flag
+    old_sequence = expected_sequence;
+    timed_word[6] = ring_word(1'b1, 1'b0, 1'b0, 5'd0, ADDR_STATUS, random32());
+    timed_armed[6] = 1'b0;
+    timed_done[6] = 1'b0;
+    send_full(failing, next_cycle() + 16);
+    while (!(out_row >= 150 && out_frame == failing))
+      @(negedge dsp_clk);
+    timed_armed[6] = 1'b1;
+    ring_reset_left = 40;
+    note("ring_rst_n asserted for 40 ring cycles across a failing frame's end");
+    while (!timed_done[6])
+      @(negedge ring_clk);
+    if (frames_out == 0 || left_frame[(frames_out - 1) % QUEUE] != failing)
+      fail("the failing frame had not left by the end of the ring reset");
+    check_value("STATUS in cycle 6 after a ring reset across a frame's end", timed_result[6][31:0],
+                status_word(1'b0, expected_soft, old_sequence));
+    if (timed_flag[6])
+      fail("STATUS bit 4 set in cycle 6 after a ring reset across a frame's end");
+    else
+      flags_checked++;
+    ring_cycles(30);
+    expect_flag(1'b1, "after a ring reset across a failing frame's end");
+    expect_flag(1'b0, "at the second read after the ring reset across a frame's end");
+
+    wait_frames_out(3000);
+    if (flags_checked != 20)
+      fail($sformatf("%0d of 20 flag checks made", flags_checked));
+  endtask
+
   initial begin : main
     // Idle inputs, both resets asserted
     dsp_rst_n = 1'b0;
@@ -1678,6 +1962,13 @@ module fec_slice_tb;
     corrections_loose = 1'b0;
     counters_by_run = 1'b0;
     next_alternate = -1;
+    flag_expected = 1'b0;
+    flag_pending = 1'b0;
+    flag_unknown = 1'b0;
+    flag_pending_until = 0;
+    flag_unknown_until = 0;
+    flag_judged = 0;
+    flag_unjudged = 0;
     check_epoch = 0;
     check_requested = 0;
     check_served = 0;
@@ -1725,6 +2016,7 @@ module fec_slice_tb;
       "lanes": test_lanes();
       "targeted": test_targeted();
       "clear_timing": test_clear_timing();
+      "failed_flag": test_failed_flag();
       default: fail($sformatf("unknown run %s", test_name));
     endcase
 
@@ -1734,6 +2026,8 @@ module fec_slice_tb;
       fail("frames still expected at the output");
     note($sformatf("%0d frames out, %0d latencies judged, %0d frame counter checks (%0d with corrections)", frames_out,
                    latency_checked, checks_full + checks_partial, checks_full));
+    note($sformatf("STATUS bit 4 judged at %0d reads, %0d reads near a failing frame's end not judged", flag_judged,
+                   flag_unjudged));
     if (errors == 0)
       $display("BENCH PASS");
     $finish;
diff --git a/design.json b/design.json
index 198201f..919b998 100644
--- a/design.json
+++ b/design.json
@@ -64,7 +64,8 @@
       "+test=latency",
       "+test=lanes",
       "+test=targeted",
-      "+test=clear_timing"
+      "+test=clear_timing",
+      "+test=failed_flag"
     ]
   },
   "spec": "doc/interface.rst",
diff --git a/tests/unit/core_smoke.v b/tests/unit/core_smoke.v
index d4295f1..36c6f76 100644
--- a/tests/unit/core_smoke.v
+++ b/tests/unit/core_smoke.v
@@ -327,6 +327,7 @@ module core_smoke;
     input integer frame_count;
     input integer framing;
     input soft_on;
+    input failed_flag;
     begin
       expected_corrections = 0;
       expected_failed = 0;
@@ -357,8 +358,8 @@ module core_smoke;
       check(value == expected_last, "LAST_COUNTS");
       $display("core_smoke: LAST_COUNTS 0x%08h, expected 0x%08h", value, expected_last);
       ring_read(4'h2, value);
-      check(value == {28'd0, expected_sequence[1:0], soft_on, 1'b0}, "STATUS");
-      $display("core_smoke: STATUS 0x%08h, expected 0x%08h", value, {28'd0, expected_sequence[1:0], soft_on, 1'b0});
+      check(value == {27'd0, failed_flag, expected_sequence[1:0], soft_on, 1'b0}, "STATUS");
+      $display("core_smoke: STATUS 0x%08h, expected 0x%08h", value, {27'd0, failed_flag, expected_sequence[1:0], soft_on, 1'b0});
     end
   endtask
 
@@ -400,7 +401,8 @@ module core_smoke;
     wait (frames_out == 5);
     #400000;
     ring_next;
-    expect_counters(0, 5, 1, 1'b1);
+    // The failed-frame flag is set by the failing frame 4 and cleared by this read
+    expect_counters(0, 5, 1, 1'b1, 1'b1);
 
     // Turn the soft-aided step off once the last soft-aided frame has started decoding
     wait (frames_out == SOFT_FRAMES - 1);
@@ -413,13 +415,13 @@ module core_smoke;
     wait (frames_out == FRAMES && stimulus_done == 1);
     #400000;
     ring_next;
-    expect_counters(0, FRAMES, 3, 1'b0);
+    expect_counters(0, FRAMES, 3, 1'b0, 1'b0);
 
     // Read them after the DSP reset and one clean frame
     wait (frames_out == FRAMES + 1);
     #400000;
     ring_next;
-    expect_counters(7, 1, 0, 1'b0);
+    expect_counters(7, 1, 0, 1'b0, 1'b0);
 
     $display("core_smoke: %0d passed, %0d failed", passed, failed);
     $finish;
diff --git a/tests/unit/ring_tb.v b/tests/unit/ring_tb.v
index 5e8d2bb..b194947 100644
--- a/tests/unit/ring_tb.v
+++ b/tests/unit/ring_tb.v
@@ -297,6 +297,15 @@ module ring_tb #(
   reg [31:0] drive_control_data = 32'd0;
   reg        drive_status_read  = 1'b0;
 
+  // Failed-frame flag model, stepped once a cycle from the last cycle's step, reset and STATUS read
+  reg        model_flag         = 1'b0;
+  reg [1:0]  flag_sequence_last = 2'bxx;
+  reg        flag_step_last     = 1'b0;
+  reg        flag_reset_last    = 1'b0;
+  reg        flag_read_last     = 1'b0;
+  integer    flag_steps         = 0;
+  integer    flag_read_steps    = 0;
+
   // Clear accounting
   integer pending_clears   = 0;
   integer taken_clears     = 0;
@@ -330,7 +339,7 @@ module ring_tb #(
       case (addr)
         4'h0:    register_value = BLOCK_ID;
         4'h1:    register_value = {30'd0, 1'b0, model_soft};
-        4'h2:    register_value = {28'd0, status_word[147:146], status_word[148], decoder_not_ready};
+        4'h2:    register_value = {27'd0, model_flag, status_word[147:146], status_word[148], decoder_not_ready};
         4'h3:    register_value = status_word[31:0];
         4'h4:    register_value = status_word[63:32];
         4'h5:    register_value = status_word[95:64];
@@ -425,6 +434,19 @@ module ring_tb #(
     ring_in_addr  = word_addr;
     ring_in_data  = word_data;
 
+    // Step the flag model into this cycle
+    if (flag_reset_last)
+      model_flag = 1'b0;
+    else if (flag_step_last)
+      model_flag = 1'b1;
+    else if (flag_read_last)
+      model_flag = 1'b0;
+    flag_step_last     = (status_word[147:146] !== flag_sequence_last) && (status_word[147:146] !== 2'd0);
+    flag_sequence_last = status_word[147:146];
+    flag_reset_last    = ring_reset === 1'b1;
+    if (flag_step_last && !flag_reset_last && ring_known)
+      flag_steps = flag_steps + 1;
+
     // Predict its output
     if (ring_reset === 1'b1) begin
       ring_known = 1'b1;
@@ -457,6 +479,9 @@ module ring_tb #(
     drive_control_write = serve && word_write && (word_addr == 4'h1);
     drive_control_data  = word_data;
     drive_status_read   = serve && !word_write && (word_addr >= 4'h2) && (word_addr <= 4'h7);
+    flag_read_last      = serve && !word_write && (word_addr == 4'h2);
+    if (flag_read_last && flag_step_last && ring_known)
+      flag_read_steps = flag_read_steps + 1;
     if (drive_control_write)
       model_soft = word_data[0];
 
@@ -733,7 +758,11 @@ module ring_tb #(
           7:       want = {7'd0, dsp_expected[145:137], 7'd0, dsp_expected[136:128]};
           default: want = 32'd0;
         endcase
-        check_value(label, read_result, want);
+        // STATUS bit 4 is judged by the driver against the flag model
+        if (addr == 2)
+          check_value(label, read_result & 32'hFFFF_FFEF, want);
+        else
+          check_value(label, read_result, want);
       end
       check_true("DSP soft setting follows CONTROL", dsp_soft_enable === model_soft);
     end
@@ -775,6 +804,9 @@ module ring_tb #(
   reg [31:0] before_decoded;
   reg        soft_first;
   integer reads_checked;
+  reg [1:0] flag_sequence;
+  integer flag_first;
+  integer flag_step_read;
 
   initial begin
     if (!$value$plusargs("seed=%d", seed))
@@ -902,6 +934,116 @@ module ring_tb #(
     $display("ring: %0d counter reads while counting, %0d met a status capture", reads_checked,
              read_capture_collisions);
 
+    // Failed-frame flag: set by a step, cleared by a STATUS read
+    $display("ring: failed-frame flag");
+    dsp_poke(148'd0);
+    settle;
+    ring_read(4'h2);
+    ring_read(4'h2);
+    check_value("STATUS bits 4:2 with the sequence at 0", read_result & 32'h1C, 32'h00);
+    dsp_poke({2'd1, 146'd0});
+    settle;
+    ring_read(4'h2);
+    check_value("STATUS bits 4:2 after one step", read_result & 32'h1C, 32'h14);
+    ring_read(4'h2);
+    check_value("STATUS bits 4:2 at the second read", read_result & 32'h1C, 32'h04);
+    dsp_poke({2'd2, 146'd0});
+    settle;
+    dsp_poke({2'd3, 146'd0});
+    settle;
+    ring_read(4'h2);
+    check_value("STATUS bits 4:2 after two steps", read_result & 32'h1C, 32'h1C);
+    ring_read(4'h2);
+    check_value("STATUS bits 4:2 at the second read after two steps", read_result & 32'h1C, 32'h0C);
+
+    // Sequence back to 0 and counter changes set nothing, writes and other reads clear nothing
+    dsp_poke(148'd0);
+    settle;
+    dsp_poke({2'd0, 9'd5, 9'd6, 32'd1, 32'd2, 32'd3, 32'd4});
+    settle;
+    ring_read(4'h2);
+    check_value("STATUS bits 4:2 after the sequence returned to 0", read_result & 32'h1C, 32'h00);
+    dsp_poke({2'd1, 146'd0});
+    settle;
+    ring_write(4'h2, 32'hFFFF_FFFF);
+    ring_read(4'h3);
+    ring_read(4'h4);
+    ring_read(4'h2);
+    check_value("STATUS bits 4:2 after a STATUS write and other reads", read_result & 32'h1C, 32'h14);
+
+    // Reads in every cycle across a step: the read in the step's first cycle sees the old flag, the next one the set
+    flag_sequence = 2'd1;
+    for (step = 0; step < 8; step = step + 1) begin
+      flag_sequence = (flag_sequence == 2'd3) ? 2'd1 : flag_sequence + 2'd1;
+      flag_first = queue_tail;
+      fork
+        begin
+          ring_cycles(2 + step);
+          dsp_poke({flag_sequence, 146'd0});
+        end
+        for (offset = 0; offset < 28; offset = offset + 1)
+          post(1'b1, 1'b0, 1'b0, 5'd0, 4'h2, $random(seed));
+      join
+      wait_result(flag_first + 27);
+      flag_step_read = -1;
+      for (offset = 0; offset < 28; offset = offset + 1)
+        if (flag_step_read < 0 && result_data[flag_first + offset][3:2] == flag_sequence)
+          flag_step_read = offset;
+      check_true("streamed reads see the step and the read after it", flag_step_read >= 0 && flag_step_read < 27);
+      for (offset = 0; offset < 28; offset = offset + 1)
+        check_value("flag in streamed STATUS reads", {31'd0, result_data[flag_first + offset][4]},
+                    {31'd0, flag_step_read >= 0 && offset == flag_step_read + 1});
+    end
+
+    // Ring reset alone: the flag returns to 0 and the kept copy sets nothing
+    flag_sequence = (flag_sequence == 2'd3) ? 2'd1 : flag_sequence + 2'd1;
+    dsp_poke({flag_sequence, 146'd0});
+    settle;
+    @(negedge ring_clk);
+    ring_rst_n = 1'b0;
+    while (ring_low_edges < 4)
+      @(negedge ring_clk);
+    ring_rst_n = 1'b1;
+    while (ring_index != 4) begin
+      @(posedge ring_clk);
+      #1;
+    end
+    post(1'b1, 1'b0, 1'b0, 5'd0, 4'h2, 32'h5555_5555);
+    seq_a = last_seq;
+    post(1'b1, 1'b0, 1'b0, 5'd0, 4'h2, 32'h5555_5555);
+    seq_b = last_seq;
+    post(1'b1, 1'b0, 1'b0, 5'd0, 4'h2, 32'h5555_5555);
+    seq_c = last_seq;
+    wait_result(seq_c);
+    check_true("STATUS read in cycle 5 after ring reset dropped", result_cycle[seq_a] == 5 && !result_valid[seq_a]);
+    check_true("STATUS read in cycle 6 after ring reset served", result_cycle[seq_b] == 6 && result_done[seq_b]);
+    check_value("STATUS bits 4:2 in cycle 6 after ring reset", result_data[seq_b] & 32'h1C, {27'd0, 1'b0, flag_sequence, 2'd0});
+    check_value("STATUS bits 4:2 in cycle 7 after ring reset", result_data[seq_c] & 32'h1C, {27'd0, 1'b0, flag_sequence, 2'd0});
+    resync_accounting;
+    check_registers("register after ring reset with the flag set");
+
+    // DSP reset alone: the flag is kept and the sequence back to 0 sets nothing
+    flag_sequence = (flag_sequence == 2'd3) ? 2'd1 : flag_sequence + 2'd1;
+    dsp_poke({flag_sequence, 146'd0});
+    settle;
+    @(negedge dsp_clk);
+    dsp_rst_n = 1'b0;
+    while (dsp_low_edges < 4)
+      @(negedge dsp_clk);
+    dsp_rst_n = 1'b1;
+    ring_read(4'h2);
+    check_value("STATUS bits 4:2 right after DSP reset", read_result & 32'h1C, {27'd1, flag_sequence, 2'd0});
+    ring_read(4'h2);
+    check_value("STATUS bit 4 at the second read after DSP reset", {31'd0, read_result[4]}, 32'd0);
+    wait (dsp_ready === 1'b1 && status_word[147:146] === 2'd0);
+    settle;
+    ring_read(4'h2);
+    check_value("STATUS bits 4:0 once the DSP side is ready", read_result & 32'h1D, 32'h00);
+    ring_write(4'h1, 32'h0000_0001);
+    resync_accounting;
+    settle;
+    check_registers("register after DSP reset with the flag set");
+
     // Counter clear with the DSP side idle
     $display("ring: counter clear, DSP side idle");
     dsp_poke({2'd2, 9'd200, 9'd100, 32'd77, 32'd66, 32'd55, 32'd44});
@@ -1155,6 +1297,8 @@ module ring_tb #(
     check_true("DSP reset met a synchronized status request", dsp_reset_in_capture > 0);
     check_true("write met a control load", write_load_collisions > 0);
     check_true("no handshake stall", stalls == 0);
+    $display("ring: %0d failed-frame flag sets, %0d met a STATUS read", flag_steps, flag_read_steps);
+    check_true("a flag set met a STATUS read", flag_read_steps > 0);
     $display("ring: %0d passed, %0d failed", passed, failed);
     if (failed != 0)
       $fatal(1, "ring: unit test failed");
