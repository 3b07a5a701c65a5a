// Register ring unit testbench

`timescale 1ps/1ps

module ring_tb #(
  parameter integer DSP_DELAY = 18
);

  localparam integer DSP_HIGH      = 470;
  localparam integer DSP_LOW       = 471;
  localparam integer DSP_PERIOD    = DSP_HIGH + DSP_LOW;
  localparam integer RING_PERIOD   = 4000;
  localparam integer RING_DELAY    = 4;
  localparam integer COL_DECODERS  = 4;
  localparam [31:0]  BLOCK_ID      = 32'hFEC5_0104;
  localparam integer LATENCY_LIMIT = 44000;
  localparam integer STALL_LIMIT   = 100000;
  localparam integer RESULT_DEPTH  = 16384;

  integer passed      = 0;
  integer failed      = 0;
  integer seed        = 1;
  integer driver_seed = 7;

  // Count one check
  task check_true(input [511:0] label, input ok);
    begin
      if (ok === 1'b1) begin
        passed = passed + 1;
      end else begin
        failed = failed + 1;
        $display("ring: FAIL %0s (%0t ps)", label, $time);
      end
    end
  endtask

  task check_value(input [511:0] label, input [31:0] got, input [31:0] want);
    begin
      if (got === want) begin
        passed = passed + 1;
      end else begin
        failed = failed + 1;
        $display("ring: FAIL %0s: got %h, expected %h (%0t ps)", label, got, want, $time);
      end
    end
  endtask

  // Run both clocks at their own periods, the DSP clock offset by the seed
  reg dsp_clk  = 1'b0;
  reg ring_clk = 1'b0;

  initial begin
    #1;
    #(100 + (seed * 389) % 900);
    forever begin
      dsp_clk = 1'b1;
      #DSP_HIGH;
      dsp_clk = 1'b0;
      #DSP_LOW;
    end
  end

  initial begin
    #1530;
    forever begin
      ring_clk = 1'b1;
      #(RING_PERIOD / 2);
      ring_clk = 1'b0;
      #(RING_PERIOD / 2);
    end
  end

  // Design under test
  reg         dsp_rst_n  = 1'b0;
  reg         ring_rst_n = 1'b0;
  wire        dsp_reset;
  wire        dsp_ready;
  wire        ring_reset;
  wire        ring_ready;

  reg         ring_in_valid;
  reg         ring_in_write;
  reg         ring_in_done;
  reg  [4:0]  ring_in_hop;
  reg  [3:0]  ring_in_addr;
  reg  [31:0] ring_in_data;
  wire        ring_out_valid;
  wire        ring_out_write;
  wire        ring_out_done;
  wire [4:0]  ring_out_hop;
  wire [3:0]  ring_out_addr;
  wire [31:0] ring_out_data;

  wire         control_soft;
  wire         clear_request;
  wire         clear_taken;
  wire         clear_busy;
  wire [148:0] status_word;
  wire         decoder_not_ready;
  wire         dsp_soft_enable;
  wire         dsp_counter_clear;
  wire [148:0] dsp_status;

  reset_ready #(.READY_DELAY(DSP_DELAY)) u_dsp_reset (
    .clk   (dsp_clk),
    .rst_n (dsp_rst_n),
    .reset (dsp_reset),
    .ready (dsp_ready)
  );

  reset_ready #(.READY_DELAY(RING_DELAY)) u_ring_reset (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .reset (ring_reset),
    .ready (ring_ready)
  );

  ring_node #(.COL_DECODERS(COL_DECODERS)) u_node (
    .clk               (ring_clk),
    .reset             (ring_reset),
    .ready             (ring_ready),
    .ring_in_valid     (ring_in_valid),
    .ring_in_write     (ring_in_write),
    .ring_in_done      (ring_in_done),
    .ring_in_hop       (ring_in_hop),
    .ring_in_addr      (ring_in_addr),
    .ring_in_data      (ring_in_data),
    .ring_out_valid    (ring_out_valid),
    .ring_out_write    (ring_out_write),
    .ring_out_done     (ring_out_done),
    .ring_out_hop      (ring_out_hop),
    .ring_out_addr     (ring_out_addr),
    .ring_out_data     (ring_out_data),
    .control_soft      (control_soft),
    .clear_request     (clear_request),
    .clear_taken       (clear_taken),
    .clear_busy        (clear_busy),
    .status_word       (status_word),
    .decoder_not_ready (decoder_not_ready)
  );

  ring_cdc u_cdc (
    .dsp_clk           (dsp_clk),
    .dsp_reset         (dsp_reset),
    .dsp_ready         (dsp_ready),
    .dsp_soft_enable   (dsp_soft_enable),
    .dsp_counter_clear (dsp_counter_clear),
    .dsp_status        (dsp_status),
    .ring_clk          (ring_clk),
    .ring_reset        (ring_reset),
    .ring_ready        (ring_ready),
    .control_soft      (control_soft),
    .clear_request     (clear_request),
    .clear_taken       (clear_taken),
    .clear_busy        (clear_busy),
    .status_word       (status_word),
    .decoder_not_ready (decoder_not_ready)
  );

  // DSP status source, standing in for the frame counters
  reg [31:0] dsp_frames_decoded;
  reg [31:0] dsp_frames_failed;
  reg [31:0] dsp_corrections;
  reg [31:0] dsp_framing_errors;
  reg [8:0]  dsp_last_columns;
  reg [8:0]  dsp_last_rows;
  reg [1:0]  dsp_sequence;
  reg        counting    = 1'b0;
  reg [147:0] poke_word  = 148'd0;
  reg        poke_toggle = 1'b0;
  reg        poke_seen   = 1'b0;
  time       poke_time   = 0;

  assign dsp_status = {dsp_soft_enable, dsp_sequence, dsp_last_rows, dsp_last_columns,
                       dsp_framing_errors, dsp_corrections, dsp_frames_failed, dsp_frames_decoded};

  always @(posedge dsp_clk) begin
    poke_seen <= poke_toggle;
    if (dsp_reset) begin
      dsp_frames_decoded <= 32'd0;
      dsp_frames_failed  <= 32'd0;
      dsp_corrections    <= 32'd0;
      dsp_framing_errors <= 32'd0;
      dsp_last_columns   <= 9'd0;
      dsp_last_rows      <= 9'd0;
      dsp_sequence       <= 2'd0;
    end else if (poke_seen != poke_toggle) begin
      {dsp_sequence, dsp_last_rows, dsp_last_columns, dsp_framing_errors,
       dsp_corrections, dsp_frames_failed, dsp_frames_decoded} <= poke_word;
      poke_time <= $time;
    end else if (dsp_counter_clear) begin
      dsp_frames_decoded <= {31'd0, counting};
      dsp_frames_failed  <= {31'd0, counting};
      dsp_corrections    <= {31'd0, counting};
      dsp_framing_errors <= {31'd0, counting};
      dsp_last_columns   <= 9'd0;
      dsp_last_rows      <= 9'd0;
    end else if (counting) begin
      dsp_frames_decoded <= dsp_frames_decoded + 32'd1;
      dsp_frames_failed  <= dsp_frames_failed + 32'd1;
      dsp_corrections    <= dsp_corrections + 32'd3;
      dsp_framing_errors <= dsp_framing_errors + 32'd1;
      dsp_last_columns   <= dsp_last_columns + 9'd1;
      dsp_last_rows      <= dsp_last_rows + 9'd1;
    end
  end

  // Cycle numbers and reset sampling per domain
  integer ring_index     = 0;
  integer dsp_index      = 0;
  integer ring_low_edges = 0;
  integer dsp_low_edges  = 0;
  integer ring_release_low = 0;
  integer dsp_release_low  = 0;

  always @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_index     <= 0;
      ring_low_edges <= ring_low_edges + 1;
    end else begin
      ring_index     <= ring_index + 1;
      ring_low_edges <= 0;
      if (ring_low_edges != 0)
        ring_release_low <= ring_low_edges;
    end
  end

  always @(posedge dsp_clk) begin
    if (!dsp_rst_n) begin
      dsp_index     <= 0;
      dsp_low_edges <= dsp_low_edges + 1;
    end else begin
      dsp_index     <= dsp_index + 1;
      dsp_low_edges <= 0;
      if (dsp_low_edges != 0)
        dsp_release_low <= dsp_low_edges;
    end
  end

  // Check reset and ready against the cycle numbers
  integer ring_ready_checks = 0;
  integer dsp_ready_checks  = 0;

  always @(negedge ring_clk) begin
    if (ring_low_edges >= 2)
      check_true("ring reset high two edges after rst_n sampled low", ring_reset);
    if (ring_low_edges >= 3) begin
      check_true("ring ready low three edges after rst_n sampled low", !ring_ready);
      check_true("ring_out_valid low from cycle a+3", ring_out_valid === 1'b0);
    end
    if (ring_rst_n && ring_low_edges == 0 && ring_release_low >= 4 && ring_index <= RING_DELAY + 4) begin
      check_true("ring reset against cycle number", ring_reset === (ring_index <= 1));
      check_true("ring ready against cycle number", ring_ready === (ring_index >= RING_DELAY + 2));
      ring_ready_checks = ring_ready_checks + 1;
    end
  end

  always @(negedge dsp_clk) begin
    if (dsp_low_edges >= 2)
      check_true("DSP reset high two edges after rst_n sampled low", dsp_reset);
    if (dsp_low_edges >= 3)
      check_true("DSP ready low three edges after rst_n sampled low", !dsp_ready);
    if (dsp_rst_n && dsp_low_edges == 0 && dsp_release_low >= 4 && dsp_index <= DSP_DELAY + 4) begin
      check_true("DSP reset against cycle number", dsp_reset === (dsp_index <= 1));
      check_true("DSP ready against cycle number", dsp_ready === (dsp_index >= DSP_DELAY + 2));
      dsp_ready_checks = dsp_ready_checks + 1;
    end
  end

  // Ring stimulus queue, one word driven per cycle
  reg        queue_valid [0:15];
  reg        queue_write [0:15];
  reg        queue_done  [0:15];
  reg [4:0]  queue_hop   [0:15];
  reg [3:0]  queue_addr  [0:15];
  reg [31:0] queue_data  [0:15];
  integer    queue_tail = 0;
  integer    queue_head = 0;
  reg        stream_reads = 1'b0;

  reg        result_valid [0:RESULT_DEPTH-1];
  reg        result_write [0:RESULT_DEPTH-1];
  reg        result_done  [0:RESULT_DEPTH-1];
  reg [4:0]  result_hop   [0:RESULT_DEPTH-1];
  reg [3:0]  result_addr  [0:RESULT_DEPTH-1];
  reg [31:0] result_data  [0:RESULT_DEPTH-1];
  integer    result_cycle [0:RESULT_DEPTH-1];
  integer    result_low   [0:RESULT_DEPTH-1];
  integer    result_count = 0;

  // Reference state of the ring side
  reg        model_soft         = 1'b1;
  reg        ring_known         = 1'b0;
  reg        dsp_known          = 1'b0;
  reg        drive_clear_write  = 1'b0;
  reg        drive_control_write = 1'b0;
  reg [31:0] drive_control_data = 32'd0;
  reg        drive_status_read  = 1'b0;

  // Clear accounting
  integer pending_clears   = 0;
  integer taken_clears     = 0;
  integer clear_pulses     = 0;
  integer pulse_offset     = 0;
  time    last_pulse_time  = 0;
  integer ring_reset_events = 0;
  integer dsp_reset_events  = 0;
  integer ring_events_seen  = -1;
  integer dsp_events_seen   = -1;

  // Expected output of the word driven in the previous cycle
  reg        expect_active = 1'b0;
  reg        expect_valid;
  reg        expect_write;
  reg        expect_done;
  reg [4:0]  expect_hop;
  reg [3:0]  expect_addr;
  reg [31:0] expect_data;
  reg [31:0] expect_mask;
  reg        expect_control_read;
  reg        expect_clear_high;
  reg        expect_clear_low;
  integer    expect_seq;

  integer control_reads_high = 0;
  integer control_reads_low  = 0;

  function [31:0] register_value(input [3:0] addr);
    begin
      case (addr)
        4'h0:    register_value = BLOCK_ID;
        4'h1:    register_value = {30'd0, 1'b0, model_soft};
        4'h2:    register_value = {28'd0, status_word[147:146], status_word[148], decoder_not_ready};
        4'h3:    register_value = status_word[31:0];
        4'h4:    register_value = status_word[63:32];
        4'h5:    register_value = status_word[95:64];
        4'h6:    register_value = status_word[127:96];
        4'h7:    register_value = {7'd0, status_word[145:137], 7'd0, status_word[136:128]};
        default: register_value = 32'd0;
      endcase
    end
  endfunction

  always @(negedge ring_clk) begin : driver
    reg        word_valid;
    reg        word_write;
    reg        word_done;
    reg [4:0]  word_hop;
    reg [3:0]  word_addr;
    reg [31:0] word_data;
    reg        accept;
    reg        serve;
    integer    slot;
    integer    word_seq;
    reg [31:0] random_bits;

    // Check the word registered at the last edge
    if (expect_active) begin
      check_true("ring_out_valid", ring_out_valid === expect_valid);
      check_true("ring_out_write", ring_out_write === expect_write);
      check_true("ring_out_done", ring_out_done === expect_done);
      check_value("ring_out_hop", {27'd0, ring_out_hop}, {27'd0, expect_hop});
      check_value("ring_out_addr", {28'd0, ring_out_addr}, {28'd0, expect_addr});
      check_value("ring_out_data", ring_out_data & expect_mask, expect_data & expect_mask);
      if (expect_control_read) begin
        if (expect_clear_high) begin
          check_true("CONTROL bit 1 reads 1 before the clear is acknowledged", ring_out_data[1]);
          control_reads_high = control_reads_high + 1;
        end
        if (expect_clear_low) begin
          check_true("CONTROL bit 1 reads 0 after the clear is acknowledged", !ring_out_data[1]);
          control_reads_low = control_reads_low + 1;
        end
      end
      if (expect_seq >= 0) begin
        result_valid[expect_seq] = ring_out_valid;
        result_write[expect_seq] = ring_out_write;
        result_done[expect_seq]  = ring_out_done;
        result_hop[expect_seq]   = ring_out_hop;
        result_addr[expect_seq]  = ring_out_addr;
        result_data[expect_seq]  = ring_out_data;
        result_count = expect_seq + 1;
      end
    end

    // Pick the next word
    if (queue_head != queue_tail) begin
      slot       = queue_head % 16;
      word_valid = queue_valid[slot];
      word_write = queue_write[slot];
      word_done  = queue_done[slot];
      word_hop   = queue_hop[slot];
      word_addr  = queue_addr[slot];
      word_data  = queue_data[slot];
      word_seq   = queue_head;
      queue_head = queue_head + 1;
    end else if (stream_reads) begin
      word_valid = 1'b1;
      word_write = 1'b0;
      word_done  = 1'b0;
      word_hop   = 5'd0;
      word_addr  = 4'h0;
      word_data  = $random(driver_seed);
      word_seq   = -1;
    end else begin
      random_bits = $random(driver_seed);
      word_valid  = 1'b0;
      word_write  = random_bits[0];
      word_done   = random_bits[1];
      word_hop    = random_bits[6:2];
      word_addr   = random_bits[10:7];
      word_data   = $random(driver_seed);
      word_seq    = -1;
    end

    if (word_seq >= 0) begin
      result_cycle[word_seq] = ring_index;
      result_low[word_seq]   = ring_low_edges;
    end

    ring_in_valid = word_valid;
    ring_in_write = word_write;
    ring_in_done  = word_done;
    ring_in_hop   = word_hop;
    ring_in_addr  = word_addr;
    ring_in_data  = word_data;

    // Predict its output
    if (ring_reset === 1'b1) begin
      ring_known = 1'b1;
      model_soft = 1'b1;
    end
    accept = (ring_ready === 1'b1) && (ring_reset === 1'b0) && word_valid;
    serve  = accept && !word_done && (word_hop == 5'd0);
    expect_active       = ring_known;
    expect_seq          = word_seq;
    expect_valid        = accept;
    expect_write        = accept && word_write;
    expect_done         = accept && (word_done || serve);
    expect_hop          = (accept && !serve) ? word_hop - 5'd1 : 5'd0;
    expect_addr         = accept ? word_addr : 4'd0;
    expect_data         = accept ? ((serve && !word_write) ? register_value(word_addr) : word_data) : 32'd0;
    expect_mask         = 32'hFFFF_FFFF;
    expect_control_read = serve && !word_write && (word_addr == 4'h1);
    expect_clear_high   = 1'b0;
    expect_clear_low    = 1'b0;
    if (expect_control_read) begin
      expect_mask = 32'hFFFF_FFFD;
      if (ring_reset_events == ring_events_seen && dsp_reset_events == dsp_events_seen) begin
        expect_clear_high = (pending_clears > 0) || (taken_clears > clear_pulses - pulse_offset);
        expect_clear_low  = (pending_clears == 0) && (taken_clears == clear_pulses - pulse_offset) &&
                            ($time - last_pulse_time > 5 * RING_PERIOD);
      end
    end

    drive_clear_write   = serve && word_write && (word_addr == 4'h1) && word_data[1];
    drive_control_write = serve && word_write && (word_addr == 4'h1);
    drive_control_data  = word_data;
    drive_status_read   = serve && !word_write && (word_addr >= 4'h2) && (word_addr <= 4'h7);
    if (drive_control_write)
      model_soft = word_data[0];

    // Catch unknown values once the ring domain has been ready
    if (ring_known && ring_ready === 1'b1) begin
      check_true("ring outputs known", ^{ring_out_valid, ring_out_write, ring_out_done, ring_out_hop,
                                         ring_out_addr, ring_out_data} !== 1'bx);
      check_true("ring side crossing outputs known", ^{clear_taken, clear_busy, clear_request, control_soft,
                                                      decoder_not_ready} !== 1'bx);
    end
  end

  // Account for clears at each ring edge
  integer   write_load_collisions   = 0;
  integer   read_capture_collisions = 0;
  integer   control_write_count     = 0;
  integer   collision_writes        = 0;
  integer   collision_phase         = 0;
  integer   collision_follow_ups    = 0;
  reg [1:0] collision_old           = 2'd0;
  reg [1:0] collision_new           = 2'd0;

  always @(posedge ring_clk) begin
    if (!ring_known) begin
      pending_clears    = 0;
    end else if (ring_reset === 1'b1) begin
      pending_clears    = 0;
      ring_reset_events = ring_reset_events + 1;
    end else if (clear_taken === 1'b1) begin
      check_true("clear taken only with a request outstanding", pending_clears > 0);
      taken_clears   = taken_clears + 1;
      pending_clears = drive_clear_write ? 1 : 0;
    end else if (drive_clear_write) begin
      pending_clears = pending_clears + 1;
    end

    // Follow a write that met a control load into the next load
    if (ring_reset === 1'b1) begin
      collision_phase = 0;
    end else if (collision_phase == 1) begin
      check_value("held control word after a colliding write", {30'd0, u_cdc.control_held},
                  {30'd0, collision_old});
      collision_phase = 2;
    end else if (collision_phase == 2 && u_cdc.control_load === 1'b1) begin
      if (control_write_count == collision_writes) begin
        check_value("next control load carries the write", {30'd0, control_soft, clear_request},
                    {30'd0, collision_new});
        collision_follow_ups = collision_follow_ups + 1;
      end
      collision_phase = 0;
    end

    if (drive_control_write) begin
      control_write_count = control_write_count + 1;
      if (u_cdc.control_load === 1'b1) begin
        write_load_collisions = write_load_collisions + 1;
        collision_old    = {control_soft, clear_request};
        collision_new    = {drive_control_data[0], drive_control_data[1]};
        collision_writes = control_write_count;
        collision_phase  = 1;
      end
    end

    if (drive_status_read && u_cdc.status_capture === 1'b1)
      read_capture_collisions = read_capture_collisions + 1;
  end

  // Count clear pulses and their width
  reg previous_clear = 1'b0;

  always @(posedge dsp_clk) begin
    if (dsp_reset === 1'b1)
      dsp_reset_events = dsp_reset_events + 1;
    if (dsp_counter_clear === 1'b1 && dsp_known) begin
      clear_pulses    = clear_pulses + 1;
      last_pulse_time = $time;
      check_true("counter clear lasts one cycle", !previous_clear);
    end
    previous_clear = dsp_counter_clear;
  end

  // Check that no held word changes close to its capture
  time control_held_change = 0;
  time status_held_change  = 0;
  integer control_captures = 0;
  integer status_captures  = 0;
  time last_control_capture = 0;
  time last_status_capture  = 0;

  always @(u_cdc.control_held)
    control_held_change = $time;

  always @(u_cdc.status_held)
    status_held_change = $time;

  always @(posedge dsp_clk) begin
    if (u_cdc.control_capture === 1'b1 && ring_known && dsp_known) begin
      check_true("control word stable for a DSP period before capture",
                 $time - control_held_change >= DSP_PERIOD);
      control_captures     = control_captures + 1;
      last_control_capture = $time;
    end
  end

  always @(posedge ring_clk) begin
    if (u_cdc.status_capture === 1'b1 && ring_known && dsp_known) begin
      check_true("status word stable for a ring period before capture",
                 $time - status_held_change >= RING_PERIOD);
      status_captures     = status_captures + 1;
      last_status_capture = $time;
    end
  end

  // Watch both handshakes for a stall
  time both_active_since = 0;
  integer stalls = 0;

  always @(posedge ring_clk) begin
    if (!(ring_ready === 1'b1 && ring_reset === 1'b0 && dsp_ready === 1'b1 && dsp_reset === 1'b0)) begin
      both_active_since = $time;
    end else if ($time - both_active_since > STALL_LIMIT) begin
      if ($time - last_control_capture > STALL_LIMIT || $time - last_status_capture > STALL_LIMIT) begin
        stalls = stalls + 1;
        check_true("handshakes keep running", 1'b0);
        both_active_since = $time;
      end
    end
  end

  // Catch unknown DSP side outputs once the DSP domain has been reset
  always @(negedge dsp_clk) begin
    if (dsp_known)
      check_true("DSP side crossing outputs known", ^{dsp_soft_enable, dsp_counter_clear} !== 1'bx);
    if (dsp_reset === 1'b1)
      dsp_known = 1'b1;
  end

  // Sample both handshakes where each reset begins
  integer ring_source_states [0:3];
  integer ring_dest_states   [0:3];
  integer dsp_source_states  [0:3];
  integer dsp_dest_states    [0:3];
  integer dsp_reset_in_capture = 0;
  reg previous_ring_reset = 1'b0;
  reg previous_dsp_reset  = 1'b0;

  always @(posedge ring_clk) begin
    if (ring_reset === 1'b1 && previous_ring_reset === 1'b0 && ring_known) begin
      ring_source_states[{u_cdc.control_request, u_cdc.control_acknowledge_sync}] =
        ring_source_states[{u_cdc.control_request, u_cdc.control_acknowledge_sync}] + 1;
      ring_dest_states[{u_cdc.status_request_sync, u_cdc.status_acknowledge}] =
        ring_dest_states[{u_cdc.status_request_sync, u_cdc.status_acknowledge}] + 1;
    end
    previous_ring_reset = ring_reset;
  end

  always @(posedge dsp_clk) begin
    if (dsp_reset === 1'b1 && previous_dsp_reset === 1'b0 && dsp_known) begin
      dsp_source_states[{u_cdc.status_request, u_cdc.status_acknowledge_sync}] =
        dsp_source_states[{u_cdc.status_request, u_cdc.status_acknowledge_sync}] + 1;
      dsp_dest_states[{u_cdc.control_request_sync, u_cdc.control_acknowledge}] =
        dsp_dest_states[{u_cdc.control_request_sync, u_cdc.control_acknowledge}] + 1;
      if (u_cdc.status_request && u_cdc.status_request_sync && !u_cdc.status_acknowledge)
        dsp_reset_in_capture = dsp_reset_in_capture + 1;
    end
    previous_dsp_reset = dsp_reset;
  end

  // Ring access helpers
  integer last_seq;
  reg [31:0] read_result;

  task post(input valid, input write, input done, input [4:0] hop, input [3:0] addr, input [31:0] data);
    integer slot;
    begin
      @(posedge ring_clk);
      #1;
      while (queue_tail - queue_head >= 15) begin
        @(posedge ring_clk);
        #1;
      end
      slot = queue_tail % 16;
      queue_valid[slot] = valid;
      queue_write[slot] = write;
      queue_done[slot]  = done;
      queue_hop[slot]   = hop;
      queue_addr[slot]  = addr;
      queue_data[slot]  = data;
      last_seq   = queue_tail;
      queue_tail = queue_tail + 1;
    end
  endtask

  task wait_result(input integer seq);
    begin
      wait (result_count > seq);
    end
  endtask

  task ring_read(input [3:0] addr);
    integer seq;
    begin
      post(1'b1, 1'b0, 1'b0, 5'd0, addr, $random(seed));
      seq = last_seq;
      wait_result(seq);
      read_result = result_data[seq];
      check_true("read served", result_valid[seq] && result_done[seq] && !result_write[seq] &&
                 result_hop[seq] == 5'd0 && result_addr[seq] == addr);
    end
  endtask

  task ring_write(input [3:0] addr, input [31:0] data);
    integer seq;
    begin
      post(1'b1, 1'b1, 1'b0, 5'd0, addr, data);
      seq = last_seq;
      wait_result(seq);
      check_true("write served", result_valid[seq] && result_done[seq] && result_write[seq] &&
                 result_hop[seq] == 5'd0 && result_addr[seq] == addr);
      check_value("write data passes unchanged", result_data[seq], data);
    end
  endtask

  task ring_cycles(input integer count);
    begin
      repeat (count) @(posedge ring_clk);
    end
  endtask

  // DSP source helpers
  reg [147:0] dsp_expected;

  task dsp_poke(input [147:0] value);
    begin
      @(negedge dsp_clk);
      poke_word   = value;
      poke_toggle = ~poke_toggle;
      wait (poke_seen == poke_toggle);
      @(negedge dsp_clk);
    end
  endtask

  task set_counting(input value);
    begin
      @(negedge dsp_clk);
      counting = value;
    end
  endtask

  reg [147:0] random_word;

  task make_random_status;
    begin
      random_word = {$random(seed), $random(seed), $random(seed), $random(seed), $random(seed)};
    end
  endtask

  // Compare every register with the DSP source and the control model
  task check_registers(input [511:0] label);
    integer addr;
    reg [31:0] want;
    begin
      dsp_expected = dsp_status[147:0];
      for (addr = 0; addr < 16; addr = addr + 1) begin
        ring_read(addr);
        case (addr)
          0:       want = BLOCK_ID;
          1:       want = {30'd0, 1'b0, model_soft};
          2:       want = {28'd0, dsp_expected[147:146], model_soft, 1'b0};
          3:       want = dsp_expected[31:0];
          4:       want = dsp_expected[63:32];
          5:       want = dsp_expected[95:64];
          6:       want = dsp_expected[127:96];
          7:       want = {7'd0, dsp_expected[145:137], 7'd0, dsp_expected[136:128]};
          default: want = 32'd0;
        endcase
        check_value(label, read_result, want);
      end
      check_true("DSP soft setting follows CONTROL", dsp_soft_enable === model_soft);
    end
  endtask

  // Re-align the clear accounting after a reset
  task resync_accounting;
    begin
      wait (pending_clears == 0 && clear_request === 1'b0 && clear_busy === 1'b0);
      ring_cycles(8);
      pulse_offset     = clear_pulses - taken_clears;
      ring_events_seen = ring_reset_events;
      dsp_events_seen  = dsp_reset_events;
    end
  endtask

  task settle;
    begin
      ring_cycles(14);
    end
  endtask

  // Test sequence
  integer step;
  integer offset;
  integer seq_a;
  integer seq_b;
  integer seq_c;
  integer pulses_before;
  integer taken_before;
  integer single_clear_pairs;
  integer double_clear_pairs;
  integer pair_load_collisions;
  integer hold;
  time    latency;
  time    latency_max;
  time    latency_min;
  reg [31:0] value_a;
  reg [31:0] before_decoded;
  reg        soft_first;
  integer reads_checked;

  initial begin
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    $display("ring: seed %0d", seed);
    for (step = 0; step < 4; step = step + 1) begin
      ring_source_states[step] = 0;
      ring_dest_states[step]   = 0;
      dsp_source_states[step]  = 0;
      dsp_dest_states[step]    = 0;
    end

    // Power up with both resets low
    $display("ring: power-up");
    ring_cycles(3);
    @(negedge dsp_clk);
    dsp_rst_n = 1'b1;
    ring_cycles(2);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    wait (ring_ready === 1'b1 && dsp_ready === 1'b1);
    seq_a   = status_captures;
    latency = $time;
    wait (status_captures > seq_a);
    check_true("first status transfer after power-up within 20 ring cycles", $time - latency <= 20 * RING_PERIOD);
    settle;
    resync_accounting;
    check_registers("register after power-up");

    // Registers
    $display("ring: registers, reads and writes");
    make_random_status;
      dsp_poke(random_word);
    settle;
    check_registers("register after DSP update");
    for (step = 0; step < 16; step = step + 1) begin
      if (step != 1)
        ring_write(step, $random(seed));
    end
    check_registers("register after writes to read-only addresses");
    ring_write(4'h1, 32'hFFFF_FFFC);
    ring_read(4'h1);
    check_value("CONTROL after writing 0xFFFFFFFC", read_result, 32'h0000_0000);
    settle;
    check_registers("register with soft-aided step off");
    ring_write(4'h1, 32'h0000_0001);
    ring_read(4'h1);
    check_value("CONTROL after writing 1", read_result, 32'h0000_0001);
    settle;
    check_registers("register with soft-aided step on");

    // Ring protocol for words not served here
    $display("ring: words for other nodes, done words, invalid words");
    post(1'b1, 1'b0, 1'b0, 5'd3, 4'h0, 32'h1234_5678);
    seq_a = last_seq;
    post(1'b1, 1'b1, 1'b0, 5'd1, 4'h1, 32'h0000_0000);
    seq_b = last_seq;
    post(1'b1, 1'b0, 1'b1, 5'd0, 4'h0, 32'hCAFE_F00D);
    seq_c = last_seq;
    wait_result(seq_c);
    check_true("read for another node passes", result_valid[seq_a] && !result_done[seq_a] &&
               result_hop[seq_a] == 5'd2 && result_data[seq_a] == 32'h1234_5678 && !result_write[seq_a]);
    check_true("write for another node passes", result_valid[seq_b] && !result_done[seq_b] &&
               result_hop[seq_b] == 5'd0 && result_data[seq_b] == 32'h0000_0000 && result_write[seq_b] &&
               result_addr[seq_b] == 4'h1);
    check_true("done word passes with hop wrapped", result_valid[seq_c] && result_done[seq_c] &&
               result_hop[seq_c] == 5'd31 && result_data[seq_c] == 32'hCAFE_F00D);
    ring_read(4'h1);
    check_value("CONTROL untouched by a write for another node", read_result, 32'h0000_0001);
    post(1'b0, 1'b1, 1'b1, 5'd0, 4'h1, 32'hFFFF_FFFF);
    seq_a = last_seq;
    post(1'b0, 1'b1, 1'b0, 5'd0, 4'h1, 32'h0000_0002);
    seq_b = last_seq;
    wait_result(seq_b);
    check_true("invalid words leave as zeros",
               {result_valid[seq_a], result_write[seq_a], result_done[seq_a], result_hop[seq_a],
                result_addr[seq_a], result_data[seq_a]} == 44'd0 &&
               {result_valid[seq_b], result_write[seq_b], result_done[seq_b], result_hop[seq_b],
                result_addr[seq_b], result_data[seq_b]} == 44'd0);
    ring_read(4'h1);
    check_value("CONTROL untouched by an invalid write", read_result, 32'h0000_0001);
    for (step = 0; step < 64; step = step + 1) begin
      post(1'b1, $random(seed), $random(seed), $random(seed), $random(seed), $random(seed));
      if (queue_write[last_seq % 16] && queue_addr[last_seq % 16] == 4'h1)
        queue_write[last_seq % 16] = 1'b0;
    end
    wait_result(last_seq);

    // Status crossing latency
    $display("ring: counters crossing");
    latency_max = 0;
    latency_min = 1000000;
    for (step = 0; step < 40; step = step + 1) begin
      #($random(seed) & 16'h3FFF);
      make_random_status;
      dsp_poke(random_word);
      dsp_expected = dsp_status[147:0];
      wait (status_word[147:0] === dsp_expected);
      latency = $time - poke_time;
      if (latency > latency_max)
        latency_max = latency;
      if (latency < latency_min)
        latency_min = latency;
      check_true("status change reaches the ring within the latency limit", latency <= LATENCY_LIMIT);
    end
    $display("ring: status change to ring copy %0d to %0d ps over 40 changes", latency_min, latency_max);
    settle;
    check_registers("register after counters crossing");

    // Reads while every counter moves
    dsp_poke(148'd0);
    settle;
    set_counting(1'b1);
    reads_checked = 0;
    value_a = 0;
    for (step = 0; step < 300; step = step + 1) begin
      ring_read(4'h3);
      check_true("frames decoded never steps back", read_result >= value_a);
      check_true("frames decoded lags the DSP side by at most the latency limit",
                 dsp_frames_decoded - read_result <= LATENCY_LIMIT / DSP_PERIOD + 8);
      value_a = read_result;
      reads_checked = reads_checked + 1;
    end
    set_counting(1'b0);
    $display("ring: %0d counter reads while counting, %0d met a status capture", reads_checked,
             read_capture_collisions);

    // Counter clear with the DSP side idle
    $display("ring: counter clear, DSP side idle");
    dsp_poke({2'd2, 9'd200, 9'd100, 32'd77, 32'd66, 32'd55, 32'd44});
    settle;
    check_registers("register before clear");
    pulses_before = clear_pulses;
    post(1'b1, 1'b1, 1'b0, 5'd0, 4'h1, 32'h0000_0003);
    post(1'b1, 1'b0, 1'b0, 5'd0, 4'h1, 32'd0);
    seq_a = last_seq;
    wait_result(seq_a);
    check_value("CONTROL bit 1 right after the clear write", result_data[seq_a], 32'h0000_0003);
    wait (pending_clears == 0 && clear_busy === 1'b0);
    settle;
    check_value("one clear pulse for one clear write", clear_pulses - pulses_before, 1);
    check_registers("register after clear");
    check_value("failed-frame sequence kept by clear", {30'd0, dsp_sequence}, 32'd2);

    // Counter clear with the DSP side counting
    $display("ring: counter clear, DSP side counting");
    dsp_poke({2'd1, 9'd300, 9'd301, 32'h8000_0000, 32'h8000_0000, 32'h8000_0000, 32'h8000_0000});
    set_counting(1'b1);
    settle;
    ring_read(4'h3);
    check_true("counting from 0x80000000", read_result >= 32'h8000_0000);
    pulses_before = clear_pulses;
    ring_write(4'h1, 32'h0000_0003);
    wait (pending_clears == 0 && clear_busy === 1'b0);
    settle;
    check_value("one clear pulse while counting", clear_pulses - pulses_before, 1);
    for (step = 3; step < 7; step = step + 1) begin
      ring_read(step);
      check_true("counter restarted by clear", read_result < 32'h0000_1000 && read_result != 0);
    end
    ring_read(4'h7);
    check_true("last counts restarted together by clear", read_result[8:0] == read_result[24:16]);
    set_counting(1'b0);
    settle;
    check_registers("register after clear while counting");

    // Clear writes at every phase of the control handshake
    $display("ring: clear writes across the control handshake");
    for (step = 0; step < 24; step = step + 1) begin
      pulses_before = clear_pulses;
      taken_before  = taken_clears;
      ring_cycles(step % 8);
      ring_write(4'h1, {30'd0, 1'b1, step[0]});
      value_a = 0;
      read_result = 32'h2;
      while (read_result[1] && value_a < 40) begin
        ring_read(4'h1);
        value_a = value_a + 1;
      end
      check_true("CONTROL bit 1 falls after the clear", !read_result[1]);
      check_true("CONTROL bit 1 read high after the clear write", value_a > 1);
      wait (pending_clears == 0 && clear_busy === 1'b0);
      ring_cycles(4);
      check_value("each clear taken once", taken_clears - taken_before, 1);
      check_value("each taken clear pulses once", clear_pulses - pulses_before, 1);
    end
    ring_write(4'h1, 32'h0000_0001);
    settle;
    check_registers("register after clear sweep");

    // Two control writes in consecutive ring cycles
    $display("ring: two control writes in consecutive cycles");
    single_clear_pairs   = 0;
    double_clear_pairs   = 0;
    pair_load_collisions = 0;
    for (step = 0; step < 24; step = step + 1) begin
      soft_first    = step[0];
      pulses_before = clear_pulses;
      taken_before  = taken_clears;
      offset        = write_load_collisions;
      ring_cycles(step % 8);
      post(1'b1, 1'b1, 1'b0, 5'd0, 4'h1, {30'd0, 1'b1, soft_first});
      post(1'b1, 1'b1, 1'b0, 5'd0, 4'h1, {30'd0, 1'b1, ~soft_first});
      seq_b = last_seq;
      wait_result(seq_b);
      check_true("second write served in the next cycle", result_cycle[seq_b] == result_cycle[seq_b - 1] + 1);
      if (write_load_collisions != offset)
        pair_load_collisions = pair_load_collisions + 1;
      wait (pending_clears == 0 && clear_busy === 1'b0);
      settle;
      check_true("both clears performed", clear_pulses - pulses_before >= 1 &&
                 clear_pulses - pulses_before == taken_clears - taken_before);
      if (clear_pulses - pulses_before == 1)
        single_clear_pairs = single_clear_pairs + 1;
      else
        double_clear_pairs = double_clear_pairs + 1;
      check_true("soft-aided setting of the second write wins", dsp_soft_enable === ~soft_first);
      ring_read(4'h1);
      check_value("CONTROL after two writes", read_result, {31'd0, ~soft_first});
    end
    $display("ring: %0d pairs with one transfer, %0d with two, %0d met a control load",
             single_clear_pairs, double_clear_pairs, pair_load_collisions);
    check_true("a pair was split over two transfers", double_clear_pairs > 0);
    check_true("a pair met a control load", pair_load_collisions > 0);
    ring_write(4'h1, 32'h0000_0001);
    settle;

    // Ring reset alone, at every phase of both handshakes
    $display("ring: ring reset in mid-transfer");
    for (step = 0; step < 24; step = step + 1) begin
      make_random_status;
      dsp_poke(random_word);
      ring_write(4'h1, {31'd0, 1'b0});
      settle;
      dsp_expected = dsp_status[147:0];
      check_true("ring copy current before ring reset", status_word[147:0] === dsp_expected);
      if (step % 4 == 3)
        ring_write(4'h1, 32'h0000_0002);
      pulses_before = clear_pulses;
      stream_reads  = 1'b1;
      case (step % 4)
        0: begin
          @(posedge u_cdc.control_request);
          ring_cycles(step / 4);
          @(negedge ring_clk);
        end
        1: @(posedge u_cdc.control_acknowledge);
        2: @(negedge u_cdc.control_acknowledge);
        default: begin
          @(negedge u_cdc.control_request);
          ring_cycles(step / 8);
          @(negedge ring_clk);
        end
      endcase
      ring_rst_n = 1'b0;
      post(1'b1, 1'b1, 1'b0, 5'd0, 4'h1, 32'h0000_0000);
      post(1'b1, 1'b1, 1'b0, 5'd0, 4'h1, 32'h0000_0000);
      seq_a = last_seq;
      wait_result(seq_a);
      check_true("control write in cycle a+2 ignored", result_valid[seq_a] == 1'b0 && result_low[seq_a] == 2);
      hold = 4 + step % 5;
      while (ring_low_edges < hold) begin
        @(negedge ring_clk);
      end
      ring_rst_n = 1'b1;
      while (ring_index != 4) begin
        @(posedge ring_clk);
        #1;
      end
      post(1'b1, 1'b0, 1'b0, 5'd0, 4'h0, 32'h5555_5555);
      seq_a = last_seq;
      post(1'b1, 1'b0, 1'b0, 5'd0, 4'h0, 32'h5555_5555);
      seq_b = last_seq;
      post(1'b1, 1'b0, 1'b0, 5'd0, 4'h3, 32'h5555_5555);
      seq_c = last_seq;
      wait_result(seq_c);
      stream_reads = 1'b0;
      check_true("ring word in cycle 5 dropped", result_cycle[seq_a] == 5 &&
                 {result_valid[seq_a], result_write[seq_a], result_done[seq_a], result_hop[seq_a],
                  result_addr[seq_a], result_data[seq_a]} == 44'd0);
      check_true("ring word in cycle 6 served", result_cycle[seq_b] == 6 && result_valid[seq_b] &&
                 result_done[seq_b] && result_data[seq_b] == BLOCK_ID);
      if (step % 4 != 3)
        check_value("ring copy of the status kept through ring reset", result_data[seq_c], dsp_expected[31:0]);
      ring_read(4'h1);
      check_value("CONTROL returns to 1 after ring reset", read_result, 32'h0000_0001);
      settle;
      check_true("ring reset leaves the DSP counters alone", clear_pulses - pulses_before <= ((step % 4 == 3) ? 1 : 0));
      resync_accounting;
      check_registers("register after ring reset");
    end
    $display("ring: ring resets met control request and acknowledge 00 %0d, 10 %0d, 11 %0d, 01 %0d times",
             ring_source_states[0], ring_source_states[2], ring_source_states[3], ring_source_states[1]);
    $display("ring: ring resets met synchronized status request and acknowledge 00 %0d, 10 %0d, 11 %0d, 01 %0d times",
             ring_dest_states[0], ring_dest_states[2], ring_dest_states[3], ring_dest_states[1]);

    // DSP reset alone, at every phase of both handshakes
    $display("ring: DSP reset in mid-transfer");
    for (step = 0; step < 48; step = step + 1) begin
      ring_write(4'h1, 32'h0000_0000);
      make_random_status;
      dsp_poke(random_word);
      if (step % 8 == 4)
        set_counting(1'b1);
      settle;
      if (step % 4 == 2)
        ring_write(4'h1, 32'h0000_0002);
      before_decoded = status_word[31:0];
      case (step % 4)
        0: begin
          @(posedge u_cdc.status_request);
          #((step / 4) * 613);
        end
        1: begin
          @(posedge u_cdc.status_acknowledge);
          #((step / 4) * 97);
        end
        2: begin
          @(negedge u_cdc.status_acknowledge);
          #((step / 4) * 97);
        end
        default: begin
          @(negedge u_cdc.status_request);
          #((step / 4) * 613);
        end
      endcase
      dsp_rst_n = 1'b0;
      if (step % 2 == 1) begin
        ring_cycles(5);
        ring_read(4'h2);
        check_value("STATUS bit 0 reads 1 during DSP reset", {31'd0, read_result[0]}, 32'd1);
        ring_read(4'h3);
        check_value("ring keeps its status copy during DSP reset", read_result, before_decoded);
        @(negedge dsp_clk);
        dsp_rst_n = 1'b1;
      end else begin
        hold = 4 + step % 7;
        while (dsp_low_edges < hold)
          @(negedge dsp_clk);
        dsp_rst_n = 1'b1;
      end
      wait (dsp_ready === 1'b1);
      seq_a   = status_captures;
      latency = $time;
      wait (status_captures > seq_a);
      check_true("first status transfer after DSP reset within 20 ring cycles", $time - latency <= 20 * RING_PERIOD);
      #1;
      if (step % 8 != 4)
        check_true("first status transfer after DSP reset carries the reset status", status_word[147:0] === 148'd0);
      set_counting(1'b0);
      ring_cycles(20);
      check_true("DSP side retakes CONTROL after DSP reset", dsp_soft_enable === 1'b0);
      resync_accounting;
      check_registers("register after DSP reset");
    end
    $display("ring: DSP resets met status request and acknowledge 00 %0d, 10 %0d, 11 %0d, 01 %0d times",
             dsp_source_states[0], dsp_source_states[2], dsp_source_states[3], dsp_source_states[1]);
    $display("ring: DSP resets met synchronized control request and acknowledge 00 %0d, 10 %0d, 11 %0d, 01 %0d times",
             dsp_dest_states[0], dsp_dest_states[2], dsp_dest_states[3], dsp_dest_states[1]);
    $display("ring: %0d DSP resets met a status request already synchronized on the ring side",
             dsp_reset_in_capture);
    for (step = 0; step < 4; step = step + 1) begin
      check_true("every control handshake state met by a ring reset", ring_source_states[step] > 0);
      check_true("every status handshake state met by a DSP reset", dsp_source_states[step] > 0);
    end

    // Summary
    ring_write(4'h1, 32'h0000_0001);
    settle;
    check_registers("register at the end");
    $display("ring: %0d control and %0d status transfers, %0d clear pulses, %0d writes met a control load",
             control_captures, status_captures, clear_pulses, write_load_collisions);
    $display("ring: CONTROL bit 1 checked high %0d times and low %0d times", control_reads_high, control_reads_low);
    check_true("ring ready timing checked", ring_ready_checks > 0);
    check_true("DSP ready timing checked", dsp_ready_checks > 0);
    check_true("read met a status capture", read_capture_collisions > 0);
    check_true("colliding write followed to the next load", collision_follow_ups > 0);
    check_true("DSP reset met a synchronized status request", dsp_reset_in_capture > 0);
    check_true("write met a control load", write_load_collisions > 0);
    check_true("no handshake stall", stalls == 0);
    $display("ring: %0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $fatal(1, "ring: unit test failed");
    $finish;
  end

  // Stop a hung run
  initial begin
    #50_000_000;
    $display("ring: time-out");
    $display("ring: %0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "ring: unit test timed out");
  end

endmodule
