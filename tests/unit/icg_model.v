// Simulation model of the ASAP7 integrated clock gate

module ICGx1_ASAP7_75t_L (
  input CLK,
  input ENA,
  input SE,
  output GCLK
);

  reg enable_latch;

  // Hold the enable while the clock is high
  always @(CLK or ENA or SE) begin
    if (!CLK)
      enable_latch = ENA | SE;
  end

  assign GCLK = CLK & enable_latch;

endmodule
