// Soft-aided flip selection

module soft_select (
  input clk,
  input [511:0] reliability,
  input [255:0] mask,
  output found,
  output [7:0] position
);

  // Lowest level among the valid entries of eight, 3 when none is valid
  function [1:0] lowest_level;
    input [7:0] valid;
    input [15:0] level;
    integer i;
    reg [7:0] at_most0;
    reg [7:0] at_most1;
    reg [7:0] at_most2;
    begin
      for (i = 0; i < 8; i = i + 1) begin
        at_most0[i] = valid[i] & ~level[2 * i + 1] & ~level[2 * i];
        at_most1[i] = valid[i] & ~level[2 * i + 1];
        at_most2[i] = valid[i] & ~(level[2 * i + 1] & level[2 * i]);
      end
      lowest_level = {~|at_most1, ~|at_most0 & (|at_most1 | ~|at_most2)};
    end
  endfunction

  // One-hot flag of the lowest valid entry of eight, by level and then by index
  function [7:0] lowest_entry;
    input [7:0] valid;
    input [15:0] level;
    integer i;
    reg [1:0] minimum;
    reg [7:0] candidate;
    reg [7:0] earlier;
    begin
      minimum = lowest_level(valid, level);
      for (i = 0; i < 8; i = i + 1)
        candidate[i] = valid[i] & (level[2 * i +: 2] == minimum);
      earlier[0] = 1'b0;
      for (i = 1; i < 8; i = i + 1)
        earlier[i] = earlier[i - 1] | candidate[i - 1];
      lowest_entry = candidate & ~earlier;
    end
  endfunction

  // Index of a one-hot flag, 0 when no flag is set
  function [2:0] encode;
    input [7:0] flags;
    integer i;
    begin
      encode = 3'd0;
      for (i = 0; i < 8; i = i + 1)
        encode = encode | (i[2:0] & {3{flags[i]}});
    end
  endfunction

  genvar g;
  genvar q;

  // Stage 1: lowest per group of eight positions
  wire [191:0] group_lowest;
  reg [191:0] group_result;

  generate
    for (g = 0; g < 32; g = g + 1) begin : group
      wire [7:0] group_mask = mask[8 * g +: 8];
      wire [15:0] group_reliability = reliability[16 * g +: 16];
      assign group_lowest[6 * g +: 6] = {|group_mask, lowest_level(group_mask, group_reliability), encode(lowest_entry(group_mask, group_reliability))};
    end
  endgenerate

  always @(posedge clk)
    group_result <= group_lowest;

  // Stage 2: lowest per quarter of 64 positions
  wire [35:0] quarter_lowest;
  reg [35:0] quarter_result;

  generate
    for (q = 0; q < 4; q = q + 1) begin : quarter
      wire [47:0] groups = group_result[48 * q +: 48];
      wire [7:0] group_found;
      wire [15:0] group_level;
      wire [7:0] winner;
      wire [23:0] group_offset;
      for (g = 0; g < 8; g = g + 1) begin : group_fields
        assign group_found[g] = groups[6 * g + 5];
        assign group_level[2 * g +: 2] = groups[6 * g + 3 +: 2];
        assign group_offset[3 * g +: 3] = groups[6 * g +: 3] & {3{winner[g]}};
      end
      assign winner = lowest_entry(group_found, group_level);
      wire [2:0] offset = group_offset[2:0] | group_offset[5:3] | group_offset[8:6] | group_offset[11:9] | group_offset[14:12] | group_offset[17:15] | group_offset[20:18] | group_offset[23:21];
      assign quarter_lowest[9 * q +: 9] = {|group_found, lowest_level(group_found, group_level), encode(winner), offset};
    end
  endgenerate

  always @(posedge clk)
    quarter_result <= quarter_lowest;

  // Stage 3: lowest of the four quarters
  wire [3:0] quarter_found = {quarter_result[35], quarter_result[26], quarter_result[17], quarter_result[8]};
  wire [7:0] quarter_level = {quarter_result[34:33], quarter_result[25:24], quarter_result[16:15], quarter_result[7:6]};
  wire [1:0] final_level = lowest_level({4'b0000, quarter_found}, {8'h00, quarter_level});
  wire [3:0] final_candidate;

  generate
    for (q = 0; q < 4; q = q + 1) begin : final_compare
      assign final_candidate[q] = quarter_found[q] & (quarter_level[2 * q +: 2] == final_level);
    end
  endgenerate

  wire [3:0] final_quarter = final_candidate & ~{|final_candidate[2:0], |final_candidate[1:0], final_candidate[0], 1'b0};
  wire [1:0] final_index = {final_quarter[3] | final_quarter[2], final_quarter[3] | final_quarter[1]};
  wire [5:0] final_offset = (quarter_result[5:0] & {6{final_quarter[0]}}) | (quarter_result[14:9] & {6{final_quarter[1]}}) | (quarter_result[23:18] & {6{final_quarter[2]}}) | (quarter_result[32:27] & {6{final_quarter[3]}});

  reg [8:0] selection;

  always @(posedge clk)
    selection <= {|quarter_found, final_index, final_offset};

  // Stages 4 to 6: delay to the decoder latency
  // These flops carry no logic, so placement can use them to cross from the reliability
  // channels to the row datapath.
  reg [8:0] selection_delay1;
  reg [8:0] selection_delay2;
  reg [8:0] selection_delay3;

  always @(posedge clk) begin
    selection_delay1 <= selection;
    selection_delay2 <= selection_delay1;
    selection_delay3 <= selection_delay2;
  end

  assign found = selection_delay3[8];
  assign position = selection_delay3[7:0];

endmodule
