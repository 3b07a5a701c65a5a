// Row syndrome tree

module syndrome_tree (
  input clk,
  input [255:0] row,
  output [16:0] syndrome
);

  // Row positions that feed one syndrome bit
  // Bits 7:0 take alpha^j, bits 15:8 take alpha^(3j), bit 16 takes every position.
  // Position 255 is left out of s1 and s3 because alpha^255 equals alpha^0.
  function [255:0] row_mask;
    input integer syndrome_bit;
    integer position;
    integer step;
    reg [7:0] power1;
    reg [7:0] power3;
    begin
      row_mask = {256{syndrome_bit == 16}};
      power1 = 8'h01;
      power3 = 8'h01;
      for (position = 0; position < 255; position = position + 1) begin
        if (syndrome_bit < 8)
          row_mask[position] = power1[syndrome_bit];
        else if (syndrome_bit < 16)
          row_mask[position] = power3[syndrome_bit - 8];
        power1 = {power1[6:0], 1'b0} ^ (power1[7] ? 8'h1d : 8'h00);
        for (step = 0; step < 3; step = step + 1)
          power3 = {power3[6:0], 1'b0} ^ (power3[7] ? 8'h1d : 8'h00);
      end
    end
  endfunction

  // Quarter syndromes
  wire [67:0] quarter_sum;
  reg [67:0] quarter_syndrome;

  genvar q;
  genvar b;
  generate
    for (b = 0; b < 17; b = b + 1) begin : syndrome_bit
      localparam [255:0] MASK = row_mask(b);
      for (q = 0; q < 4; q = q + 1) begin : quarter
        assign quarter_sum[17 * q + b] = ^(row[64 * q +: 64] & MASK[64 * q +: 64]);
      end
    end
  endgenerate

  always @(posedge clk)
    quarter_syndrome <= quarter_sum;

  // Syndrome sum
  reg [16:0] syndrome_sum;

  always @(posedge clk)
    syndrome_sum <= quarter_syndrome[16:0] ^ quarter_syndrome[33:17] ^ quarter_syndrome[50:34] ^ quarter_syndrome[67:51];

  assign syndrome = syndrome_sum;

endmodule
