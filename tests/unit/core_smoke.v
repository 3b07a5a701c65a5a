// Core smoke test

`timescale 1ps/1ps

module core_smoke;

  localparam integer SOFT_FRAMES = 8;
  localparam integer FRAMES = 10;
  localparam integer ROWS_OUT = 239;
  localparam integer FIRST_SOF = 40;
  localparam integer SPACING = 1536;
  localparam integer LATENCY = 3 * (275 + 64) + 8;
  localparam integer FRAME_CYCLES = 1 + 3 * 269 + 3 * (64 + 6) + 262;
  localparam [31:0] BLOCK_ID = 32'hFEC5_0104;

  // Clocks
  reg dsp_clk = 1'b0;
  reg ring_clk = 1'b0;

  always begin
    #470 dsp_clk = 1'b1;
    #471 dsp_clk = 1'b0;
  end

  always #2000 ring_clk = ~ring_clk;

  // Device under test
  reg dsp_rst_n = 1'b0;
  reg dm_valid = 1'b0;
  reg dm_sof = 1'b0;
  reg [63:0] dm_hard = 64'd0;
  reg [127:0] dm_rel = 128'd0;
  wire out_valid;
  wire out_sof;
  wire out_eof;
  wire [238:0] out_data;
  reg ring_rst_n = 1'b0;
  reg ring_in_valid = 1'b0;
  reg ring_in_write = 1'b0;
  reg ring_in_done = 1'b0;
  reg [4:0] ring_in_hop = 5'd0;
  reg [3:0] ring_in_addr = 4'd0;
  reg [31:0] ring_in_data = 32'd0;
  wire ring_out_valid;
  wire ring_out_write;
  wire ring_out_done;
  wire [4:0] ring_out_hop;
  wire [3:0] ring_out_addr;
  wire [31:0] ring_out_data;
  wire [15:0] scan_out;

  fec_slice #(
    .COL_DECODERS(4)
  ) dut (
    .dsp_clk(dsp_clk),
    .dsp_rst_n(dsp_rst_n),
    .dm_valid(dm_valid),
    .dm_sof(dm_sof),
    .dm_hard(dm_hard),
    .dm_rel(dm_rel),
    .out_valid(out_valid),
    .out_sof(out_sof),
    .out_eof(out_eof),
    .out_data(out_data),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in_valid(ring_in_valid),
    .ring_in_write(ring_in_write),
    .ring_in_done(ring_in_done),
    .ring_in_hop(ring_in_hop),
    .ring_in_addr(ring_in_addr),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_write(ring_out_write),
    .ring_out_done(ring_out_done),
    .ring_out_hop(ring_out_hop),
    .ring_out_addr(ring_out_addr),
    .ring_out_data(ring_out_data),
    .scan_en(1'b0),
    .scan_in(16'd0),
    .scan_out(scan_out)
  );

  // Case files
  reg [191:0] beats [0:FRAMES * 1024 - 1];
  reg [239:0] rows [0:FRAMES * ROWS_OUT - 1];
  reg [63:0] results [0:FRAMES - 1];
  reg [31:0] case_config [0:0];
  reg [8 * 512 - 1:0] case_folder;
  reg [8 * 600 - 1:0] path;

  integer passed = 0;
  integer failed = 0;

  task check;
    input condition;
    input [8 * 64 - 1:0] label;
    begin
      if (condition)
        passed = passed + 1;
      else begin
        failed = failed + 1;
        $display("FAIL %0s at %0t ps", label, $time);
      end
    end
  endtask

  initial begin
    if (!$value$plusargs("cases=%s", case_folder))
      case_folder = "tests/cases";
    $sformat(path, "%0s/directed.in.hex", case_folder);
    $readmemh(path, beats, 0, SOFT_FRAMES * 1024 - 1);
    $sformat(path, "%0s/directed.out.hex", case_folder);
    $readmemh(path, rows, 0, SOFT_FRAMES * ROWS_OUT - 1);
    $sformat(path, "%0s/directed.res.hex", case_folder);
    $readmemh(path, results, 0, SOFT_FRAMES - 1);
    $sformat(path, "%0s/directed.cfg.hex", case_folder);
    $readmemh(path, case_config);
    check(case_config[0] == {15'd0, 1'b1, 16'd8}, "directed set: soft-aided, 8 frames");
    $sformat(path, "%0s/directed_off.in.hex", case_folder);
    $readmemh(path, beats, SOFT_FRAMES * 1024);
    $sformat(path, "%0s/directed_off.out.hex", case_folder);
    $readmemh(path, rows, SOFT_FRAMES * ROWS_OUT);
    $sformat(path, "%0s/directed_off.res.hex", case_folder);
    $readmemh(path, results, SOFT_FRAMES);
    $sformat(path, "%0s/directed_off.cfg.hex", case_folder);
    $readmemh(path, case_config);
    check(case_config[0] == {15'd0, 1'b0, 16'd2}, "directed_off set: hard only, 2 frames");
  end

  // DSP cycle count, cycle 0 being the first whose end samples dsp_rst_n high
  integer cycle = -8;

  always @(posedge dsp_clk)
    cycle <= cycle + 1;

  task next_cycle;
    begin
      @(posedge dsp_clk);
      #1;
    end
  endtask

  // Output tracking
  integer frames_out = 0;
  integer row_index = 0;
  integer sof_cycle;
  integer row_errors = 0;
  integer source;
  integer expected_sof;
  integer previous_sof = 0;

  // Frames whose output is expected, in order
  integer expected_frame [0:15];
  integer expected_last_beat [0:15];
  reg [15:0] reset_seen = 16'd0;
  integer frames_sent = 0;

  task send_frame;
    input integer index;
    input integer beat_count;
    input integer gap;
    input expect_output;
    integer b;
    begin
      for (b = 0; b < beat_count; b = b + 1) begin
        if (b == 512) begin
          dm_valid = 1'b0;
          dm_sof = 1'b0;
          repeat (gap)
            next_cycle;
        end
        dm_valid = 1'b1;
        dm_sof = b == 0;
        {dm_rel, dm_hard} = beats[index * 1024 + b];
        if (b == 1023 && expect_output) begin
          expected_frame[frames_sent] = index;
          expected_last_beat[frames_sent] = cycle;
          frames_sent = frames_sent + 1;
        end
        next_cycle;
      end
      dm_valid = 1'b0;
      dm_sof = 1'b0;
    end
  endtask

  // Drive the demapper
  integer f;
  integer start;
  integer stimulus_done = 0;

  initial begin
    repeat (8)
      next_cycle;
    dsp_rst_n = 1'b1;
    $display("core_smoke: DSP reset released");

    // Send stray beats in cycles 19 and 20: only the second is counted
    while (cycle < 19)
      next_cycle;
    dm_valid = 1'b1;
    next_cycle;
    next_cycle;
    dm_valid = 1'b0;

    // Send the frames at the minimum spacing
    for (f = 0; f < FRAMES; f = f + 1) begin
      while (cycle < FIRST_SOF + f * SPACING)
        next_cycle;
      $display("core_smoke: frame %0d starts in cycle %0d", f, cycle);
      send_frame(f, 1024, (f == 2) ? 511 : 0, 1'b1);
    end

    // Abort a frame with an early start of frame, which counts twice
    start = FIRST_SOF + FRAMES * SPACING;
    while (cycle < start)
      next_cycle;
    $display("core_smoke: aborted frame starts in cycle %0d", cycle);
    send_frame(0, 12, 0, 1'b0);
    while (cycle < start + 100)
      next_cycle;
    send_frame(0, 1, 0, 1'b0);
    stimulus_done = 1;

    // Reset the DSP domain in the first column pass of a frame
    wait (frames_out == FRAMES);
    start = start + SPACING;
    while (cycle < start)
      next_cycle;
    send_frame(6, 1024, 0, 1'b0);
    while (cycle < start + 1023 + 2 + 1 + 269 + 10)
      next_cycle;
    $display("core_smoke: DSP reset in cycle %0d, during the first column pass", cycle);
    dsp_rst_n = 1'b0;
    repeat (6)
      next_cycle;
    dsp_rst_n = 1'b1;
    start = cycle;
    reset_seen[frames_sent] = 1'b1;

    // Send a clean frame from the first cycle that takes input
    while (cycle < start + 20)
      next_cycle;
    $display("core_smoke: frame 7 again, 20 cycles after the reset ends");
    send_frame(7, 1024, 0, 1'b1);
  end

  // Check the row output

  always @(negedge dsp_clk) begin
    if (out_valid) begin
      source = expected_frame[frames_out];
      if (out_sof) begin
        sof_cycle = cycle;
        row_index = 0;
        check(frames_out < frames_sent, "output of a sent frame");
        expected_sof = expected_last_beat[frames_out] + LATENCY;
        if (frames_out > 0 && expected_sof < previous_sof + FRAME_CYCLES && !reset_seen[frames_out])
          expected_sof = previous_sof + FRAME_CYCLES;
        check(cycle == expected_sof, "out_sof latency");
        $display("core_smoke: frame %0d leaves in cycle %0d, %0d cycles after its last beat, %0d after the previous frame",
                 source, cycle, cycle - expected_last_beat[frames_out], cycle - previous_sof);
        previous_sof = cycle;
      end
      else
        check(cycle == sof_cycle + row_index, "consecutive rows");
      if (out_data !== rows[source * ROWS_OUT + row_index][238:0])
        row_errors = row_errors + 1;
      check(out_eof == (row_index == ROWS_OUT - 1), "out_eof on row 238");
      if (out_eof) begin
        check(row_errors == 0, "out_data rows");
        if (row_errors != 0)
          $display("core_smoke: frame %0d has %0d wrong rows", source, row_errors);
        row_errors = 0;
        frames_out = frames_out + 1;
      end
      row_index = row_index + 1;
    end
    else if (cycle >= 0) begin
      if (out_sof !== 1'b0 || out_eof !== 1'b0 || out_data !== 239'd0) begin
        check(1'b0, "outputs zero while out_valid is low");
      end
    end
  end

  // Ring access
  integer ring_cycle = -6;

  always @(posedge ring_clk)
    ring_cycle <= ring_cycle + 1;

  task ring_next;
    begin
      @(posedge ring_clk);
      #1;
    end
  endtask

  task ring_read;
    input [3:0] address;
    output [31:0] value;
    begin
      ring_in_valid = 1'b1;
      ring_in_write = 1'b0;
      ring_in_done = 1'b0;
      ring_in_hop = 5'd0;
      ring_in_addr = address;
      ring_in_data = 32'd0;
      ring_next;
      ring_in_valid = 1'b0;
      check(ring_out_valid & ring_out_done & (ring_out_addr == address), "ring read served");
      value = ring_out_data;
    end
  endtask

  // Expected counters after some frames
  reg [31:0] value;
  reg [31:0] expected_corrections;
  reg [31:0] expected_failed;
  reg [31:0] expected_sequence;
  reg [31:0] expected_last;
  integer n;

  task expect_counters;
    input integer first;
    input integer frame_count;
    input integer framing;
    input soft_on;
    begin
      expected_corrections = 0;
      expected_failed = 0;
      expected_sequence = 0;
      for (n = first; n < first + frame_count; n = n + 1) begin
        expected_corrections = expected_corrections + results[n][63:32];
        if (results[n][31]) begin
          expected_failed = expected_failed + 1;
          expected_sequence = (expected_sequence == 3) ? 1 : expected_sequence + 1;
        end
      end
      n = first + frame_count - 1;
      expected_last = {7'd0, results[n][24:16], 7'd0, results[n][8:0]};

      ring_read(4'h3, value);
      check(value == frame_count, "FRAMES_DECODED");
      $display("core_smoke: FRAMES_DECODED %0d, expected %0d", value, frame_count);
      ring_read(4'h4, value);
      check(value == expected_failed, "FRAMES_FAILED");
      $display("core_smoke: FRAMES_FAILED %0d, expected %0d", value, expected_failed);
      ring_read(4'h5, value);
      check(value == expected_corrections, "CORRECTIONS");
      $display("core_smoke: CORRECTIONS %0d, expected %0d", value, expected_corrections);
      ring_read(4'h6, value);
      check(value == framing, "FRAMING_ERRORS");
      $display("core_smoke: FRAMING_ERRORS %0d, expected %0d", value, framing);
      ring_read(4'h7, value);
      check(value == expected_last, "LAST_COUNTS");
      $display("core_smoke: LAST_COUNTS 0x%08h, expected 0x%08h", value, expected_last);
      ring_read(4'h2, value);
      check(value == {28'd0, expected_sequence[1:0], soft_on, 1'b0}, "STATUS");
      $display("core_smoke: STATUS 0x%08h, expected 0x%08h", value, {28'd0, expected_sequence[1:0], soft_on, 1'b0});
    end
  endtask

  task ring_write;
    input [3:0] address;
    input [31:0] data;
    begin
      ring_in_valid = 1'b1;
      ring_in_write = 1'b1;
      ring_in_done = 1'b0;
      ring_in_hop = 5'd0;
      ring_in_addr = address;
      ring_in_data = data;
      ring_next;
      ring_in_valid = 1'b0;
      ring_in_write = 1'b0;
      check(ring_out_valid & ring_out_write & ring_out_done & (ring_out_data == data), "ring write served");
    end
  endtask

  initial begin
    repeat (6)
      ring_next;
    ring_rst_n = 1'b1;

    // Offer reads in ring cycles 5 and 6: only the second is served
    while (ring_cycle < 5)
      ring_next;
    ring_in_valid = 1'b1;
    ring_in_addr = 4'h0;
    ring_next;
    check(ring_out_valid == 1'b0, "ring word of cycle 5 dropped");
    ring_next;
    ring_in_valid = 1'b0;
    check(ring_out_valid & ring_out_done & (ring_out_data == BLOCK_ID), "ring word of cycle 6 served");
    $display("core_smoke: ID 0x%08h in ring cycle %0d", ring_out_data, ring_cycle);

    // Read the counters after the frame with every column failing
    wait (frames_out == 5);
    #400000;
    ring_next;
    expect_counters(0, 5, 1, 1'b1);

    // Turn the soft-aided step off once the last soft-aided frame has started decoding
    wait (frames_out == SOFT_FRAMES - 1);
    wait (out_sof == 1'b1);
    ring_next;
    ring_write(4'h1, 32'd0);
    $display("core_smoke: CONTROL written to 0 in ring cycle %0d", ring_cycle);

    // Read them again after the aborted frame
    wait (frames_out == FRAMES && stimulus_done == 1);
    #400000;
    ring_next;
    expect_counters(0, FRAMES, 3, 1'b0);

    // Read them after the DSP reset and one clean frame
    wait (frames_out == FRAMES + 1);
    #400000;
    ring_next;
    expect_counters(7, 1, 0, 1'b0);

    $display("core_smoke: %0d passed, %0d failed", passed, failed);
    $finish;
  end

  // Give up on a hung run
  initial begin
    #40000000;
    $display("FAIL time-out with %0d frames out", frames_out);
    $display("core_smoke: %0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
