// Two-flop synchronizer

module sync_cell (
  input  clk,
  input  d,
  output q
);

  (* keep = "true", async_reg = "true" *) reg stage1;
  (* keep = "true", async_reg = "true" *) reg stage2;

  // Sample the foreign signal twice
  always @(posedge clk) begin
    stage1 <= d;
    stage2 <= stage1;
  end

  assign q = stage2;

endmodule
