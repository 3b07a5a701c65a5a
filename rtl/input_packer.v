// Demapper input packer

module input_packer (
  input clk,
  input reset,
  input ready,

  input dm_valid,
  input dm_sof,
  input [63:0] dm_hard,
  input [127:0] dm_rel,

  output load_done,
  output [1:0] load_copy,
  output load_set,
  output [1:0] framing_increment,

  output [5:0] bits_enable,
  output [7:0] bits_address,
  output [127:0] bits_data,
  output [7:0] rel_enable,
  output [7:0] rel_address,
  output [127:0] rel_data
);

  localparam [10:0] SOF_SPACING = 11'd1536;

  // Register the demapper bus at the west edge
  reg in_valid;
  reg in_sof;
  reg [63:0] in_hard;
  reg [127:0] in_rel;

  always @(posedge clk) begin
    in_valid <= dm_valid;
    in_sof <= dm_sof;
    in_hard <= dm_hard;
    in_rel <= dm_rel;
  end

  // Open the port one cycle behind ready, so that it qualifies the beat registered in that cycle
  reg port_open;

  always @(posedge clk) begin
    if (reset)
      port_open <= 1'b0;
    else
      port_open <= ready;
  end

  // Classify the registered beat
  reg loading;
  reg [9:0] beat_count;
  reg [10:0] spacing;

  wire take = in_valid & port_open;
  wire take_sof = take & in_sof;
  wire take_beat = take & ~in_sof;
  wire spacing_ok = spacing == SOF_SPACING;
  wire frame_start = take_sof & spacing_ok;
  wire sof_rejected = take_sof & ~spacing_ok;
  wire frame_abort = take_sof & loading;
  wire stray_beat = take_beat & ~loading;
  wire frame_beat = take_beat & loading;
  wire frame_complete = frame_beat & (&beat_count);
  wire beat_write = frame_start | frame_beat;
  wire [9:0] beat_index = frame_start ? 10'd0 : beat_count;

  // Track the frame being loaded
  always @(posedge clk) begin
    if (reset) begin
      loading <= 1'b0;
      beat_count <= 10'd0;
    end
    else if (frame_start) begin
      loading <= 1'b1;
      beat_count <= 10'd1;
    end
    else if (take_sof | frame_complete) begin
      loading <= 1'b0;
      beat_count <= 10'd0;
    end
    else if (frame_beat) begin
      beat_count <= beat_count + 10'd1;
    end
  end

  // Count cycles since the last accepted start of frame
  always @(posedge clk) begin
    if (reset)
      spacing <= SOF_SPACING;
    else if (frame_start)
      spacing <= 11'd1;
    else if (!spacing_ok)
      spacing <= spacing + 11'd1;
  end

  // Rotate the loading copy and set on completed frames only
  reg [1:0] copy;
  reg set;

  always @(posedge clk) begin
    if (reset) begin
      copy <= 2'd0;
      set <= 1'b0;
    end
    else if (frame_complete) begin
      copy <= (copy == 2'd2) ? 2'd0 : copy + 2'd1;
      set <= ~set;
    end
  end

  assign load_done = frame_complete;
  assign load_copy = copy;
  assign load_set = set;

  // Count aborted frames and dropped beats
  reg [1:0] framing_count;

  always @(posedge clk) begin
    if (reset)
      framing_count <= 2'd0;
    else
      framing_count <= {1'b0, frame_abort} + {1'b0, sof_rejected | stray_beat};
  end

  assign framing_increment = framing_count;

  // Assemble bit words from beat pairs and reliability words from single beats
  reg [63:0] held_hard;
  reg [5:0] bits_write;
  reg [7:0] bits_row;
  reg [127:0] bits_word;
  reg [7:0] rel_write;
  reg [7:0] rel_row;
  reg [127:0] rel_word;

  wire [7:0] beat_row = beat_index[9:2];
  wire [1:0] beat_quarter = beat_index[1:0];
  wire [2:0] bits_target = {copy, beat_quarter[1]};
  wire [2:0] rel_target = {set, beat_quarter};

  always @(posedge clk) begin
    if (beat_write & ~beat_quarter[0])
      held_hard <= in_hard;
  end

  always @(posedge clk) begin
    if (reset) begin
      bits_write <= 6'd0;
      rel_write <= 8'd0;
    end
    else begin
      bits_write <= (beat_write & beat_quarter[0]) ? (6'd1 << bits_target) : 6'd0;
      rel_write <= beat_write ? (8'd1 << rel_target) : 8'd0;
    end
  end

  always @(posedge clk) begin
    bits_row <= beat_row;
    bits_word <= {in_hard, held_hard};
    rel_row <= beat_row;
    rel_word <= in_rel;
  end

  // Pipeline the write bus towards the macro columns
  reg [5:0] bits_write_bus;
  reg [7:0] bits_row_bus;
  reg [127:0] bits_word_bus;
  reg [7:0] rel_write_bus;
  reg [7:0] rel_row_bus;
  reg [127:0] rel_word_bus;

  always @(posedge clk) begin
    if (reset) begin
      bits_write_bus <= 6'd0;
      rel_write_bus <= 8'd0;
    end
    else begin
      bits_write_bus <= bits_write;
      rel_write_bus <= rel_write;
    end
  end

  always @(posedge clk) begin
    bits_row_bus <= bits_row;
    bits_word_bus <= bits_word;
    rel_row_bus <= rel_row;
    rel_word_bus <= rel_word;
  end

  assign bits_enable = bits_write_bus;
  assign bits_address = bits_row_bus;
  assign bits_data = bits_word_bus;
  assign rel_enable = rel_write_bus;
  assign rel_address = rel_row_bus;
  assign rel_data = rel_word_bus;

endmodule
