// Row datapath

module row_datapath (
  input clk,
  input reset,
  input scan_en,

  input lane_clear,
  input issue_valid,
  input [7:0] issue_row,
  input pass_row,
  input pass_output,
  input row_pass_start,
  input [2:0] read_copy,
  input [2:0] write_copy,
  input rel_set,
  input flip_allowed,

  input [5:0] packer_bits_enable,
  input [7:0] packer_bits_address,
  input [127:0] packer_bits_data,
  input [7:0] packer_rel_enable,
  input [7:0] packer_rel_address,
  input [127:0] packer_rel_data,

  output [5:0] bits_enable,
  output [5:0] bits_write,
  output [47:0] bits_address,
  output [767:0] bits_write_data,
  input [767:0] bits_read_data,
  output [7:0] rel_enable,
  output [7:0] rel_write,
  output [63:0] rel_address,
  output [1023:0] rel_write_data,
  input [1023:0] rel_read_data,

  output lookup_valid,
  output [7:0] lookup_row,
  input [255:0] correction,
  output update_valid,
  output [16:0] update_term,
  output [255:0] update_bits,
  input column_done,
  input [8:0] failed_columns,

  output [255:0] tree_row,
  input [16:0] tree_syndrome,
  output decoder_valid,
  input decoder_out_valid,
  input decoder_fail,
  input [1:0] decoder_count,
  input [7:0] decoder_position0,
  input [7:0] decoder_position1,
  output [511:0] soft_reliability,
  input soft_found,
  input [7:0] soft_position,

  output output_valid,
  output output_first,
  output output_last,
  output [238:0] output_data,

  output [1:0] row_corrections,
  output [8:0] failed_row_count,
  output [8:0] failed_column_count,
  output row_check_failed
);

  // Multiply by alpha modulo x^8+x^4+x^3+x^2+1
  function [7:0] times_alpha;
    input [7:0] value;
    begin
      times_alpha = {value[6:0], 1'b0} ^ (value[7] ? 8'h1d : 8'h00);
    end
  endfunction

  // Lane terms of every row: parity, alpha^(3r), alpha^r, with parity alone for row 255
  function [17 * 256 - 1:0] lane_terms;
    input integer rows;
    integer row;
    reg [7:0] power1;
    reg [7:0] power3;
    begin
      lane_terms = {17 * 256{1'b0}};
      power1 = 8'h01;
      power3 = 8'h01;
      for (row = 0; row < rows; row = row + 1) begin
        if (row == 255)
          lane_terms[17 * row +: 17] = 17'h10000;
        else
          lane_terms[17 * row +: 17] = {1'b1, power3, power1};
        power1 = times_alpha(power1);
        power3 = times_alpha(times_alpha(times_alpha(power3)));
      end
    end
  endfunction

  // One-hot decode of a 4-bit and a 3-bit field
  function [15:0] decode_low;
    input [3:0] value;
    begin
      decode_low = 16'd1 << value;
    end
  endfunction

  function [7:0] decode_high;
    input [2:0] value;
    begin
      decode_high = 8'd1 << value;
    end
  endfunction

  genvar i;
  genvar c;
  genvar h;

  // Row tags, entry k seen k cycles after the read address is launched
  reg [7:0] tag_row [1:12];
  reg [12:1] tag_row_pass;
  reg [6:1] tag_output_pass;
  integer k;

  always @(posedge clk) begin
    tag_row[1] <= issue_row;
    for (k = 2; k <= 12; k = k + 1)
      tag_row[k] <= tag_row[k - 1];
  end

  always @(posedge clk) begin
    if (reset) begin
      tag_row_pass <= 12'd0;
      tag_output_pass <= 6'd0;
    end
    else begin
      tag_row_pass <= {tag_row_pass[11:1], issue_valid & pass_row};
      tag_output_pass <= {tag_output_pass[5:1], issue_valid & pass_output};
    end
  end

  // Hold the pass selections beside the wide multiplexers
  reg [2:0] read_local;
  reg [1:0] rel_local;

  always @(posedge clk) begin
    read_local <= read_copy;
    rel_local <= {rel_set, ~rel_set};
  end

  // Load the copy ports, reads at edge 0 and writes at edge 11
  reg [2:0] copy_enable;
  reg [2:0] copy_write;
  reg [7:0] copy_address [0:2];
  wire write_due = tag_row_pass[11];

  generate
    for (c = 0; c < 3; c = c + 1) begin : copy_port
      always @(posedge clk) begin
        if (reset) begin
          copy_enable[c] <= 1'b0;
          copy_write[c] <= 1'b0;
        end
        else begin
          copy_enable[c] <= (read_copy[c] & issue_valid) | (write_copy[c] & write_due);
          copy_write[c] <= write_copy[c] & write_due;
        end
      end

      always @(posedge clk)
        copy_address[c] <= write_copy[c] ? tag_row[11] : issue_row;
    end
  endgenerate

  // Load the set ports at edge 0
  reg [1:0] set_enable;
  reg [7:0] set_address [0:1];

  always @(posedge clk) begin
    if (reset)
      set_enable <= 2'd0;
    else
      set_enable <= {rel_set, ~rel_set} & {2{issue_valid & pass_row}};
  end

  always @(posedge clk) begin
    set_address[0] <= issue_row;
    set_address[1] <= issue_row;
  end

  // Update register of the row passes, loaded at edge 11
  reg [255:0] write_row;

  // Merge the packer write bus into the macro ports
  // The packer writes only the loading copy and set, which the decoder never touches, so the two
  // sources are ORed under their own enables.
  generate
    for (c = 0; c < 3; c = c + 1) begin : bits_copy
      for (h = 0; h < 2; h = h + 1) begin : bits_half
        localparam integer M = 2 * c + h;
        assign bits_enable[M] = packer_bits_enable[M] | copy_enable[c];
        assign bits_write[M] = packer_bits_enable[M] | copy_write[c];
        assign bits_address[8 * M +: 8] = ({8{packer_bits_enable[M]}} & packer_bits_address)
                                        | ({8{copy_enable[c]}} & copy_address[c]);
        assign bits_write_data[128 * M +: 128] = ({128{packer_bits_enable[M]}} & packer_bits_data)
                                               | ({128{copy_write[c]}} & write_row[128 * h +: 128]);
      end
    end

    for (c = 0; c < 2; c = c + 1) begin : rel_frame
      for (h = 0; h < 4; h = h + 1) begin : rel_quarter
        localparam integer M = 4 * c + h;
        assign rel_enable[M] = packer_rel_enable[M] | set_enable[c];
        assign rel_write[M] = packer_rel_enable[M];
        assign rel_address[8 * M +: 8] = ({8{packer_rel_enable[M]}} & packer_rel_address)
                                       | ({8{set_enable[c]}} & set_address[c]);
        assign rel_write_data[128 * M +: 128] = packer_rel_data;
      end
    end
  endgenerate

  // Edge 1: note which macros were read
  reg [2:0] copy_read_done;
  reg [1:0] set_read_done;

  always @(posedge clk) begin
    if (reset) begin
      copy_read_done <= 3'd0;
      set_read_done <= 2'd0;
    end
    else begin
      copy_read_done <= copy_enable & ~copy_write;
      set_read_done <= set_enable;
    end
  end

  // Edge 2: capture read data beside each macro
  // The macro model drives x after a cycle without access, so the capture clocks run only after reads.
  wire [767:0] captured_bits;
  wire [1023:0] captured_rel;

  generate
    for (c = 0; c < 3; c = c + 1) begin : bits_capture
      wire capture_clock;
      reg [255:0] captured;

      clock_gate u_capture_gate (
        .clk(clk),
        .enable(copy_read_done[c] | reset),
        .test_enable(scan_en),
        .gated_clk(capture_clock)
      );

      always @(posedge capture_clock)
        captured <= bits_read_data[256 * c +: 256];

      assign captured_bits[256 * c +: 256] = captured;
    end

    for (c = 0; c < 2; c = c + 1) begin : rel_capture
      wire capture_clock;
      reg [511:0] captured;

      clock_gate u_capture_gate (
        .clk(clk),
        .enable(set_read_done[c] | reset),
        .test_enable(scan_en),
        .gated_clk(capture_clock)
      );

      always @(posedge capture_clock)
        captured <= rel_read_data[512 * c +: 512];

      assign captured_rel[512 * c +: 512] = captured;
    end
  endgenerate

  // Look up pending corrections one cycle ahead of the copy select
  assign lookup_valid = tag_row_pass[2] | tag_output_pass[2];
  assign lookup_row = tag_row[2];

  // Edge 3: copy select, lane correction and set select
  reg [255:0] corrected_row;
  reg [511:0] selected_rel;

  wire [255:0] selected_bits = ({256{read_local[0]}} & captured_bits[255:0])
                             | ({256{read_local[1]}} & captured_bits[511:256])
                             | ({256{read_local[2]}} & captured_bits[767:512]);
  wire [255:0] corrected_next = selected_bits ^ correction;

  always @(posedge clk) begin
    corrected_row <= corrected_next;
    selected_rel <= ({512{rel_local[1]}} & captured_rel[1023:512])
                  | ({512{rel_local[0]}} & captured_rel[511:0]);
  end

  assign tree_row = corrected_row;
  assign soft_reliability = selected_rel;

  // Rows to the output stage
  assign output_valid = tag_output_pass[4] & (tag_row[4] <= 8'd238);
  assign output_first = tag_row[4] == 8'd0;
  assign output_last = tag_row[4] == 8'd238;
  assign output_data = corrected_row[238:0];

  // Carry the held row through edges 4 to 10
  reg [255:0] held_row [5:11];

  always @(posedge clk) begin
    held_row[5] <= corrected_row;
    for (k = 6; k <= 11; k = k + 1)
      held_row[k] <= held_row[k - 1];
  end

  // Start the row decoder on the row-pass syndromes
  assign decoder_valid = tag_row_pass[6];

  // Check every output row for a nonzero syndrome
  reg output_row_failed;

  always @(posedge clk) begin
    if (reset | lane_clear)
      output_row_failed <= 1'b0;
    else if (tag_output_pass[6] & (|tree_syndrome))
      output_row_failed <= 1'b1;
  end

  assign row_check_failed = output_row_failed;

  // Failed-column count and iteration flip enable
  reg [8:0] column_fail_count;
  reg flip_enable;

  always @(posedge clk) begin
    if (reset | lane_clear)
      column_fail_count <= 9'd0;
    else if (column_done)
      column_fail_count <= failed_columns;
  end

  always @(posedge clk) begin
    if (reset | lane_clear)
      flip_enable <= 1'b0;
    else if (row_pass_start)
      flip_enable <= flip_allowed;
  end

  assign failed_column_count = column_fail_count;

  // Edge 10: row outcome
  wire row_decoded = decoder_out_valid & ~decoder_fail;
  wire row_flip = decoder_out_valid & decoder_fail & flip_enable & soft_found;
  wire first_valid = row_decoded & (decoder_count != 2'd0);
  wire second_valid = row_decoded & (decoder_count == 2'd2);

  // Broadcast the positions to each half
  reg [6:0] half_position0 [0:1];
  reg [6:0] half_position1 [0:1];
  reg [6:0] half_flip [0:1];
  reg [1:0] half_valid0;
  reg [1:0] half_valid1;
  reg [1:0] half_flip_valid;

  generate
    for (h = 0; h < 2; h = h + 1) begin : broadcast
      always @(posedge clk) begin
        half_position0[h] <= decoder_position0[6:0];
        half_position1[h] <= decoder_position1[6:0];
        half_flip[h] <= soft_position[6:0];
      end

      always @(posedge clk) begin
        if (reset) begin
          half_valid0[h] <= 1'b0;
          half_valid1[h] <= 1'b0;
          half_flip_valid[h] <= 1'b0;
        end
        else begin
          half_valid0[h] <= first_valid & (decoder_position0[7] == h);
          half_valid1[h] <= second_valid & (decoder_position1[7] == h);
          half_flip_valid[h] <= row_flip & (soft_position[7] == h);
        end
      end
    end
  endgenerate

  // Count corrections of the row
  reg [1:0] row_correction_count;

  always @(posedge clk) begin
    if (reset)
      row_correction_count <= 2'd0;
    else if (row_decoded)
      row_correction_count <= decoder_count;
    else
      row_correction_count <= {1'b0, row_flip};
  end

  assign row_corrections = row_correction_count;

  // Row failure flags and their population
  // Rows leave the decoder in order, so the flags shift once per row and the flag leaving at the
  // bottom is the one of the same row in the previous pass.
  wire flag_clock;
  reg [255:0] row_failed;
  reg [8:0] row_fail_count;

  wire previous_flag = row_failed[0];
  wire flag_set = decoder_out_valid & decoder_fail & ~previous_flag;
  wire flag_cleared = decoder_out_valid & ~decoder_fail & previous_flag;

  clock_gate u_flag_gate (
    .clk(clk),
    .enable(decoder_out_valid | lane_clear | reset),
    .test_enable(scan_en),
    .gated_clk(flag_clock)
  );

  always @(posedge flag_clock) begin
    if (reset | lane_clear)
      row_failed <= 256'd0;
    else
      row_failed <= {decoder_fail, row_failed[255:1]};
  end

  always @(posedge clk) begin
    if (reset | lane_clear)
      row_fail_count <= 9'd0;
    else if (flag_set)
      row_fail_count <= row_fail_count + 9'd1;
    else if (flag_cleared)
      row_fail_count <= row_fail_count - 9'd1;
  end

  assign failed_row_count = row_fail_count;

  // Edge 11: decode the positions per half and load the update register
  wire [255:0] flip_mask;

  generate
    for (h = 0; h < 2; h = h + 1) begin : half_mask
      wire [15:0] low0 = decode_low(half_position0[h][3:0]);
      wire [7:0] high0 = decode_high(half_position0[h][6:4]) & {8{half_valid0[h]}};
      wire [15:0] low1 = decode_low(half_position1[h][3:0]);
      wire [7:0] high1 = decode_high(half_position1[h][6:4]) & {8{half_valid1[h]}};
      wire [15:0] low_flip = decode_low(half_flip[h][3:0]);
      wire [7:0] high_flip = decode_high(half_flip[h][6:4]) & {8{half_flip_valid[h]}};
      for (i = 0; i < 128; i = i + 1) begin : position
        assign flip_mask[128 * h + i] = (low0[i % 16] & high0[i / 16])
                                      | (low1[i % 16] & high1[i / 16])
                                      | (low_flip[i % 16] & high_flip[i / 16]);
      end
    end
  endgenerate

  always @(posedge clk)
    write_row <= held_row[11] ^ flip_mask;

  // Lane term table
  localparam [17 * 256 - 1:0] TERM_TABLE = lane_terms(256);

  // Send output rows to the lanes at edge 3 and written rows one edge after the write
  reg lane_update_valid;
  reg [16:0] lane_update_term;
  reg [255:0] lane_update_bits;

  wire output_update = tag_output_pass[3];
  wire row_update = tag_row_pass[12];
  wire [7:0] update_row = output_update ? tag_row[3] : tag_row[12];

  always @(posedge clk) begin
    if (reset)
      lane_update_valid <= 1'b0;
    else
      lane_update_valid <= output_update | row_update;
  end

  always @(posedge clk) begin
    lane_update_term <= TERM_TABLE[17 * update_row +: 17];
    lane_update_bits <= ({256{output_update}} & corrected_next)
                      | ({256{row_update}} & write_row);
  end

  assign update_valid = lane_update_valid;
  assign update_term = lane_update_term;
  assign update_bits = lane_update_bits;

endmodule
