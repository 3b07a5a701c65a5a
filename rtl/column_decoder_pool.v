// Column decoder pool

module column_decoder_pool #(
  parameter COL_DECODERS = 4
) (
  input clk,
  input reset,
  input scan_en,
  input clear,
  input pass_start,
  input [COL_DECODERS-1:0] decoder_run,
  input [COL_DECODERS-1:0] head_valid,
  input [17*COL_DECODERS-1:0] head_syndrome,
  output [COL_DECODERS-1:0] result_fail,
  output [2*COL_DECODERS-1:0] result_count,
  output [8*COL_DECODERS-1:0] result_position0,
  output [8*COL_DECODERS-1:0] result_position1,
  output [8:0] failed_columns,
  output [4:0] column_corrections
);

  wire [COL_DECODERS-1:0] result_valid;

  // Decoders, one per chain
  genvar k;
  generate
    for (k = 0; k < COL_DECODERS; k = k + 1) begin : decoder
      wire decoder_clock;

      clock_gate u_gate (
        .clk(clk),
        .enable(decoder_run[k] | clear | reset),
        .test_enable(scan_en),
        .gated_clk(decoder_clock)
      );

      ebch_decoder u_decoder (
        .clk(decoder_clock),
        .reset(reset),
        .in_valid(head_valid[k]),
        .in_syndrome(head_syndrome[17*k +: 17]),
        .out_valid(result_valid[k]),
        .out_fail(result_fail[k]),
        .out_count(result_count[2*k +: 2]),
        .out_position0(result_position0[8*k +: 8]),
        .out_position1(result_position1[8*k +: 8])
      );
    end
  endgenerate

  // Sum this cycle's failures and positions
  reg [3:0] failures_now;
  reg [4:0] positions_now;
  integer i;

  always @* begin
    failures_now = 4'd0;
    positions_now = 5'd0;
    for (i = 0; i < COL_DECODERS; i = i + 1) begin
      if (result_valid[i] & result_fail[i])
        failures_now = failures_now + 4'd1;
      if (result_valid[i] & ~result_fail[i])
        positions_now = positions_now + {3'd0, result_count[2*i +: 2]};
    end
  end

  // Count failed columns over the pass
  reg [8:0] failed_count;

  always @(posedge clk) begin
    if (reset | pass_start)
      failed_count <= 9'd0;
    else
      failed_count <= failed_count + {5'd0, failures_now};
  end

  // Register the positions returned
  reg [4:0] positions_returned;

  always @(posedge clk) begin
    positions_returned <= positions_now;
  end

  assign failed_columns = failed_count;
  assign column_corrections = positions_returned;

endmodule
