// Row output registers

module output_stage (
  input clk,
  input reset,
  input row_valid,
  input row_first,
  input row_last,
  input [238:0] row_data,
  output out_valid,
  output out_sof,
  output out_eof,
  output [238:0] out_data
);

  // Load zeros outside valid rows, so the ports come straight from flops
  reg valid_flop;
  reg sof_flop;
  reg eof_flop;
  reg [238:0] data_flop;

  always @(posedge clk) begin
    if (reset) begin
      valid_flop <= 1'b0;
      sof_flop <= 1'b0;
      eof_flop <= 1'b0;
      data_flop <= 239'd0;
    end
    else begin
      valid_flop <= row_valid;
      sof_flop <= row_valid & row_first;
      eof_flop <= row_valid & row_last;
      data_flop <= row_valid ? row_data : 239'd0;
    end
  end

  assign out_valid = valid_flop;
  assign out_sof = sof_flop;
  assign out_eof = eof_flop;
  assign out_data = data_flop;

endmodule
