// Frame schedule and DSP counters

module frame_control (
  input clk,
  input reset,

  input load_done,
  input [1:0] load_copy,
  input load_set,
  input [1:0] framing_increment,

  input soft_enable,
  input counter_clear,

  output lane_clear,
  output column_start,
  input column_done,
  input [4:0] column_corrections,
  input syndrome_nonzero,

  output issue_valid,
  output [7:0] issue_row,
  output pass_row,
  output pass_output,
  output row_pass_start,
  output [2:0] read_copy,
  output [2:0] write_copy,
  output rel_set,
  output flip_allowed,

  input [1:0] row_corrections,
  input [8:0] failed_row_count,
  input [8:0] failed_column_count,
  input row_check_failed,

  output [148:0] status
);

  localparam [8:0] ROW_PASS_LAST = 9'd268;
  localparam [8:0] OUTPUT_PASS_LAST = 9'd261;

  // Pass state
  reg clearing;
  reg phase_row;
  reg phase_column;
  reg phase_output;
  reg [1:0] iteration;
  reg [8:0] pass_cycle;

  wire busy = clearing | phase_row | phase_column | phase_output;
  wire row_pass_end = phase_row & (pass_cycle == ROW_PASS_LAST);
  wire output_pass_end = phase_output & (pass_cycle == OUTPUT_PASS_LAST);
  wire next_row_pass = phase_column & column_done & (iteration != 2'd3);
  wire next_output_pass = phase_column & column_done & (iteration == 2'd3);

  // Hold one completed load while the previous frame decodes
  // The completion is taken in its own cycle, so that the lane clear comes two cycles after the last beat.
  reg pending;
  reg [1:0] pending_copy;
  reg pending_set;

  wire decode_start = (pending | load_done) & (~busy | output_pass_end);
  wire take_new = decode_start & ~pending;

  always @(posedge clk) begin
    if (reset)
      pending <= 1'b0;
    else if (decode_start)
      pending <= pending & load_done;
    else if (load_done)
      pending <= 1'b1;
  end

  always @(posedge clk) begin
    if (load_done & ~take_new) begin
      pending_copy <= load_copy;
      pending_set <= load_set;
    end
  end

  // Latch the copies of the frame
  reg [2:0] copy_loaded;
  reg [2:0] copy_other;
  reg frame_set;
  reg frame_soft;

  wire [1:0] start_copy = pending ? pending_copy : load_copy;
  wire start_set = pending ? pending_set : load_set;

  always @(posedge clk) begin
    if (decode_start) begin
      copy_loaded <= 3'd1 << start_copy;
      copy_other <= 3'd1 << ((start_copy == 2'd0) ? 2'd2 : start_copy - 2'd1);
      frame_set <= start_set;
    end
  end

  // Take the soft-aided setting at the lane clear
  always @(posedge clk) begin
    if (reset)
      frame_soft <= 1'b0;
    else if (clearing)
      frame_soft <= soft_enable;
  end

  // Step through lane clear, three iterations and the output pass
  always @(posedge clk) begin
    if (reset) begin
      clearing <= 1'b0;
      phase_row <= 1'b0;
      phase_column <= 1'b0;
      phase_output <= 1'b0;
      iteration <= 2'd0;
      pass_cycle <= 9'd0;
    end
    else begin
      clearing <= decode_start;

      if (clearing | next_row_pass)
        phase_row <= 1'b1;
      else if (row_pass_end)
        phase_row <= 1'b0;

      if (row_pass_end)
        phase_column <= 1'b1;
      else if (column_done)
        phase_column <= 1'b0;

      if (next_output_pass)
        phase_output <= 1'b1;
      else if (output_pass_end)
        phase_output <= 1'b0;

      if (clearing)
        iteration <= 2'd1;
      else if (next_row_pass)
        iteration <= iteration + 2'd1;

      if (clearing | next_row_pass | next_output_pass)
        pass_cycle <= 9'd0;
      else if (phase_row | phase_output)
        pass_cycle <= pass_cycle + 9'd1;
    end
  end

  // Issue rows 0 to 255 at the start of each pass
  assign issue_valid = (phase_row | phase_output) & ~pass_cycle[8];
  assign issue_row = pass_cycle[7:0];
  assign pass_row = phase_row;
  assign pass_output = phase_output;
  assign lane_clear = clearing;

  // Start the column pass in the last cycle of the row pass
  reg column_start_pulse;
  reg row_start_pulse;

  always @(posedge clk) begin
    if (reset) begin
      column_start_pulse <= 1'b0;
      row_start_pulse <= 1'b0;
    end
    else begin
      column_start_pulse <= phase_row & (pass_cycle == ROW_PASS_LAST - 9'd1);
      row_start_pulse <= clearing | next_row_pass;
    end
  end

  assign column_start = column_start_pulse;
  assign row_pass_start = row_start_pulse;

  // Select copies and flip permission for each pass
  // Iterations 1 and 3 read the loaded copy, iteration 2 and the output pass read the other one.
  reg [2:0] read_select;
  reg [2:0] write_select;
  reg flip_permit;

  always @(posedge clk) begin
    if (reset) begin
      read_select <= 3'd0;
      write_select <= 3'd0;
      flip_permit <= 1'b0;
    end
    else if (clearing) begin
      read_select <= copy_loaded;
      write_select <= copy_other;
      flip_permit <= 1'b0;
    end
    else if (next_row_pass) begin
      read_select <= write_select;
      write_select <= read_select;
      flip_permit <= frame_soft;
    end
    else if (next_output_pass) begin
      read_select <= write_select;
      write_select <= 3'd0;
      flip_permit <= 1'b0;
    end
  end

  assign read_copy = read_select;
  assign write_copy = write_select;
  assign rel_set = frame_set;
  assign flip_allowed = flip_permit;

  // Sum the corrections of the frame
  reg [1:0] row_increment;
  reg [4:0] column_increment;
  reg [11:0] frame_corrections;

  always @(posedge clk) begin
    if (reset) begin
      row_increment <= 2'd0;
      column_increment <= 5'd0;
    end
    else begin
      row_increment <= row_corrections;
      column_increment <= column_corrections;
    end
  end

  always @(posedge clk) begin
    if (reset | clearing)
      frame_corrections <= 12'd0;
    else
      frame_corrections <= frame_corrections + {10'd0, row_increment} + {7'd0, column_increment};
  end

  // Judge the frame after the final column check
  reg verdict;

  always @(posedge clk) begin
    if (reset)
      verdict <= 1'b0;
    else
      verdict <= output_pass_end;
  end

  wire frame_failing = row_check_failed | syndrome_nonzero;
  wire failed_step = verdict & frame_failing;

  // Counters
  // A clear in the cycle of an increment leaves that increment in the counter.
  reg [31:0] frames_decoded;
  reg [31:0] frames_failed;
  reg [31:0] corrections;
  reg [31:0] framing_errors;
  reg [8:0] last_failed_columns;
  reg [8:0] last_failed_rows;
  reg [1:0] failed_sequence;

  wire [31:0] decoded_base = counter_clear ? 32'd0 : frames_decoded;
  wire [31:0] failed_base = counter_clear ? 32'd0 : frames_failed;
  wire [31:0] corrections_base = counter_clear ? 32'd0 : corrections;
  wire [31:0] framing_base = counter_clear ? 32'd0 : framing_errors;

  always @(posedge clk) begin
    if (reset) begin
      frames_decoded <= 32'd0;
      frames_failed <= 32'd0;
      corrections <= 32'd0;
      framing_errors <= 32'd0;
    end
    else begin
      frames_decoded <= decoded_base + {31'd0, verdict};
      frames_failed <= failed_base + {31'd0, failed_step};
      corrections <= corrections_base + (verdict ? {20'd0, frame_corrections} : 32'd0);
      framing_errors <= framing_base + {30'd0, framing_increment};
    end
  end

  always @(posedge clk) begin
    if (reset) begin
      last_failed_columns <= 9'd0;
      last_failed_rows <= 9'd0;
    end
    else if (verdict) begin
      last_failed_columns <= failed_column_count;
      last_failed_rows <= failed_row_count;
    end
    else if (counter_clear) begin
      last_failed_columns <= 9'd0;
      last_failed_rows <= 9'd0;
    end
  end

  // Step the failed-frame sequence 1, 2, 3, 1 on failing frames
  always @(posedge clk) begin
    if (reset)
      failed_sequence <= 2'd0;
    else if (failed_step)
      failed_sequence <= (failed_sequence == 2'd3) ? 2'd1 : failed_sequence + 2'd1;
  end

  assign status = {soft_enable, failed_sequence, last_failed_rows, last_failed_columns,
                   framing_errors, corrections, frames_failed, frames_decoded};

endmodule
