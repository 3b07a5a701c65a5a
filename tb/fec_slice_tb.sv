// fec_slice top-level testbench
`timescale 1ns/1ps

module fec_slice_tb;

  // Case sets
  localparam int SET_WORKLOAD = 0;
  localparam int SET_RANDOM = 1;
  localparam int SET_HARD = 2;
  localparam int SET_DIRECTED = 3;
  localparam int SET_DIRECTED_OFF = 4;
  localparam int SET_TARGETED = 5;
  localparam int SETS = 6;
  localparam int FRAMES = 30;
  localparam int BUILT = 9;
  localparam int TABLE_FRAMES = FRAMES + BUILT;
  localparam int BEATS = 1024;
  localparam int ROWS = 239;
  localparam int SPACING = 1536;

  // Register map
  localparam logic [3:0] ADDR_ID = 4'h0;
  localparam logic [3:0] ADDR_CONTROL = 4'h1;
  localparam logic [3:0] ADDR_STATUS = 4'h2;
  localparam logic [3:0] ADDR_FRAMES_DECODED = 4'h3;
  localparam logic [3:0] ADDR_FRAMES_FAILED = 4'h4;
  localparam logic [3:0] ADDR_CORRECTIONS = 4'h5;
  localparam logic [3:0] ADDR_FRAMING_ERRORS = 4'h6;
  localparam logic [3:0] ADDR_LAST_COUNTS = 4'h7;

  // Ring word checking classes
  localparam int RING_VOID = 0;
  localparam int RING_DEAD = 1;
  localparam int RING_JUDGE = 2;

  localparam int QUEUE = 64;
  localparam int REQUESTS = 1024;

  // Design ports
  logic dsp_clk = 1'b0;
  logic dsp_rst_n;
  logic dm_valid;
  logic dm_sof;
  logic [63:0] dm_hard;
  logic [127:0] dm_rel;
  wire out_valid;
  wire out_sof;
  wire out_eof;
  wire [238:0] out_data;
  logic ring_clk = 1'b0;
  logic ring_rst_n;
  logic ring_in_valid;
  logic ring_in_write;
  logic ring_in_done;
  logic [4:0] ring_in_hop;
  logic [3:0] ring_in_addr;
  logic [31:0] ring_in_data;
  wire ring_out_valid;
  wire ring_out_write;
  wire ring_out_done;
  wire [4:0] ring_out_hop;
  wire [3:0] ring_out_addr;
  wire [31:0] ring_out_data;
  logic scan_en;
  logic [15:0] scan_in;
  wire [15:0] scan_out;

  fec_slice dut (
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
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Case tables
  logic [191:0] beat_table [0:TABLE_FRAMES*BEATS-1];
  logic [239:0] row_table [0:TABLE_FRAMES*ROWS-1];
  logic [63:0] result_table [0:TABLE_FRAMES-1];
  logic [31:0] config_table [0:SETS-1];

  // Frames built on the all-zero codeword
  localparam int BUILT_SINGLE = 0;
  localparam int BUILT_DOUBLE = 1;
  localparam int BUILT_DOUBLE_OTHER = 2;
  localparam int BUILT_SQUARES = 3;
  localparam int BUILT_ROW_ONLY = 4;
  localparam int BUILT_DOUBLE_THIRD = 5;
  localparam int BUILT_DOUBLE_FOURTH = 6;
  localparam int BUILT_PAIR_ON = 7;
  localparam int BUILT_PAIR_OFF = 8;
  logic [255:0] built_hard [0:255];
  logic [511:0] built_rel [0:255];

  // Run control
  string test_name;
  real period_ns;
  int errors;
  longint watchdog_cycles;
  longint cycle;
  longint ring_cycle;
  longint random_state;
  int column_decoders;
  int latency_k;

  // DSP reset timeline and output judging
  bit judge_outputs;
  longint judge_from;
  longint reset_at;
  bit flush_pending;

  // Frames expected at the output, in order
  int queue_frame [0:QUEUE-1];
  int queue_alternate [0:QUEUE-1];
  int next_alternate;
  longint queue_last [0:QUEUE-1];
  int queue_head;
  int queue_tail;
  int out_row;
  int out_frame;
  int out_alternate;
  bit out_primary_match;
  bit out_alternate_match;
  int left_frame [0:QUEUE-1];
  bit have_previous_sof;
  longint previous_sof;
  int latency_checked;
  int frames_out;
  longint sof_log [0:QUEUE-1];
  int sof_count;

  // Expected DSP counters and status
  int unsigned expected_decoded;
  int unsigned expected_failed;
  int unsigned expected_corrections;
  int unsigned expected_framing;
  logic [31:0] expected_last;
  logic [1:0] expected_sequence;
  bit expected_soft;
  longint soft_changed;
  bit framing_checked;
  bit corrections_loose;
  bit counters_by_run;
  int trials_judged;
  int trials_near;
  int trials_taken;
  int check_epoch;

  // Counter checks after each frame
  int check_requested;
  int check_served;
  int check_frame [0:QUEUE-1];
  int check_epochs [0:QUEUE-1];
  int checks_full;
  int checks_partial;

  // Ring requests
  logic [43:0] request_word [0:REQUESTS-1];
  logic [43:0] request_result [0:REQUESTS-1];
  bit request_done [0:REQUESTS-1];
  int request_head;
  int request_tail;
  logic [43:0] timed_word [0:15];
  logic [43:0] timed_result [0:15];
  bit timed_armed [0:15];
  bit timed_done [0:15];

  // Ring driver state
  int ring_reset_left;
  int ring_asserted;
  int ring_release;
  bit ring_ready;
  bit ring_ready_once;
  bit ring_junk;
  bit ring_flood;
  logic [43:0] last_word;
  int last_kind;
  int last_ticket;
  int last_timed;

  // Helpers
  task automatic fail(input string text);
    errors++;
    $display("BENCH FAIL %s: %s (dsp cycle %0d, ring cycle %0d)", test_name, text, cycle, ring_cycle);
    if (errors >= 6) begin
      $display("too many failures, stopping");
      $finish;
    end
  endtask

  task automatic note(input string text);
    $display("[%0d] %s: %s", cycle, test_name, text);
  endtask

  function automatic logic [31:0] random32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[47:16];
  endfunction

  function automatic int set_first(input int set);
    case (set)
      SET_WORKLOAD: return 0;
      SET_RANDOM: return 6;
      SET_HARD: return 12;
      SET_DIRECTED: return 15;
      SET_DIRECTED_OFF: return 23;
      default: return 25;
    endcase
  endfunction

  function automatic int set_frames(input int set);
    case (set)
      SET_WORKLOAD: return 6;
      SET_RANDOM: return 6;
      SET_HARD: return 3;
      SET_DIRECTED: return 8;
      SET_DIRECTED_OFF: return 2;
      default: return 5;
    endcase
  endfunction

  function automatic string set_name(input int set);
    case (set)
      SET_WORKLOAD: return "workload";
      SET_RANDOM: return "random";
      SET_HARD: return "hard";
      SET_DIRECTED: return "directed";
      SET_DIRECTED_OFF: return "directed_off";
      default: return "targeted";
    endcase
  endfunction

  function automatic string frame_name(input int frame);
    if (frame >= FRAMES)
      return $sformatf("built/%0d", frame - FRAMES);
    for (int set = SETS - 1; set >= 0; set--)
      if (frame >= set_first(set))
        return $sformatf("%s/%0d", set_name(set), frame - set_first(set));
    return "?";
  endfunction

  function automatic logic [31:0] last_counts_of(input int frame);
    return {7'd0, result_table[frame][24:16], 7'd0, result_table[frame][8:0]};
  endfunction

  function automatic logic [31:0] status_word(input bit busy, input bit soft_on, input logic [1:0] sequence_value);
    return {28'd0, sequence_value, soft_on, busy};
  endfunction

  function automatic logic [43:0] ring_word(input bit valid, input bit write, input bit done, input logic [4:0] hop,
                                            input logic [3:0] addr, input logic [31:0] data);
    return {valid, write, done, hop, addr, data};
  endfunction

  // Load the case files
  task automatic load_cases;
    for (int set = 0; set < SETS; set++) begin
      string stem;
      stem = {"tests/cases/", set_name(set)};
      config_table[set] = '0;
      $readmemh({stem, ".in.hex"}, beat_table, set_first(set) * BEATS);
      $readmemh({stem, ".out.hex"}, row_table, set_first(set) * ROWS);
      $readmemh({stem, ".res.hex"}, result_table, set_first(set));
      $readmemh({stem, ".cfg.hex"}, config_table, set);
      if (config_table[set][15:0] != 16'(set_frames(set)))
        fail($sformatf("case set %s holds %0d frames, %0d expected", set_name(set), config_table[set][15:0], set_frames(set)));
      for (int frame = set_first(set); frame < set_first(set) + set_frames(set); frame++) begin
        if ((result_table[frame] & 64'h0000_0000_7E00_FE00) != 0)
          fail($sformatf("result word of %s has bits outside its fields", frame_name(frame)));
        for (int row = 0; row < ROWS; row++)
          if (row_table[frame * ROWS + row][239])
            fail($sformatf("expected row %0d of %s has bit 239 set", row, frame_name(frame)));
      end
    end
    note("case files loaded");
  endtask

  // Place an error in a frame built on the all-zero codeword
  task automatic built_error(input int row, input int column);
    built_hard[row & 255][column & 255] = 1'b1;
  endtask

  // Build a frame whose outcome follows from the decoding rules alone
  task automatic build_frame(input int kind);
    int slot;
    int row;
    int column;
    logic [63:0] result;
    slot = FRAMES + kind;
    for (int r = 0; r < 256; r++) begin
      built_hard[r] = '0;
      for (int w = 0; w < 16; w++)
        built_rel[r][32 * w +: 32] = random32();
    end
    case (kind)

      // One error in every column (two in two columns), rows of exactly three errors
      BUILT_SINGLE: begin
        for (int s = 0; s < 258; s++)
          built_error(97 * (s / 3) + 13, 45 * s + 7);
        result = {32'd258, 32'd0};
      end

      // Two errors in every column, rows of three errors and one row of two
      BUILT_DOUBLE: begin
        for (int s = 0; s < 512; s++)
          built_error(89 * (s / 3) + 5, 109 * s + 31);
        result = {32'd512, 32'd0};
      end
      BUILT_DOUBLE_OTHER: begin
        for (int s = 0; s < 512; s++)
          built_error(61 * (s / 3) + 200, 77 * s + 140);
        result = {32'd512, 32'd0};
      end
      BUILT_DOUBLE_THIRD: begin
        for (int s = 0; s < 512; s++)
          built_error(149 * (s / 3) + 77, 53 * s + 9);
        result = {32'd512, 32'd0};
      end
      BUILT_DOUBLE_FOURTH: begin
        for (int s = 0; s < 512; s++)
          built_error(35 * (s / 3) + 250, 181 * s + 222);
        result = {32'd512, 32'd0};
      end

      // Squares of 3 x 3 errors that only the soft-aided flip breaks. In each row the square's own error holds
      // the lowest reliability (0, 1 or 2 by square), ties with it lie only at higher positions and everything
      // else is one higher, so iteration 2 flips exactly the own errors and column pass 2 corrects the rest
      BUILT_SQUARES: begin
        for (int k = 0; k < 85; k++) begin
          logic [1:0] level;
          int square [0:2];
          level = 2'(k % 3);
          for (int j = 0; j < 3; j++)
            square[j] = (83 * (3 * k + j) + 200) & 255;
          for (int i = 0; i < 3; i++) begin
            row = (151 * (3 * k + i) + 3) & 255;
            for (int c = 0; c < 256; c++)
              if (c > square[i] && c % 4 == 1 && c != square[0] && c != square[1] && c != square[2])
                built_rel[row][2 * c +: 2] = level;
              else
                built_rel[row][2 * c +: 2] = level + 2'd1;
            built_rel[row][2 * square[i] +: 2] = level;
            for (int j = 0; j < 3; j++)
              built_error(row, square[j]);
          end
        end
        result = {32'd765, 32'd0};
      end

      // Rows 38, 58, 82, 101, 125 and 166 form a weight-6 codeword of the component code, so the three columns
      // decode clean while the six rows fail every pass and the frame leaves failing on its rows alone
      BUILT_ROW_ONLY: begin
        for (int c = 0; c < 3; c++) begin
          column = (c == 0) ? 17 : (c == 1) ? 120 : 230;
          built_error(38, column);
          built_error(58, column);
          built_error(82, column);
          built_error(101, column);
          built_error(125, column);
          built_error(166, column);
        end
        result = {32'd0, 1'b1, 6'd0, 9'd6, 7'd0, 9'd0};
      end
      // One 3 x 3 square, decoded with and without the soft-aided step. Each square row holds 0 at its own error
      // and 3 at the other two, so the second row pass flips exactly the square and column pass 2 clears the rest
      BUILT_PAIR_ON, BUILT_PAIR_OFF: begin
        for (int i = 0; i < 3; i++) begin
          row = 70 * (i + 1);
          for (int j = 0; j < 3; j++) begin
            column = (j == 0) ? 33 : (j == 1) ? 99 : 180;
            built_error(row, column);
            built_rel[row][2 * column +: 2] = (i == j) ? 2'd0 : 2'd3;
          end
        end
        result = (kind == BUILT_PAIR_ON) ? {32'd9, 32'd0} : {32'd0, 1'b1, 6'd0, 9'd3, 7'd0, 9'd3};
      end
      default: begin
        fail($sformatf("no frame of kind %0d", kind));
        result = '0;
      end
    endcase

    // Pack the beats and the expected rows
    for (int r = 0; r < 256; r++)
      for (int q = 0; q < 4; q++)
        beat_table[slot * BEATS + 4 * r + q] = {built_rel[r][128 * q +: 128], built_hard[r][64 * q +: 64]};
    for (int r = 0; r < ROWS; r++)
      row_table[slot * ROWS + r] = (kind == BUILT_ROW_ONLY || kind == BUILT_PAIR_OFF) ? {1'b0, built_hard[r][238:0]} : '0;
    result_table[slot] = result;
  endtask

  // Clocks
  task automatic dsp_clock_loop;
    int period_ps;
    int high_ps;
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    high_ps = period_ps / 2;
    forever begin
      #((period_ps - high_ps) / 1000.0);
      dsp_clk = 1'b1;
      cycle = cycle + 1;
      if (cycle > watchdog_cycles) begin
        $display("BENCH FAIL %s: watchdog expired after %0d DSP cycles", test_name, cycle);
        $finish;
      end
      #0.1;
      dm_valid = 1'b0;
      dm_sof = 1'b0;
      dm_hard = '0;
      dm_rel = '0;
      #((high_ps - 100) / 1000.0);
      dsp_clk = 1'b0;
    end
  endtask

  task automatic ring_clock_loop;
    #1.313;
    forever begin
      #2.0;
      ring_clk = 1'b1;
      ring_cycle = ring_cycle + 1;
      #2.0;
      ring_clk = 1'b0;
    end
  endtask

  // Wait for the negative edge inside DSP cycle target
  task automatic at_cycle(input longint target);
    longint next;
    next = dsp_clk ? cycle : cycle + 1;
    if (target < next) begin
      fail($sformatf("schedule fell behind: cycle %0d wanted, %0d next", target, next));
      target = next;
    end
    repeat (target - next + 1) @(negedge dsp_clk);
  endtask

  function automatic longint next_cycle();
    return dsp_clk ? cycle : cycle + 1;
  endfunction

  task automatic ring_cycles(input int count);
    repeat (count) @(negedge ring_clk);
  endtask

  // Drive one beat of a frame in the current cycle
  task automatic drive_beat(input int frame, input int beat, input bit sof);
    logic [191:0] word;
    word = beat_table[frame * BEATS + beat];
    dm_valid = 1'b1;
    dm_sof = sof;
    dm_hard = word[63:0];
    dm_rel = word[191:64];
  endtask

  task automatic drive_junk;
    dm_valid = 1'b0;
    dm_sof = 1'b0;
    dm_hard = {random32(), random32()};
    dm_rel = {random32(), random32(), random32(), random32()};
  endtask

  task automatic expect_frame(input int frame, input longint last_beat);
    if (queue_tail - queue_head >= QUEUE) fail("expected-frame queue overflow");
    queue_frame[queue_tail % QUEUE] = frame;
    queue_last[queue_tail % QUEUE] = last_beat;
    queue_alternate[queue_tail % QUEUE] = next_alternate;
    next_alternate = -1;
    queue_tail++;
  endtask

  // Send beats 0 to beats-1 of a frame from cycle start; pattern 1 and 2 spread the valid cycles
  task automatic send_frame(input int frame, input longint start, input int beats, input int pattern, input bit complete,
                            output longint last_beat);
    longint at;
    at = start;
    for (int beat = 0; beat < beats; beat++) begin
      int gap;
      gap = 0;
      if (pattern == 1 && beat > 0 && beat % 8 == 0)
        gap = 3;
      if (pattern == 1 && beat == BEATS - 1)
        gap = 40;
      if (pattern == 2 && beat == 1)
        gap = 60;
      if (pattern == 2 && beat > 1 && beat % 3 == 0)
        gap = 1;
      for (int idle = 0; idle < gap; idle++) begin
        at_cycle(at);
        drive_junk();
        at++;
      end
      at_cycle(at);
      drive_beat(frame, beat, beat == 0);
      at++;
    end
    last_beat = at - 1;
    if (complete)
      expect_frame(frame, last_beat);
  endtask

  task automatic send_full(input int frame, input longint start);
    longint last_beat;
    send_frame(frame, start, BEATS, 0, 1'b1, last_beat);
    note($sformatf("frame %s loaded, last beat in cycle %0d", frame_name(frame), last_beat));
  endtask

  // Beats without a start of frame, each dropped and counted when no frame is loading
  task automatic send_stray(input longint start, input int count, input int frame);
    for (int beat = 0; beat < count; beat++) begin
      at_cycle(start + beat);
      drive_beat(frame, (beat + 7) % BEATS, 1'b0);
    end
  endtask

  task automatic send_sof_beat(input longint at, input int frame);
    at_cycle(at);
    drive_beat(frame, 0, 1'b1);
  endtask

  // Output monitor
  always @(negedge dsp_clk) begin : output_monitor
    if (judge_outputs && cycle >= judge_from)
      monitor_cycle();
  end

  task automatic monitor_cycle;
    logic [238:0] expected;
    if (cycle > reset_at && cycle < reset_at + 3)
      return;
    if (flush_pending && cycle >= reset_at + 3) begin
      flush_pending = 1'b0;
      queue_head = queue_tail;
      out_row = 0;
      have_previous_sof = 1'b0;
    end
    if (!out_valid) begin
      if (out_sof || out_eof || out_data != '0)
        fail($sformatf("out_valid low with out_sof %0b, out_eof %0b, %0d bits of out_data set", out_sof, out_eof, $countones(out_data)));
      if (out_row != 0) begin
        fail($sformatf("out_valid fell after row %0d of frame %s", out_row - 1, frame_name(out_frame)));
        out_row = 0;
      end
      return;
    end
    if (out_row == 0) begin
      if (queue_head == queue_tail) begin
        fail($sformatf("unexpected output row (out_sof %0b, out_eof %0b)", out_sof, out_eof));
        return;
      end
      out_frame = queue_frame[queue_head % QUEUE];
      out_alternate = queue_alternate[queue_head % QUEUE];
      out_primary_match = 1'b1;
      out_alternate_match = out_alternate >= 0;
      if (!out_sof)
        fail($sformatf("first row of %s without out_sof", frame_name(out_frame)));
      if (!have_previous_sof || queue_last[queue_head % QUEUE] >= previous_sof + 262) begin
        if (cycle != queue_last[queue_head % QUEUE] + latency_k)
          fail($sformatf("out_sof of %s in cycle %0d, %0d cycles after its last beat, expected %0d", frame_name(out_frame), cycle,
                         cycle - queue_last[queue_head % QUEUE], latency_k));
        else
          latency_checked++;
      end
      queue_head++;
      previous_sof = cycle;
      have_previous_sof = 1'b1;
      if (sof_count < QUEUE)
        sof_log[sof_count] = cycle;
      sof_count++;
    end else if (out_sof) begin
      fail($sformatf("out_sof with row %0d of %s", out_row, frame_name(out_frame)));
    end
    if (out_eof != (out_row == ROWS - 1))
      fail($sformatf("out_eof %0b with row %0d of %s", out_eof, out_row, frame_name(out_frame)));
    expected = row_table[out_frame * ROWS + out_row][238:0];

    // Judge a frame with two accepted outcomes as a whole
    if (out_alternate >= 0) begin
      if (out_data != expected)
        out_primary_match = 1'b0;
      if (out_data != row_table[out_alternate * ROWS + out_row][238:0])
        out_alternate_match = 1'b0;
      if (out_row == ROWS - 1 && !out_primary_match && !out_alternate_match)
        fail($sformatf("the output matches neither %s nor %s", frame_name(out_frame), frame_name(out_alternate)));
    end else if (out_data != expected) begin
      logic [238:0] difference;
      string where;
      int shown;
      difference = out_data ^ expected;
      where = "";
      shown = 0;
      for (int position = 0; position < ROWS && shown < 6; position++)
        if (difference[position]) begin
          where = {where, $sformatf(" %0d", position)};
          shown++;
        end
      fail($sformatf("row %0d of %s differs in %0d positions:%s", out_row, frame_name(out_frame), $countones(difference), where));
    end
    out_row++;
    if (out_row == ROWS) begin
      out_row = 0;
      frame_left((out_primary_match || !out_alternate_match) ? out_frame : out_alternate);
    end
  endtask

  task automatic frame_left(input int frame);
    logic [63:0] result;
    result = result_table[frame];
    expected_decoded++;
    expected_corrections += result[63:32];
    if (result[31]) begin
      expected_failed++;
      expected_sequence = (expected_sequence == 2'd3) ? 2'd1 : expected_sequence + 2'd1;
    end
    expected_last = last_counts_of(frame);
    left_frame[frames_out % QUEUE] = frame;
    frames_out++;
    if (result[31])
      note($sformatf("frame %s out, 239 rows match, leaves failing", frame_name(frame)));
    else
      note($sformatf("frame %s out, 239 rows match", frame_name(frame)));
    if (!counters_by_run) begin
      check_frame[check_requested % QUEUE] = frame;
      check_epochs[check_requested % QUEUE] = check_epoch;
      check_requested++;
    end
  endtask

  // Ring requests
  function automatic int ring_post(input logic [43:0] word);
    int ticket;
    ticket = request_tail;
    request_word[ticket % REQUESTS] = word;
    request_done[ticket % REQUESTS] = 1'b0;
    request_tail++;
    return ticket;
  endfunction

  task automatic ring_wait(input int ticket, output logic [43:0] word);
    int waited;
    waited = 0;
    while (!request_done[ticket % REQUESTS] && waited < 4000) begin
      @(negedge ring_clk);
      waited++;
    end
    if (!request_done[ticket % REQUESTS])
      fail("ring request never served");
    word = request_result[ticket % REQUESTS];
  endtask

  function automatic int post_read(input logic [3:0] addr);
    return ring_post(ring_word(1'b1, 1'b0, 1'b0, 5'd0, addr, random32()));
  endfunction

  function automatic int post_write(input logic [3:0] addr, input logic [31:0] data);
    return ring_post(ring_word(1'b1, 1'b1, 1'b0, 5'd0, addr, data));
  endfunction

  task automatic ring_read(input logic [3:0] addr, output logic [31:0] data);
    logic [43:0] word;
    ring_wait(post_read(addr), word);
    data = word[31:0];
  endtask

  task automatic ring_write(input logic [3:0] addr, input logic [31:0] data);
    logic [43:0] word;
    ring_wait(post_write(addr, data), word);
  endtask

  task automatic check_value(input string what, input logic [31:0] seen, input logic [31:0] expected);
    if (seen !== expected)
      fail($sformatf("%s reads 0x%08h, expected 0x%08h", what, seen, expected));
  endtask

  task automatic expect_register(input logic [3:0] addr, input logic [31:0] expected, input string what);
    logic [31:0] data;
    ring_read(addr, data);
    check_value(what, data, expected);
  endtask

  // Write CONTROL without waiting; the soft-aided setting is judged once it has crossed
  task automatic post_control(input logic [31:0] value);
    void'(post_write(ADDR_CONTROL, value));
    expected_soft = value[0];
    soft_changed = ring_cycle;
  endtask

  // Wait until CONTROL bit 1 has fallen
  task automatic wait_clear_done(input logic [31:0] final_value);
    logic [31:0] data;
    int polls;
    polls = 0;
    do begin
      ring_read(ADDR_CONTROL, data);
      polls++;
    end while (data[1] && polls < 40);
    check_value("CONTROL after the counter clear", data, final_value);
  endtask

  // Forget DSP counters after a clear (the failed-frame sequence stays)
  task automatic counters_cleared;
    expected_decoded = 0;
    expected_failed = 0;
    expected_corrections = 0;
    expected_framing = 0;
    expected_last = '0;
    check_epoch++;
  endtask

  // Ring driver and checker, one word a ring cycle
  always @(negedge ring_clk) begin : ring_driver
    logic [43:0] seen;
    logic [43:0] word;
    int kind;
    int ticket;
    int timed;
    seen = {ring_out_valid, ring_out_write, ring_out_done, ring_out_hop, ring_out_addr, ring_out_data};
    if (last_kind == RING_JUDGE)
      ring_judge(last_word, seen);
    else if (last_kind == RING_DEAD && seen[43])
      fail("ring_out_valid high for a word sent while the ring node was in reset or not ready");
    if (last_ticket >= 0) begin
      request_result[last_ticket % REQUESTS] = seen;
      request_done[last_ticket % REQUESTS] = 1'b1;
    end
    if (last_timed >= 0) begin
      timed_result[last_timed] = seen;
      timed_done[last_timed] = 1'b1;
    end

    // Sequence the ring reset
    if (ring_reset_left > 0) begin
      if (ring_rst_n)
        ring_asserted = 0;
      else
        ring_asserted++;
      ring_rst_n = 1'b0;
      ring_reset_left--;
      ring_ready = 1'b0;
      kind = (!ring_ready_once || ring_asserted <= 1) ? RING_VOID : RING_DEAD;
    end else begin
      if (!ring_rst_n)
        ring_release = 0;
      else if (ring_release < 1000)
        ring_release++;
      ring_rst_n = 1'b1;
      if (ring_release >= 6) begin
        ring_ready = 1'b1;
        ring_ready_once = 1'b1;
      end
      kind = ring_ready ? RING_JUDGE : (ring_ready_once ? RING_DEAD : RING_VOID);
    end

    // Pick the word for this cycle
    ticket = -1;
    timed = -1;
    word = ring_junk ? ring_word(1'b0, random32() & 1, random32() & 1, random32(), random32(), random32()) : '0;
    if (ring_rst_n && ring_release < 16 && timed_armed[ring_release]) begin
      timed = ring_release;
      word = timed_word[timed];
      timed_armed[timed] = 1'b0;
    end else if (kind == RING_JUDGE && request_head != request_tail) begin
      ticket = request_head;
      word = request_word[ticket % REQUESTS];
      request_head++;
    end else if (kind == RING_DEAD && ring_flood) begin
      word = ring_word(1'b1, random32() & 1, 1'b0, 5'd0, random32() & 1, random32());
    end
    {ring_in_valid, ring_in_write, ring_in_done, ring_in_hop, ring_in_addr, ring_in_data} = word;
    last_word = word;
    last_kind = kind;
    last_ticket = ticket;
    last_timed = timed;
  end

  // One node: serve hop 0 words not yet done, pass the rest with hop less one, zero invalid words
  task automatic ring_judge(input logic [43:0] sent, input logic [43:0] seen);
    logic [43:0] expected;
    logic [43:0] mask;
    mask = '1;
    if (!sent[43]) begin
      expected = '0;
    end else if (sent[40:36] == 5'd0 && !sent[41]) begin
      expected = sent;
      expected[41] = 1'b1;
      if (!sent[42])
        mask[31:0] = '0;
    end else begin
      expected = sent;
      expected[40:36] = sent[40:36] - 5'd1;
    end
    if ((seen & mask) != (expected & mask))
      fail($sformatf("ring word in %h, out %h, expected %h (valid write done hop addr data)", sent, seen, expected));
  endtask

  // Per-frame counter check, 30 ring cycles after the frame's last row
  always @(negedge ring_clk) begin : counter_checker
    if (check_served != check_requested)
      counter_check(check_frame[check_served % QUEUE], check_epochs[check_served % QUEUE]);
  end

  task automatic counter_check(input int frame, input int epoch);
    int tickets [0:5];
    logic [43:0] words [0:5];
    bit quiet;
    logic [31:0] status_expected;
    ring_cycles(30);
    if (epoch == check_epoch) begin
      quiet = queue_head == queue_tail;
      tickets[0] = post_read(ADDR_LAST_COUNTS);
      tickets[1] = post_read(ADDR_CORRECTIONS);
      tickets[2] = post_read(ADDR_FRAMES_DECODED);
      tickets[3] = post_read(ADDR_FRAMES_FAILED);
      tickets[4] = post_read(ADDR_STATUS);
      tickets[5] = post_read(ADDR_FRAMING_ERRORS);
      for (int index = 0; index < 6; index++)
        ring_wait(tickets[index], words[index]);
      quiet = quiet && queue_head == queue_tail;
    end
    if (epoch == check_epoch) begin
      string tag;
      string exactness;
      tag = $sformatf("after %s", frame_name(frame));
      exactness = "";
      if (!quiet || corrections_loose)
        exactness = " (not judged exactly)";
      check_value({"LAST_COUNTS ", tag}, words[0][31:0], expected_last);
      if (quiet && !corrections_loose)
        check_value({"CORRECTIONS ", tag}, words[1][31:0], expected_corrections);
      else if (words[1][31:0] > expected_corrections)
        fail($sformatf("CORRECTIONS %s reads %0d, more than the %0d expected", tag, words[1][31:0], expected_corrections));
      check_value({"FRAMES_DECODED ", tag}, words[2][31:0], expected_decoded);
      check_value({"FRAMES_FAILED ", tag}, words[3][31:0], expected_failed);
      status_expected = status_word(1'b0, expected_soft, expected_sequence);
      if (ring_cycle - soft_changed < 60)
        status_expected[1] = words[4][1];
      check_value({"STATUS ", tag}, words[4][31:0], status_expected);
      if (framing_checked)
        check_value({"FRAMING_ERRORS ", tag}, words[5][31:0], expected_framing);
      if (quiet && !corrections_loose)
        checks_full++;
      else
        checks_partial++;
      note($sformatf("counters %s: decoded %0d, failed %0d, corrections %0d%s, last counts rows %0d columns %0d, status 0x%0h",
                     tag, words[2][31:0], words[3][31:0], words[1][31:0], exactness,
                     words[0][24:16], words[0][8:0], words[4][31:0]));
      corrections_loose = 1'b0;
    end
    check_served++;
  endtask

  // Wait until every expected frame has left and its counters were read
  task automatic wait_frames_out(input longint limit);
    longint deadline;
    deadline = cycle + limit;
    while ((queue_head != queue_tail || out_row != 0) && cycle < deadline)
      @(negedge dsp_clk);
    if (queue_head != queue_tail || out_row != 0)
      fail($sformatf("%0d frames still expected at the output", queue_tail - queue_head));
    deadline = cycle + 2000;
    while (check_served != check_requested && cycle < deadline)
      @(negedge dsp_clk);
  endtask

  // Read every counter and compare with the frames that left
  task automatic check_counters(input string when);
    expect_register(ADDR_FRAMES_DECODED, expected_decoded, {"FRAMES_DECODED ", when});
    expect_register(ADDR_FRAMES_FAILED, expected_failed, {"FRAMES_FAILED ", when});
    expect_register(ADDR_CORRECTIONS, expected_corrections, {"CORRECTIONS ", when});
    expect_register(ADDR_FRAMING_ERRORS, expected_framing, {"FRAMING_ERRORS ", when});
    expect_register(ADDR_STATUS, status_word(1'b0, expected_soft, expected_sequence), {"STATUS ", when});
    if (expected_decoded != 0)
      expect_register(ADDR_LAST_COUNTS, expected_last, {"LAST_COUNTS ", when});
    note($sformatf("counters %s: decoded %0d, failed %0d, corrections %0d, framing errors %0d", when, expected_decoded,
                   expected_failed, expected_corrections, expected_framing));
  endtask

  // DSP reset, asserted in one cycle and released in another
  task automatic dsp_reset_assert(input longint at);
    at_cycle(at);
    dsp_rst_n = 1'b0;
    reset_at = at;
    flush_pending = 1'b1;
    expected_decoded = 0;
    expected_failed = 0;
    expected_corrections = 0;
    expected_framing = 0;
    expected_last = '0;
    expected_sequence = 2'd0;
    check_epoch++;
    note("dsp_rst_n asserted");
  endtask

  task automatic dsp_reset_release(input longint at);
    at_cycle(at);
    dsp_rst_n = 1'b1;
    note("dsp_rst_n released");
  endtask

  // Power-up: both resets, the ring released first, then the status crossing settles
  task automatic power_up;
    at_cycle(40);
    dsp_rst_n = 1'b1;
    judge_from = 60;
    judge_outputs = 1'b1;
    while (!ring_ready || cycle < 60)
      @(negedge ring_clk);
    ring_cycles(24);
    note("both domains ready");
  endtask

  // Read ID and derive the latency of a frame from COL_DECODERS
  task automatic read_id;
    logic [31:0] id;
    ring_read(ADDR_ID, id);
    column_decoders = id[7:0];
    if (id[31:8] != 24'hFEC501 || column_decoders < 2 || column_decoders > 8) begin
      fail($sformatf("ID reads 0x%08h, expected 0xFEC501NN with NN from 2 to 8", id));
      column_decoders = 4;
    end
    latency_k = 3 * (275 + (256 + column_decoders - 1) / column_decoders) + 8;
    note($sformatf("ID 0x%08h: COL_DECODERS %0d, frame latency K %0d cycles", id, column_decoders, latency_k));
  endtask

  task automatic initial_checks;
    read_id();
    expect_register(ADDR_CONTROL, 32'h1, "CONTROL after reset");
    expect_register(ADDR_STATUS, status_word(1'b0, 1'b1, 2'd0), "STATUS after reset");
    expect_register(ADDR_FRAMES_DECODED, 0, "FRAMES_DECODED after reset");
    expect_register(ADDR_FRAMES_FAILED, 0, "FRAMES_FAILED after reset");
    expect_register(ADDR_CORRECTIONS, 0, "CORRECTIONS after reset");
    expect_register(ADDR_FRAMING_ERRORS, 0, "FRAMING_ERRORS after reset");
  endtask

  task automatic wait_soft_settled;
    ring_cycles(40);
  endtask

  // Frames of one or more sets at the minimum spacing, CONTROL written as each set's first frame starts
  task automatic run_sets(input int first_set, input int last_set);
    longint start;
    int frames;
    start = next_cycle() + 16;
    frames = 0;
    for (int set = first_set; set <= last_set; set++) begin
      note($sformatf("set %s: %0d frames, soft-aided step %0d", set_name(set), set_frames(set), config_table[set][16]));
      for (int index = 0; index < set_frames(set); index++) begin
        if (index == 0 && config_table[set][16] != expected_soft) begin
          at_cycle(start - 1);
          post_control({31'd0, config_table[set][16]});
        end
        send_full(set_first(set) + index, start);
        start += SPACING;
        frames++;
      end
    end
    wait_frames_out(3000);
    if (checks_full + checks_partial != frames)
      fail($sformatf("%0d of %0d frames had their counters read", checks_full + checks_partial, frames));
    if (latency_checked != frames)
      fail($sformatf("latency judged for %0d of %0d frames", latency_checked, frames));
    ring_cycles(10);
    check_counters("at the end");
  endtask

  // Run: sustained workload at the minimum spacing
  task automatic test_workload;
    real spacing;
    watchdog_cycles = 16000;
    framing_checked = 1'b1;
    power_up();
    initial_checks();
    run_sets(SET_WORKLOAD, SET_WORKLOAD);
    if (sof_count != set_frames(SET_WORKLOAD)) begin
      fail("workload frames missing at the output");
    end else begin
      spacing = real'(sof_log[sof_count - 1] - sof_log[0]) / real'(sof_count - 1);
      $display("FIGURE frame_cycles %0.1f", spacing);
      $display("coded throughput %0.2f Gb/s (65,536 bits every %0.1f cycles of %0.3f ns)", 65536.0 / (spacing * period_ns), spacing, period_ns);
    end
  endtask

  // Run: random and hard sets
  task automatic test_random;
    watchdog_cycles = 20000;
    framing_checked = 1'b1;
    power_up();
    initial_checks();
    run_sets(SET_RANDOM, SET_HARD);
  endtask

  // Run: directed and directed_off sets
  task automatic test_directed;
    watchdog_cycles = 21000;
    framing_checked = 1'b1;
    power_up();
    initial_checks();
    run_sets(SET_DIRECTED, SET_DIRECTED_OFF);
    if (result_table[set_first(SET_DIRECTED) + 4][8:0] != 9'd256)
      fail("directed frame 4 does not fail every column");
  endtask

  // Run: DSP reset alone, in a column pass, while loading and in an output pass
  task automatic test_dsp_reset;
    longint start;
    longint last_beat;
    longint assert_at;
    longint release_at;
    int during [0:3];
    int after [0:1];
    logic [43:0] word;
    int unsigned old_decoded;
    int unsigned old_failed;
    logic [1:0] old_sequence;
    int clean_first;
    int clean_second;
    int reload_frame;
    reload_frame = set_first(SET_DIRECTED_OFF);
    clean_first = set_first(SET_DIRECTED) + 5;
    clean_second = set_first(SET_DIRECTED) + 7;
    watchdog_cycles = 19000;
    framing_checked = 1'b1;
    power_up();
    initial_checks();

    // Reset in the first column pass of the second frame
    start = next_cycle() + 16;
    send_full(set_first(SET_WORKLOAD), start);
    send_frame(set_first(SET_WORKLOAD) + 1, start + SPACING, BEATS, 0, 1'b1, last_beat);
    assert_at = last_beat + 270 + ((256 + column_decoders - 1) / column_decoders + 6) / 2;
    while (check_served != check_requested || frames_out != 1)
      @(negedge dsp_clk);
    old_decoded = expected_decoded;
    old_failed = expected_failed;
    old_sequence = expected_sequence;
    dsp_reset_assert(assert_at);

    // Read status while the DSP side is in reset
    at_cycle(assert_at + 32);
    during[0] = post_read(ADDR_STATUS);
    during[1] = post_read(ADDR_FRAMES_DECODED);
    during[2] = post_read(ADDR_FRAMES_FAILED);
    during[3] = post_read(ADDR_FRAMING_ERRORS);

    // A start of frame in cycle 0 and a beat in cycle 19 are ignored, cycle 20 is taken
    release_at = assert_at + 64;
    dsp_reset_release(release_at);
    drive_beat(clean_first, 0, 1'b1);
    at_cycle(release_at + 2);
    after[0] = post_read(ADDR_STATUS);
    after[1] = post_read(ADDR_FRAMES_DECODED);
    at_cycle(release_at + 19);
    drive_beat(clean_first, 19, 1'b0);
    fork
      send_full(clean_first, release_at + 20);
      begin
        ring_wait(during[0], word);
        check_value("STATUS during DSP reset", word[31:0], status_word(1'b1, 1'b1, old_sequence));
        ring_wait(during[1], word);
        check_value("FRAMES_DECODED during DSP reset", word[31:0], old_decoded);
        ring_wait(during[2], word);
        check_value("FRAMES_FAILED during DSP reset", word[31:0], old_failed);
        ring_wait(during[3], word);
        check_value("FRAMING_ERRORS during DSP reset", word[31:0], 0);
        ring_wait(after[0], word);
        check_value("STATUS right after DSP reset", word[31:0], status_word(1'b1, 1'b1, old_sequence));
        ring_wait(after[1], word);
        check_value("FRAMES_DECODED right after DSP reset", word[31:0], old_decoded);
        note("status during and right after the reset keeps the last copy");
        while (cycle < release_at + 20)
          @(negedge dsp_clk);
        ring_cycles(30);
        check_counters("once the DSP side is ready");
      end
    join
    wait_frames_out(3000);

    // Reload of the soft-aided setting after a reset while loading, on a frame that decodes otherwise with the step on
    post_control(32'h0);
    wait_soft_settled();
    expect_register(ADDR_STATUS, status_word(1'b0, 1'b0, 2'd0), "STATUS with the soft-aided step off");
    start = next_cycle() + 16;
    send_frame(reload_frame, start, 500, 0, 1'b0, last_beat);
    dsp_reset_assert(start + 500);
    release_at = start + 505;
    dsp_reset_release(release_at);
    drive_beat(reload_frame, 0, 1'b1);
    for (int beat = 1; beat < 20; beat++) begin
      at_cycle(release_at + beat);
      drive_beat(reload_frame, beat, 1'b0);
    end
    fork
      send_full(reload_frame, release_at + 20);
      begin
        ring_cycles(30);
        check_counters("after a reset while loading, soft-aided step reloaded off");
      end
    join
    wait_frames_out(3000);

    // Reset in the middle of an output pass
    start = next_cycle() + 16;
    send_full(set_first(SET_HARD) + 1, start);
    while (!(out_row >= 100 && out_frame == set_first(SET_HARD) + 1))
      @(negedge dsp_clk);
    assert_at = next_cycle();
    dsp_reset_assert(assert_at);
    dsp_reset_release(assert_at + 4);
    send_full(clean_second, assert_at + 24);
    wait_frames_out(3000);
    if (frames_out != 4)
      fail($sformatf("%0d frames left, 4 expected", frames_out));
    ring_cycles(10);
    check_counters("at the end");
  endtask

  // Run: ring reset alone while a frame decodes
  task automatic test_ring_reset;
    longint start;
    longint last_beat;
    int unsigned kept_decoded;
    watchdog_cycles = 9000;
    framing_checked = 1'b1;
    power_up();
    initial_checks();

    // Clear once and turn the soft-aided step off
    void'(post_write(ADDR_CONTROL, 32'h2));
    expected_soft = 1'b0;
    soft_changed = ring_cycle;
    counters_cleared();
    wait_clear_done(32'h0);
    wait_soft_settled();
    check_counters("after a clear");

    // Two hard frames, the ring reset while the second decodes, then a frame that needs the soft-aided step
    start = next_cycle() + 16;
    send_full(set_first(SET_HARD), start);
    send_frame(set_first(SET_HARD) + 1, start + SPACING, BEATS, 0, 1'b1, last_beat);
    fork
      send_full(set_first(SET_WORKLOAD) + 4, start + 2 * SPACING);
      begin
        at_cycle(last_beat + 400);
        while (check_served != check_requested || frames_out != 1)
          @(negedge ring_clk);
        kept_decoded = expected_decoded;
        timed_word[3] = ring_word(1'b1, 1'b0, 1'b0, 5'd0, ADDR_STATUS, 0);
        timed_word[5] = ring_word(1'b1, 1'b1, 1'b0, 5'd0, ADDR_CONTROL, 32'h0);
        timed_word[6] = ring_word(1'b1, 1'b0, 1'b0, 5'd0, ADDR_CONTROL, 0);
        timed_word[7] = ring_word(1'b1, 1'b0, 1'b0, 5'd0, ADDR_FRAMES_DECODED, 0);
        for (int index = 3; index <= 7; index++) begin
          timed_armed[index] = index != 4;
          timed_done[index] = 1'b0;
        end
        ring_flood = 1'b1;
        ring_reset_left = 6;
        note("ring_rst_n asserted for 6 ring cycles");
        while (!timed_done[7])
          @(negedge ring_clk);
        ring_flood = 1'b0;
        expected_soft = 1'b1;
        soft_changed = ring_cycle;
        if (timed_result[3][43] || timed_result[5][43])
          fail("a ring word before cycle 6 after the ring reset was served");
        if (!timed_result[6][41])
          fail("the ring word in cycle 6 after the ring reset was not served");
        check_value("CONTROL in cycle 6 after the ring reset", timed_result[6][31:0], 32'h1);
        check_value("FRAMES_DECODED after the ring reset", timed_result[7][31:0], kept_decoded);
        note("ring word in cycle 5 dropped, cycle 6 served, CONTROL back to 0x1");
        ring_cycles(30);
        expect_register(ADDR_CONTROL, 32'h1, "CONTROL after the ring reset");
        expect_register(ADDR_FRAMES_DECODED, kept_decoded, "FRAMES_DECODED after the ring reset");
        expect_register(ADDR_LAST_COUNTS, expected_last, "LAST_COUNTS after the ring reset");
        expect_register(ADDR_STATUS, status_word(1'b0, 1'b1, expected_sequence), "STATUS after the ring reset");
      end
    join
    wait_frames_out(3000);
    ring_cycles(10);
    check_counters("at the end, no clear from the ring reset");
  endtask

  // Run: input protocol errors and the framing-error count
  task automatic test_framing;
    longint start;
    longint last_beat;
    int frame;
    watchdog_cycles = 16000;
    framing_checked = 1'b0;
    frame = set_first(SET_RANDOM);
    power_up();
    initial_checks();
    start = next_cycle() + 16;

    // Good frame, then early starts of frame and stray beats
    send_full(frame, start);
    send_sof_beat(start + 1100, frame + 1);
    send_stray(start + 1101, 3, frame + 1);
    send_sof_beat(start + 1535, frame + 1);
    expected_framing += 5;
    note("early starts of frame at 1,100 and 1,535 cycles, three stray beats");

    // Short frame aborted by a start of frame that is itself rejected
    send_frame(frame + 1, start + 1536, 500, 0, 1'b0, last_beat);
    send_sof_beat(start + 2136, frame + 1);
    expected_framing += 2;
    note("short frame of 500 beats aborted by a rejected start of frame");

    // Good frame into the same copy, ten beats too long
    send_full(frame + 1, start + 3072);
    send_stray(start + 4096, 10, frame + 1);
    expected_framing += 10;
    note("frame followed by ten extra beats");
    fork
      begin
        ring_cycles(30);
        expect_register(ADDR_FRAMING_ERRORS, expected_framing, "FRAMING_ERRORS after the long frame");
      end
    join_none

    // Start of frame at beat 1,000, then a good frame
    send_frame(frame + 2, start + 4608, 1000, 0, 1'b0, last_beat);
    send_sof_beat(start + 5608, frame + 2);
    expected_framing += 2;
    note("start of frame at beat 1,000 of a frame");
    send_full(frame + 2, start + 6144);

    // Short frame aborted by an accepted start of frame
    send_frame(frame + 3, start + 7680, 300, 0, 1'b0, last_beat);
    send_full(frame + 3, start + 9216);
    expected_framing += 1;
    note("short frame of 300 beats aborted by a good frame");
    wait_frames_out(3000);
    if (frames_out != 4)
      fail($sformatf("%0d frames left, 4 expected", frames_out));
    ring_cycles(10);
    check_counters("at the end");
  endtask

  // Run: register ring
  task automatic test_ring;
    longint start;
    longint last_beat;
    logic [31:0] id;
    int ticket;
    logic [43:0] word;
    watchdog_cycles = 11000;
    framing_checked = 1'b0;
    power_up();
    initial_checks();
    ring_read(ADDR_ID, id);
    ring_junk = 1'b1;

    // Reserved addresses
    for (int addr = 8; addr < 16; addr++)
      expect_register(4'(addr), 0, $sformatf("reserved register 0x%0h", addr));

    // Words for other nodes, done words and invalid words pass
    for (int index = 0; index < 24; index++) begin
      logic [4:0] hop;
      hop = (index < 8) ? 5'd0 : 5'(1 + random32() % 31);
      void'(ring_post(ring_word(1'b1, random32() & 1, index < 8 || (random32() & 1), hop, index % 3 == 0 ? ADDR_CONTROL : 4'(random32()), random32())));
    end
    ring_cycles(40);
    expect_register(ADDR_CONTROL, 32'h1, "CONTROL after words for other nodes");
    note("words for other nodes, done words and invalid words checked");

    // Writes to read-only registers have no effect
    for (int addr = 0; addr < 16; addr++)
      if (addr != ADDR_CONTROL)
        ring_write(4'(addr), random32());
    expect_register(ADDR_ID, id, "ID after a write");
    expect_register(ADDR_STATUS, status_word(1'b0, 1'b1, 2'd0), "STATUS after a write");
    for (int addr = 3; addr < 16; addr++)
      if (addr != ADDR_LAST_COUNTS)
        expect_register(4'(addr), 0, $sformatf("register 0x%0h after a write", addr));
    note("writes to read-only registers ignored");

    // CONTROL write and read back
    ring_write(ADDR_CONTROL, 32'h0);
    expected_soft = 1'b0;
    expect_register(ADDR_CONTROL, 32'h0, "CONTROL after writing 0");
    wait_soft_settled();
    expect_register(ADDR_STATUS, status_word(1'b0, 1'b0, 2'd0), "STATUS with the soft-aided step off");
    ring_write(ADDR_CONTROL, 32'h1);
    expected_soft = 1'b1;
    expect_register(ADDR_CONTROL, 32'h1, "CONTROL after writing 1");
    wait_soft_settled();
    expect_register(ADDR_STATUS, status_word(1'b0, 1'b1, 2'd0), "STATUS with the soft-aided step on");

    // Counter clear with no frames flowing
    send_stray(next_cycle() + 4, 7, 0);
    expected_framing = 7;
    ring_cycles(30);
    check_counters("after seven stray beats");
    void'(post_write(ADDR_CONTROL, 32'h3));
    ticket = post_read(ADDR_CONTROL);
    ring_wait(ticket, word);
    check_value("CONTROL right after a clear", word[31:0], 32'h3);
    counters_cleared();
    wait_clear_done(32'h1);
    ring_cycles(30);
    check_counters("after a clear with no frames");
    expect_register(ADDR_LAST_COUNTS, 0, "LAST_COUNTS after a clear");

    // Two CONTROL writes in consecutive ring words
    check_pair(32'h3, 32'h3, 5);
    check_pair(32'h3, 32'h0, 4);
    check_pair(32'h2, 32'h1, 3);

    // Clear while a frame loads, then while the next one decodes
    send_stray(next_cycle() + 4, 6, 0);
    expected_framing = 6;
    framing_checked = 1'b1;
    start = next_cycle() + 40;
    fork
      send_full(set_first(SET_RANDOM), start);
      begin
        at_cycle(start + 500);
        void'(post_write(ADDR_CONTROL, 32'h3));
        counters_cleared();
        note("counter clear while a frame loads");
        wait_clear_done(32'h1);
      end
    join
    send_frame(set_first(SET_RANDOM) + 1, start + SPACING, BEATS, 0, 1'b1, last_beat);
    at_cycle(last_beat + 500);
    if (frames_out != 1)
      fail("first frame not out before the clear in mid-decode");
    while (check_served != check_requested)
      @(negedge dsp_clk);
    void'(post_write(ADDR_CONTROL, 32'h3));
    counters_cleared();
    corrections_loose = 1'b1;
    note("counter clear while a frame decodes");
    wait_clear_done(32'h1);
    wait_frames_out(3000);
    ring_cycles(10);
    expect_register(ADDR_FRAMES_DECODED, 1, "FRAMES_DECODED after a clear in mid-decode");
  endtask

  // Two CONTROL writes in consecutive ring cycles: both act in order and a clear is not lost
  task automatic check_pair(input logic [31:0] first, input logic [31:0] second, input int stray);
    int ticket;
    logic [43:0] word;
    send_stray(next_cycle() + 4, stray, 0);
    expected_framing = stray;
    ring_cycles(30);
    expect_register(ADDR_FRAMING_ERRORS, stray, "FRAMING_ERRORS after stray beats");
    void'(post_write(ADDR_CONTROL, first));
    void'(post_write(ADDR_CONTROL, second));
    ticket = post_read(ADDR_CONTROL);
    expected_soft = second[0];
    soft_changed = ring_cycle;
    ring_wait(ticket, word);
    check_value($sformatf("CONTROL right after writes 0x%0h and 0x%0h", first, second), word[31:0], {30'd0, 1'b1, second[0]});
    counters_cleared();
    wait_clear_done({31'd0, second[0]});
    wait_soft_settled();
    check_counters($sformatf("after writes 0x%0h and 0x%0h in consecutive ring words", first, second));
  endtask

  // Run: latency from the last beat to out_sof, with spread valid cycles
  task automatic test_latency;
    longint start;
    longint last_beat;
    longint spacing;
    watchdog_cycles = 11000;
    framing_checked = 1'b1;
    power_up();
    initial_checks();
    start = next_cycle() + 16;
    send_full(set_first(SET_RANDOM) + 4, start);
    start += SPACING;
    send_frame(set_first(SET_RANDOM) + 5, start, BEATS, 1, 1'b1, last_beat);
    note($sformatf("frame with gaps loaded over %0d cycles", last_beat - start + 1));
    start += 1700;
    send_frame(set_first(SET_WORKLOAD), start, BEATS, 2, 1'b1, last_beat);
    note($sformatf("frame with a gap after its start loaded over %0d cycles", last_beat - start + 1));
    start += SPACING;
    send_full(set_first(SET_WORKLOAD) + 1, start);
    wait_frames_out(4000);
    if (latency_checked != 3)
      fail($sformatf("latency judged for %0d of the 3 frames that found the decoder free", latency_checked));
    if (sof_count == 4) begin
      spacing = sof_log[3] - sof_log[2];
      if (spacing < latency_k + 250 || spacing > latency_k + 262)
        fail($sformatf("frame loaded during the previous decode left %0d cycles after it, expected K + 255 (%0d) within the output pass",
                       spacing, latency_k + 255));
      else
        note($sformatf("frame loaded during the previous decode left %0d cycles after it", spacing));
    end
    ring_cycles(10);
    check_counters("at the end");
  endtask

  // Run: every column lane, the soft-aided selection, a failure on rows alone and the failed-frame sequence
  task automatic test_lanes;
    longint start;
    longint spacing;
    int order [0:10];
    watchdog_cycles = 24000;
    framing_checked = 1'b1;
    for (int kind = 0; kind < BUILT; kind++)
      build_frame(kind);
    order[0] = FRAMES + BUILT_SQUARES;
    order[1] = FRAMES + BUILT_SINGLE;
    order[2] = FRAMES + BUILT_DOUBLE;
    order[3] = FRAMES + BUILT_SQUARES;
    order[4] = FRAMES + BUILT_ROW_ONLY;
    order[5] = FRAMES + BUILT_DOUBLE_OTHER;
    order[6] = FRAMES + BUILT_DOUBLE_THIRD;
    order[7] = FRAMES + BUILT_DOUBLE_FOURTH;

    // Four failing frames take the failed-frame sequence round to 1 again
    order[8] = FRAMES + BUILT_ROW_ONLY;
    order[9] = set_first(SET_WORKLOAD) + 5;
    order[10] = set_first(SET_DIRECTED) + 4;
    note("frames built: squares, one and two errors a column, failure on rows alone");
    power_up();
    initial_checks();
    start = next_cycle() + 16;

    // Space the frames so that every counter read falls before the next decode starts, for any COL_DECODERS
    spacing = (latency_k + 450 > SPACING) ? latency_k + 450 : SPACING;
    for (int index = 0; index < 11; index++) begin
      send_full(order[index], start);
      start += spacing;
    end
    wait_frames_out(3000);
    if (checks_full != 11)
      fail($sformatf("%0d of 11 frames had their corrections judged exactly", checks_full));
    if (latency_checked != 11)
      fail($sformatf("latency judged for %0d of 11 frames", latency_checked));
    if (expected_sequence != 2'd1 || expected_failed != 4)
      fail("the failed-frame sequence did not wrap");
    ring_cycles(10);
    check_counters("at the end");
  endtask

  // Run: a single error in every lane and the soft-aided selection at reliability levels 2 and 3
  task automatic test_targeted;
    longint start;
    longint spacing;
    int first;
    int frames;
    watchdog_cycles = 16000;
    framing_checked = 1'b1;
    first = set_first(SET_TARGETED);
    frames = set_frames(SET_TARGETED);
    if (result_table[first][31] != 1'b1 || result_table[first][24:16] != 9'd6 || result_table[first + 1][24:16] != 9'd6)
      fail("targeted frames 0 and 1 do not leave six rows failing");
    power_up();
    initial_checks();
    start = next_cycle() + 16;

    // Space the frames so that every frame's corrections are judged exactly
    spacing = (latency_k + 450 > SPACING) ? latency_k + 450 : SPACING;
    for (int index = 0; index < frames; index++) begin
      send_full(first + index, start);
      start += spacing;
    end
    wait_frames_out(3000);
    if (checks_full != frames)
      fail($sformatf("%0d of %0d frames had their corrections judged exactly", checks_full, frames));
    if (latency_checked != frames)
      fail($sformatf("latency judged for %0d of %0d frames", latency_checked, frames));
    ring_cycles(10);
    check_counters("at the end");
  endtask

  // Run: the counter clear and the soft-aided setting of one transfer act in the same cycle
  // The square frame's outcome tells whether the transfer arrived by its decode start, and the framing-error
  // count tells the cycle of the last clear. A frame that waits for the output pass of the one before it starts
  // decoding 256 to 262 cycles after that frame's out_sof.
  task automatic test_clear_timing;
    localparam int TRIALS = 8;
    localparam int NEAR = 12;
    localparam int DECODE_EARLIEST = 256;
    localparam int DECODE_LATEST = 262;
    longint start;
    longint last_clean;
    longint last_square;
    longint clean_sof [0:TRIALS-1];
    longint strays_end [0:TRIALS-1];
    bit soft_sent [0:TRIALS-1];
    int clean;
    clean = set_first(SET_DIRECTED) + 5;
    watchdog_cycles = 30000;
    framing_checked = 1'b0;
    counters_by_run = 1'b1;
    build_frame(BUILT_PAIR_ON);
    build_frame(BUILT_PAIR_OFF);
    power_up();
    initial_checks();
    trials_judged = 0;
    trials_near = 0;
    trials_taken = 0;
    start = next_cycle() + 16;

    // Step the trials by 3,095 cycles so that the crossing's phase moves against the decode start
    for (int trial = 0; trial < TRIALS; trial++) begin
      automatic int index = trial;

      // Load a clean frame slowly, and write a clear with the other setting near the next decode start
      soft_sent[index] = index % 2 == 1;
      send_frame(clean, start, BEATS, 1, 1'b1, last_clean);
      clean_sof[index] = last_clean + latency_k;
      strays_end[index] = clean_sof[index] + DECODE_LATEST + 40;
      fork
        begin
          at_cycle(clean_sof[index] + 235);
          post_control({30'd0, 1'b1, soft_sent[index]});
        end
      join_none

      // Load the square frame while the clean frame decodes, then the stray beats
      next_alternate = FRAMES + (soft_sent[index] ? BUILT_PAIR_OFF : BUILT_PAIR_ON);
      send_frame(FRAMES + (soft_sent[index] ? BUILT_PAIR_ON : BUILT_PAIR_OFF), start + SPACING, BEATS, 0, 1'b1, last_square);
      if (last_square >= clean_sof[index] + DECODE_EARLIEST)
        fail("the square frame found the decoder free");
      for (longint at = last_square + 1; at <= strays_end[index]; at++) begin
        at_cycle(at);
        drive_beat(clean, 100, 1'b0);
      end
      fork
        judge_clear_trial(index, clean_sof[index] + DECODE_EARLIEST, clean_sof[index] + DECODE_LATEST, strays_end[index],
                          strays_end[index] - last_square, soft_sent[index], NEAR);
      join_none
      start += 3095;
    end

    while (trials_judged < TRIALS)
      @(negedge ring_clk);
    note($sformatf("%0d of %0d trials took the new soft-aided setting, %0d within %0d cycles of the decode start", trials_taken,
                   TRIALS, trials_near, NEAR));
    if (trials_near == 0)
      fail($sformatf("no trial placed the clear within %0d cycles before a decode start that took its setting", NEAR));
  endtask

  // Judge one trial of the clear timing run once its square frame has left
  task automatic judge_clear_trial(input int trial, input longint earliest, input longint latest, input longint strays_end,
                                   input longint strays, input bit soft_on, input int near);
    int tickets [0:6];
    logic [43:0] words [0:6];
    longint arrival;
    int square;
    bit taken;
    string outcome;
    while (frames_out < 2 * trial + 2)
      @(negedge ring_clk);
    square = left_frame[(2 * trial + 1) % QUEUE];
    taken = square == FRAMES + (soft_on ? BUILT_PAIR_ON : BUILT_PAIR_OFF);
    ring_cycles(30);
    tickets[0] = post_read(ADDR_FRAMING_ERRORS);
    tickets[1] = post_read(ADDR_CORRECTIONS);
    tickets[2] = post_read(ADDR_FRAMES_FAILED);
    tickets[3] = post_read(ADDR_LAST_COUNTS);
    tickets[4] = post_read(ADDR_FRAMES_DECODED);
    tickets[5] = post_read(ADDR_STATUS);
    tickets[6] = post_read(ADDR_CONTROL);
    for (int index = 0; index < 7; index++)
      ring_wait(tickets[index], words[index]);

    // The clear takes the increment of its own cycle, so the count starts in the cycle it arrived
    arrival = strays_end + 1 - longint'(words[0][31:0]);
    if (words[0][31:0] == 0 || words[0][31:0] > strays)
      fail($sformatf("trial %0d: FRAMING_ERRORS reads %0d after %0d stray beats and one clear", trial, words[0][31:0], strays));
    else if (taken && arrival > latest)
      fail($sformatf("trial %0d: the counters were cleared in cycle %0d, after the decode start that took the soft-aided setting of the same transfer (cycle %0d at the latest)",
                     trial, arrival, latest));
    else if (!taken && arrival <= earliest)
      fail($sformatf("trial %0d: the counters were cleared in cycle %0d, by the decode start that kept the old soft-aided setting (cycle %0d at the earliest)",
                     trial, arrival, earliest));

    // The clean frame adds nothing but its count, which may come before or after the clear
    check_value($sformatf("CORRECTIONS after trial %0d", trial), words[1][31:0], result_table[square][63:32]);
    check_value($sformatf("FRAMES_FAILED after trial %0d", trial), words[2][31:0], {31'd0, result_table[square][31]});
    check_value($sformatf("LAST_COUNTS after trial %0d", trial), words[3][31:0], last_counts_of(square));
    if (words[4][31:0] != 1 && words[4][31:0] != 2)
      fail($sformatf("FRAMES_DECODED after trial %0d reads %0d, expected 1 or 2", trial, words[4][31:0]));
    check_value($sformatf("STATUS after trial %0d", trial), words[5][31:0], status_word(1'b0, soft_on, expected_sequence));
    check_value($sformatf("CONTROL after trial %0d", trial), words[6][31:0], {31'd0, soft_on});
    outcome = taken ? "taken" : "not yet taken";
    note($sformatf("trial %0d: clear in cycle %0d, %0d cycles from the latest decode start, soft-aided setting %0d %s",
                   trial, arrival, arrival - latest, soft_on, outcome));
    if (taken)
      trials_taken++;
    if (taken && arrival > latest - near)
      trials_near++;
    trials_judged++;
  endtask

  initial begin : main
    // Idle inputs, both resets asserted
    dsp_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    dm_valid = 1'b0;
    dm_sof = 1'b0;
    dm_hard = '0;
    dm_rel = '0;
    {ring_in_valid, ring_in_write, ring_in_done, ring_in_hop, ring_in_addr, ring_in_data} = '0;
    scan_en = 1'b0;
    scan_in = '0;

    // Bench state
    errors = 0;
    cycle = 0;
    ring_cycle = 0;
    random_state = 64'h2545_F491_4F6C_DD1D;
    column_decoders = 4;
    latency_k = 0;
    watchdog_cycles = 20000;
    judge_outputs = 1'b0;
    judge_from = 64'h7FFF_FFFF;
    reset_at = -100;
    flush_pending = 1'b0;
    queue_head = 0;
    queue_tail = 0;
    out_row = 0;
    out_frame = 0;
    have_previous_sof = 1'b0;
    previous_sof = 0;
    latency_checked = 0;
    frames_out = 0;
    sof_count = 0;
    expected_decoded = 0;
    expected_failed = 0;
    expected_corrections = 0;
    expected_framing = 0;
    expected_last = '0;
    expected_sequence = 2'd0;
    expected_soft = 1'b1;
    soft_changed = -1000;
    framing_checked = 1'b0;
    corrections_loose = 1'b0;
    counters_by_run = 1'b0;
    next_alternate = -1;
    check_epoch = 0;
    check_requested = 0;
    check_served = 0;
    checks_full = 0;
    checks_partial = 0;
    request_head = 0;
    request_tail = 0;
    for (int index = 0; index < 16; index++) begin
      timed_armed[index] = 1'b0;
      timed_done[index] = 1'b0;
    end
    ring_reset_left = 6;
    ring_asserted = 0;
    ring_release = 0;
    ring_ready = 1'b0;
    ring_ready_once = 1'b0;
    ring_junk = 1'b0;
    ring_flood = 1'b0;
    last_word = '0;
    last_kind = RING_VOID;
    last_ticket = -1;
    last_timed = -1;

    // Run selection and clocks
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    period_ns = 0.941;
    void'($value$plusargs("period_ns=%f", period_ns));
    $display("fec_slice_tb: run %s, dsp_clk %0.3f ns, ring_clk 4.0 ns", test_name, period_ns);
    fork
      dsp_clock_loop();
      ring_clock_loop();
    join_none
    load_cases();

    case (test_name)
      "workload": test_workload();
      "random": test_random();
      "directed": test_directed();
      "dsp_reset": test_dsp_reset();
      "ring_reset": test_ring_reset();
      "framing": test_framing();
      "ring": test_ring();
      "latency": test_latency();
      "lanes": test_lanes();
      "targeted": test_targeted();
      "clear_timing": test_clear_timing();
      default: fail($sformatf("unknown run %s", test_name));
    endcase

    // Let the output monitor see a quiet tail
    ring_cycles(20);
    if (queue_head != queue_tail || out_row != 0)
      fail("frames still expected at the output");
    note($sformatf("%0d frames out, %0d latencies judged, %0d frame counter checks (%0d with corrections)", frames_out,
                   latency_checked, checks_full + checks_partial, checks_full));
    if (errors == 0)
      $display("BENCH PASS");
    $finish;
  end

endmodule
