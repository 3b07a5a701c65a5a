// Extended BCH component decoder

module ebch_decoder (
  input clk,
  input reset,
  input in_valid,
  input [16:0] in_syndrome,
  output out_valid,
  output out_fail,
  output [1:0] out_count,
  output [7:0] out_position0,
  output [7:0] out_position1
);

  localparam [7:0] POLYNOMIAL = 8'h1d;

  // Multiply by alpha modulo x^8+x^4+x^3+x^2+1
  function [7:0] times_alpha;
    input [7:0] value;
    begin
      times_alpha = {value[6:0], 1'b0} ^ (value[7] ? POLYNOMIAL : 8'h00);
    end
  endfunction

  // Multiply two field elements
  function [7:0] gf_multiply;
    input [7:0] a;
    input [7:0] b;
    integer i;
    reg [7:0] shifted;
    begin
      gf_multiply = 8'h00;
      shifted = a;
      for (i = 0; i < 8; i = i + 1) begin
        gf_multiply = gf_multiply ^ (shifted & {8{b[i]}});
        shifted = times_alpha(shifted);
      end
    end
  endfunction

  // Trace of a field element, the sum of its eight conjugates
  function trace_of;
    input [7:0] value;
    integer i;
    reg [7:0] conjugate;
    reg [7:0] sum;
    begin
      conjugate = value;
      sum = 8'h00;
      for (i = 0; i < 8; i = i + 1) begin
        sum = sum ^ conjugate;
        conjugate = gf_multiply(conjugate, conjugate);
      end
      trace_of = sum[0];
    end
  endfunction

  // Logarithm table, 8 bits per element, 0 for the zero element
  // The tables are built in one pass over the powers of alpha, because a search per entry
  // makes elaboration take minutes.
  function [2047:0] log_table;
    input [7:0] polynomial;
    integer exponent;
    reg [7:0] power;
    begin
      log_table = 2048'd0;
      power = 8'h01;
      for (exponent = 0; exponent < 255; exponent = exponent + 1) begin
        log_table[8 * power +: 8] = exponent[7:0];
        power = {power[6:0], 1'b0} ^ (power[7] ? polynomial : 8'h00);
      end
    end
  endfunction

  // Table of 1 / x^3, 0 for the zero element
  function [2047:0] inverse_cube_table;
    input [7:0] polynomial;
    integer exponent;
    integer step;
    reg [7:0] power;
    reg [7:0] inverse;
    begin
      inverse_cube_table = 2048'd0;
      power = 8'h01;
      inverse = 8'h01;
      for (exponent = 0; exponent < 255; exponent = exponent + 1) begin
        inverse_cube_table[8 * power +: 8] = inverse;
        power = {power[6:0], 1'b0} ^ (power[7] ? polynomial : 8'h00);
        for (step = 0; step < 3; step = step + 1)
          inverse = inverse[0] ? ({1'b0, inverse[7:1]} ^ {1'b1, polynomial[7:1]}) : {1'b0, inverse[7:1]};
      end
    end
  endfunction

  // Logarithms of the two roots of y^2 + y = k, 16 bits per k with the smaller log in the low byte
  // Entries are 0 when k has trace 1 or is 0, and the decoder rejects those cases.
  function [4095:0] root_table;
    input [7:0] polynomial;
    integer exponent;
    reg [7:0] power;
    reg [7:0] square;
    reg [7:0] k;
    reg [255:0] seen;
    begin
      root_table = 4096'd0;
      seen = 256'd0;
      power = 8'h01;
      square = 8'h01;
      for (exponent = 0; exponent < 255; exponent = exponent + 1) begin
        k = power ^ square;
        if (k != 8'h00 && seen[k])
          root_table[16 * k + 8 +: 8] = exponent[7:0];
        else if (k != 8'h00)
          root_table[16 * k +: 8] = exponent[7:0];
        seen[k] = 1'b1;
        power = {power[6:0], 1'b0} ^ (power[7] ? polynomial : 8'h00);
        square = {square[6:0], 1'b0} ^ (square[7] ? polynomial : 8'h00);
        square = {square[6:0], 1'b0} ^ (square[7] ? polynomial : 8'h00);
      end
    end
  endfunction

  // Lookup tables
  localparam [2047:0] LOG_TABLE = log_table(POLYNOMIAL);
  localparam [2047:0] INVERSE_CUBE_TABLE = inverse_cube_table(POLYNOMIAL);
  localparam [4095:0] ROOT_TABLE = root_table(POLYNOMIAL);

  // Bits of k whose sum is the trace of k
  localparam [7:0] TRACE_MASK = {trace_of(8'h80), trace_of(8'h40), trace_of(8'h20), trace_of(8'h10), trace_of(8'h08), trace_of(8'h04), trace_of(8'h02), trace_of(8'h01)};

  // Stage 1: log of s1 and inverse of s1 cubed
  wire [7:0] s1 = in_syndrome[7:0];
  wire [7:0] s3 = in_syndrome[15:8];
  wire parity = in_syndrome[16];

  reg stage1_valid;
  reg [7:0] stage1_s3;
  reg stage1_parity;
  reg stage1_s1_zero;
  reg stage1_s3_zero;
  reg [7:0] stage1_log_s1;
  reg [7:0] stage1_inverse_cube;

  always @(posedge clk) begin
    if (reset)
      stage1_valid <= 1'b0;
    else
      stage1_valid <= in_valid;
  end

  always @(posedge clk) begin
    stage1_s3 <= s3;
    stage1_parity <= parity;
    stage1_s1_zero <= s1 == 8'h00;
    stage1_s3_zero <= s3 == 8'h00;
    stage1_log_s1 <= LOG_TABLE[8 * s1 +: 8];
    stage1_inverse_cube <= INVERSE_CUBE_TABLE[8 * s1 +: 8];
  end

  // Stage 2: k = s3 / s1^3 + 1
  reg stage2_valid;
  reg [7:0] stage2_k;
  reg stage2_parity;
  reg stage2_s1_zero;
  reg stage2_s3_zero;
  reg [7:0] stage2_log_s1;

  always @(posedge clk) begin
    if (reset)
      stage2_valid <= 1'b0;
    else
      stage2_valid <= stage1_valid;
  end

  always @(posedge clk) begin
    stage2_k <= gf_multiply(stage1_s3, stage1_inverse_cube) ^ 8'h01;
    stage2_parity <= stage1_parity;
    stage2_s1_zero <= stage1_s1_zero;
    stage2_s3_zero <= stage1_s3_zero;
    stage2_log_s1 <= stage1_log_s1;
  end

  // Stage 3: roots of y^2 + y = k and the decoding case
  // k = 0 means s3 = s1^3, the single-error syndrome, and its roots 0 and 1 give no locator.
  wire [15:0] roots = ROOT_TABLE[16 * stage2_k +: 16];
  wire k_zero = stage2_k == 8'h00;
  wire trace = ^(stage2_k & TRACE_MASK);

  wire no_error = stage2_s1_zero & stage2_s3_zero & ~stage2_parity;
  wire parity_error = stage2_s1_zero & stage2_s3_zero & stage2_parity;
  wire single_error = ~stage2_s1_zero & k_zero & stage2_parity;
  wire single_parity_error = ~stage2_s1_zero & k_zero & ~stage2_parity;
  wire double_error = ~stage2_s1_zero & ~k_zero & ~stage2_parity & ~trace;

  reg stage3_valid;
  reg stage3_fail;
  reg [1:0] stage3_count;
  reg stage3_root_positions;
  reg stage3_s1_position;
  reg stage3_position0_255;
  reg stage3_position1_255;
  reg [7:0] stage3_log_s1;
  reg [7:0] stage3_log_root0;
  reg [7:0] stage3_log_root1;

  always @(posedge clk) begin
    if (reset)
      stage3_valid <= 1'b0;
    else
      stage3_valid <= stage2_valid;
  end

  always @(posedge clk) begin
    stage3_fail <= ~(no_error | parity_error | single_error | single_parity_error | double_error);
    stage3_count <= {double_error | single_parity_error, single_error | parity_error};
    stage3_root_positions <= double_error;
    stage3_s1_position <= single_error | single_parity_error;
    stage3_position0_255 <= parity_error;
    stage3_position1_255 <= single_parity_error;
    stage3_log_s1 <= stage2_log_s1;
    stage3_log_root0 <= roots[7:0];
    stage3_log_root1 <= roots[15:8];
  end

  // Stage 4: error positions log(s1) + log(y) modulo 255
  // A sum of 255 or more wraps to sum + 1 in eight bits. Root 0 has the smaller log, so the
  // positions swap only when the sum with root 1 wraps and the sum with root 0 does not.
  wire [7:0] sum0 = stage3_log_s1 + stage3_log_root0;
  wire [8:0] sum0_plus_one = {1'b0, stage3_log_s1} + {1'b0, stage3_log_root0} + 9'd1;
  wire [7:0] sum1 = stage3_log_s1 + stage3_log_root1;
  wire [8:0] sum1_plus_one = {1'b0, stage3_log_s1} + {1'b0, stage3_log_root1} + 9'd1;
  wire wrap0 = sum0_plus_one[8];
  wire wrap1 = sum1_plus_one[8];
  wire [7:0] position_root0 = wrap0 ? sum0_plus_one[7:0] : sum0;
  wire [7:0] position_root1 = wrap1 ? sum1_plus_one[7:0] : sum1;
  wire swap = wrap1 & ~wrap0;
  wire [7:0] low_position = swap ? position_root1 : position_root0;
  wire [7:0] high_position = swap ? position_root0 : position_root1;

  reg stage4_valid;
  reg stage4_fail;
  reg [1:0] stage4_count;
  reg [7:0] stage4_position0;
  reg [7:0] stage4_position1;

  always @(posedge clk) begin
    if (reset)
      stage4_valid <= 1'b0;
    else
      stage4_valid <= stage3_valid;
  end

  // Select positions from one-hot cases
  always @(posedge clk) begin
    stage4_fail <= stage3_fail;
    stage4_count <= stage3_count;
    stage4_position0 <= ({8{stage3_root_positions}} & low_position) | ({8{stage3_s1_position}} & stage3_log_s1) | {8{stage3_position0_255}};
    stage4_position1 <= ({8{stage3_root_positions}} & high_position) | {8{stage3_position1_255}};
  end

  assign out_valid = stage4_valid;
  assign out_fail = stage4_fail;
  assign out_count = stage4_count;
  assign out_position0 = stage4_position0;
  assign out_position1 = stage4_position1;

endmodule
