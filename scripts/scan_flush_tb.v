// Scan flush testbench
`timescale 1ns / 1ps

module scan_flush_tb;

  reg tester_clock = 1'b0;
  reg [15:0] scan_in = 16'h0000;
  wire [15:0] scan_out;
  reg [15:0] stimulus [0:65535];
  integer cycles;
  integer cycle;
  integer dump;
  reg [1023:0] stimulus_file;
  reg [1023:0] observed_file;

  // Hold functional inputs still, resets released
  fec_slice dut (
    .dsp_clk(tester_clock),
    .dsp_rst_n(1'b1),
    .dm_valid(1'b0),
    .dm_sof(1'b0),
    .dm_hard(64'h0),
    .dm_rel(128'h0),
    .out_valid(),
    .out_sof(),
    .out_eof(),
    .out_data(),
    .ring_clk(tester_clock),
    .ring_rst_n(1'b1),
    .ring_in_valid(1'b0),
    .ring_in_write(1'b0),
    .ring_in_done(1'b0),
    .ring_in_hop(5'h0),
    .ring_in_addr(4'h0),
    .ring_in_data(32'h0),
    .ring_out_valid(),
    .ring_out_write(),
    .ring_out_done(),
    .ring_out_hop(),
    .ring_out_addr(),
    .ring_out_data(),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Shift one word a cycle and record the chain outputs
  // Inputs change with the falling edge and outputs are sampled 1 ns before
  // it, so that a 10 ns tester cycle holds one rising edge.
  initial begin
    if (!$value$plusargs("stimulus=%s", stimulus_file) || !$value$plusargs("observed=%s", observed_file) ||
        !$value$plusargs("cycles=%d", cycles)) begin
      $display("scan_flush_tb: FAIL needs +stimulus=, +observed= and +cycles=");
      $fatal(1);
    end
    $readmemh(stimulus_file, stimulus, 0, cycles - 1);
    dump = $fopen(observed_file, "w");
    $display("scan_flush_tb: shifting %0d cycles at 10 ns", cycles);
    for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
      tester_clock = 1'b0;
      scan_in = stimulus[cycle];
      #5;
      tester_clock = 1'b1;
      #4;
      $fwrite(dump, "%h\n", scan_out);
      #1;
      if (cycle % 1000 == 999)
        $display("scan_flush_tb: %0d cycles shifted", cycle + 1);
    end
    $fclose(dump);
    $display("scan_flush_tb: done");
    $finish;
  end

endmodule

// ASAP7 clock gate model
// read_liberty drops the ICG cells, whose function is given only as a clock
// gating statetable. The enable is latched while the clock is low.
module scan_flush_clock_gate (
  input CLK,
  input ENA,
  input SE,
  output GCLK
);

  reg enable_latch;

  always @(CLK or ENA or SE) begin
    if (!CLK)
      enable_latch = ENA | SE;
  end

  assign GCLK = CLK & enable_latch;

endmodule

// SRAM stub
// The macro's outputs lie in no chain, so it reads zero here.
module fakeram_256x128 (
  input clk,
  input ce_in,
  input we_in,
  input [7:0] addr_in,
  input [127:0] wd_in,
  output [127:0] rd_out
);

  assign rd_out = 128'h0;

endmodule
