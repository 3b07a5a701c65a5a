// Reset synchronizer and ready delay

module reset_ready #(
  parameter READY_DELAY = 16
) (
  input  clk,
  input  rst_n,
  output reset,
  output ready
);

  // Size the counter to hold READY_DELAY
  function integer count_width(input integer limit);
    integer value;
    begin
      count_width = 1;
      for (value = limit; value > 1; value = value / 2)
        count_width = count_width + 1;
    end
  endfunction

  localparam WIDTH = count_width(READY_DELAY);
  localparam [WIDTH-1:0] LAST_COUNT = READY_DELAY - 1;

  wire             rst_n_sync;
  reg  [WIDTH-1:0] count;
  reg              ready_flop;

  // Synchronize the reset input
  sync_cell u_reset_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (rst_n_sync)
  );

  assign reset = ~rst_n_sync;

  // Count cycles out of reset
  always @(posedge clk) begin
    if (reset)
      count <= {WIDTH{1'b0}};
    else if (!ready_flop)
      count <= count + 1'b1;
  end

  // Raise ready READY_DELAY cycles after reset falls
  always @(posedge clk) begin
    if (reset)
      ready_flop <= 1'b0;
    else if (count == LAST_COUNT)
      ready_flop <= 1'b1;
  end

  assign ready = ready_flop;

endmodule
