// Four-state reset check
`timescale 1ps / 1ps

module reset_xcheck_tb;

  localparam HOLD_CYCLES = 8;
  localparam RUN_CYCLES = 300;
  localparam REPORT_LIMIT = 6;
  localparam [3:0] ADDR_STATUS = 4'h2;
  localparam [3:0] ADDR_FRAMING_ERRORS = 4'h6;

  reg dsp_clk = 1'b0;
  reg ring_clk = 1'b0;
  reg dsp_rst_n = 1'b0;
  reg ring_rst_n = 1'b0;
  reg dm_valid = 1'b0;
  reg dm_sof = 1'b0;
  reg [63:0] dm_hard = 64'h0;
  reg [127:0] dm_rel = 128'h0;
  reg ring_in_valid = 1'b0;
  reg ring_in_write = 1'b0;
  reg ring_in_done = 1'b0;
  reg [4:0] ring_in_hop = 5'h0;
  reg [3:0] ring_in_addr = 4'h0;
  reg [31:0] ring_in_data = 32'h0;
  reg scan_en = 1'b0;
  reg [15:0] scan_in = 16'h0;
  wire out_valid;
  wire out_sof;
  wire out_eof;
  wire [238:0] out_data;
  wire ring_out_valid;
  wire ring_out_write;
  wire ring_out_done;
  wire [4:0] ring_out_hop;
  wire [3:0] ring_out_addr;
  wire [31:0] ring_out_data;
  wire [15:0] scan_out;

  fec_slice dut (
    .dsp_clk(dsp_clk),
    .dsp_rst_n(dsp_rst_n),
    .dm_valid(dm_valid),
    .dm_sof(dm_sof),
    .dm_hard(dm_hard),
    .dm_rel(dm_rel),
    .out_valid(out_valid),
    .out_sof(out_sof),
    .out_eof(out_eof),
    .out_data(out_data),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in_valid(ring_in_valid),
    .ring_in_write(ring_in_write),
    .ring_in_done(ring_in_done),
    .ring_in_hop(ring_in_hop),
    .ring_in_addr(ring_in_addr),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_write(ring_out_write),
    .ring_out_done(ring_out_done),
    .ring_out_hop(ring_out_hop),
    .ring_out_addr(ring_out_addr),
    .ring_out_data(ring_out_data),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Clocks, 941 ps and 4 ns
  always begin
    #470 dsp_clk = 1'b1;
    #471 dsp_clk = 1'b0;
  end

  always begin
    #2000 ring_clk = 1'b1;
    #2000 ring_clk = 1'b0;
  end

  // Phase results
  reg [8*16-1:0] phase = "power-up";
  reg dsp_armed = 1'b0;
  reg ring_armed = 1'b0;
  integer dsp_samples = 0;
  integer dsp_unknown = 0;
  integer sram_unknown = 0;
  integer ring_samples = 0;
  integer ring_unknown = 0;
  integer reads_sent = 0;
  integer reads_served = 0;
  integer reads_unknown = 0;
  integer passed = 0;
  integer failed = 0;

  task report_unknown(input [8*16-1:0] name, input [238:0] value, inout integer count);
    begin
      count = count + 1;
      if (count <= REPORT_LIMIT)
        $display("reset_xcheck: FAIL %0s: %0s unknown at %0t ps: %0h", phase, name, $time, value);
    end
  endtask

  task check_sram(input [8*16-1:0] name, input enable, input write, input [7:0] address);
    begin
      if (enable === 1'bx || enable === 1'bz)
        report_unknown(name, enable, sram_unknown);
      else if (enable && (^{write, address}) === 1'bx)
        report_unknown(name, {write, address}, sram_unknown);
    end
  endtask

  // Sample the DSP outputs at every edge
  // The SRAM controls are checked too, because an unknown access corrupts
  // the whole array in the macro model.
  always @(posedge dsp_clk) begin
    if (dsp_armed) begin
      dsp_samples = dsp_samples + 1;
      if ((^out_valid) === 1'bx)
        report_unknown("out_valid", out_valid, dsp_unknown);
      if ((^out_sof) === 1'bx)
        report_unknown("out_sof", out_sof, dsp_unknown);
      if ((^out_eof) === 1'bx)
        report_unknown("out_eof", out_eof, dsp_unknown);
      if (out_valid !== 1'b1 && (^out_data) === 1'bx)
        report_unknown("out_data", out_data, dsp_unknown);
      check_sram("u_bits_c0_h0", dut.u_bits_c0_h0.enable, dut.u_bits_c0_h0.write, dut.u_bits_c0_h0.address);
      check_sram("u_bits_c0_h1", dut.u_bits_c0_h1.enable, dut.u_bits_c0_h1.write, dut.u_bits_c0_h1.address);
      check_sram("u_bits_c1_h0", dut.u_bits_c1_h0.enable, dut.u_bits_c1_h0.write, dut.u_bits_c1_h0.address);
      check_sram("u_bits_c1_h1", dut.u_bits_c1_h1.enable, dut.u_bits_c1_h1.write, dut.u_bits_c1_h1.address);
      check_sram("u_bits_c2_h0", dut.u_bits_c2_h0.enable, dut.u_bits_c2_h0.write, dut.u_bits_c2_h0.address);
      check_sram("u_bits_c2_h1", dut.u_bits_c2_h1.enable, dut.u_bits_c2_h1.write, dut.u_bits_c2_h1.address);
      check_sram("u_rel_f0_q0", dut.u_rel_f0_q0.enable, dut.u_rel_f0_q0.write, dut.u_rel_f0_q0.address);
      check_sram("u_rel_f0_q1", dut.u_rel_f0_q1.enable, dut.u_rel_f0_q1.write, dut.u_rel_f0_q1.address);
      check_sram("u_rel_f0_q2", dut.u_rel_f0_q2.enable, dut.u_rel_f0_q2.write, dut.u_rel_f0_q2.address);
      check_sram("u_rel_f0_q3", dut.u_rel_f0_q3.enable, dut.u_rel_f0_q3.write, dut.u_rel_f0_q3.address);
      check_sram("u_rel_f1_q0", dut.u_rel_f1_q0.enable, dut.u_rel_f1_q0.write, dut.u_rel_f1_q0.address);
      check_sram("u_rel_f1_q1", dut.u_rel_f1_q1.enable, dut.u_rel_f1_q1.write, dut.u_rel_f1_q1.address);
      check_sram("u_rel_f1_q2", dut.u_rel_f1_q2.enable, dut.u_rel_f1_q2.write, dut.u_rel_f1_q2.address);
      check_sram("u_rel_f1_q3", dut.u_rel_f1_q3.enable, dut.u_rel_f1_q3.write, dut.u_rel_f1_q3.address);
    end
  end

  // Sample the ring outputs at every edge
  always @(posedge ring_clk) begin
    if (ring_armed) begin
      ring_samples = ring_samples + 1;
      if ((^ring_out_valid) === 1'bx)
        report_unknown("ring_out_valid", ring_out_valid, ring_unknown);
      if ((^ring_out_done) === 1'bx)
        report_unknown("ring_out_done", ring_out_done, ring_unknown);
      if ((^ring_out_write) === 1'bx)
        report_unknown("ring_out_write", ring_out_write, ring_unknown);
      if ((^ring_out_hop) === 1'bx)
        report_unknown("ring_out_hop", ring_out_hop, ring_unknown);
      if ((^ring_out_addr) === 1'bx)
        report_unknown("ring_out_addr", ring_out_addr, ring_unknown);
      if (ring_out_valid !== 1'b1 && (^ring_out_data) === 1'bx)
        report_unknown("ring_out_data", ring_out_data, ring_unknown);
      if (ring_out_valid === 1'b1 && ring_out_done === 1'b1 && ring_out_write === 1'b0) begin
        reads_served = reads_served + 1;
        if ((^ring_out_data) === 1'bx)
          report_unknown("read data", ring_out_data, reads_unknown);
      end
    end
  end

  // Cycle waits, inputs change on falling edges
  task automatic dsp_cycles(input integer count);
    repeat (count) @(negedge dsp_clk);
  endtask

  task automatic ring_cycles(input integer count);
    repeat (count) @(negedge ring_clk);
  endtask

  // Send the first beats of a frame
  task automatic send_beats(input integer count);
    integer beat;
    begin
      for (beat = 0; beat < count; beat = beat + 1) begin
        @(negedge dsp_clk);
        dm_valid = 1'b1;
        dm_sof = (beat == 0);
        dm_hard = {32'h5A3C_96E1 ^ beat, 32'h0F1E_2D3C};
        dm_rel = {4{32'h9C6B_1E2D ^ beat}};
      end
      @(negedge dsp_clk);
      dm_valid = 1'b0;
      dm_sof = 1'b0;
      dm_hard = 64'h0;
      dm_rel = 128'h0;
    end
  endtask

  // Send one read word for this node
  task automatic send_read(input [3:0] address);
    begin
      @(negedge ring_clk);
      ring_in_valid = 1'b1;
      ring_in_addr = address;
      reads_sent = reads_sent + 1;
      @(negedge ring_clk);
      ring_in_valid = 1'b0;
      ring_in_addr = 4'h0;
    end
  endtask

  // Judge one check of the phase
  task judge(input [8*32-1:0] name, input ok, input integer samples);
    begin
      if (ok && samples > 0) begin
        passed = passed + 1;
        $display("reset_xcheck: %0s: %0s (%0d samples): pass", phase, name, samples);
      end
      else begin
        failed = failed + 1;
        $display("reset_xcheck: %0s: %0s (%0d samples): FAIL", phase, name, samples);
      end
    end
  endtask

  task close_phase;
    begin
      judge("DSP outputs known", dsp_unknown == 0, dsp_samples);
      judge("SRAM controls known", sram_unknown == 0, dsp_samples);
      judge("ring outputs known", ring_unknown == 0, ring_samples);
      judge("reads served with known data", reads_unknown == 0 && reads_served == reads_sent, reads_served);
      dsp_samples = 0;
      dsp_unknown = 0;
      sram_unknown = 0;
      ring_samples = 0;
      ring_unknown = 0;
      reads_sent = 0;
      reads_served = 0;
      reads_unknown = 0;
    end
  endtask

  initial begin
    // Hold both resets from power-up, every flop unknown
    $display("reset_xcheck: both resets low for %0d cycles of each clock", HOLD_CYCLES);
    fork
      begin
        repeat (HOLD_CYCLES) @(posedge dsp_clk);
        @(negedge dsp_clk);
        dsp_rst_n = 1'b1;
        dsp_armed = 1'b1;
      end
      begin
        repeat (HOLD_CYCLES) @(posedge ring_clk);
        @(negedge ring_clk);
        ring_rst_n = 1'b1;
        ring_armed = 1'b1;
      end
    join

    // Run with a few beats and reads
    $display("reset_xcheck: both released by %0t ps, running %0d DSP cycles", $time, RUN_CYCLES);
    fork
      dsp_cycles(RUN_CYCLES);
      begin
        dsp_cycles(30);
        send_beats(6);
      end
      begin
        ring_cycles(30);
        send_read(ADDR_STATUS);
        ring_cycles(4);
        send_read(ADDR_FRAMING_ERRORS);
      end
    join
    ring_cycles(2);
    close_phase;

    // Reset the DSP domain alone while a frame loads and a read passes
    phase = "DSP reset";
    $display("reset_xcheck: DSP reset alone at %0t ps", $time);
    fork
      send_beats(12);
      send_read(ADDR_STATUS);
      begin
        dsp_cycles(4);
        dsp_rst_n = 1'b0;
        dsp_cycles(HOLD_CYCLES);
        dsp_rst_n = 1'b1;
      end
    join
    fork
      dsp_cycles(RUN_CYCLES);
      begin
        dsp_cycles(25);
        send_beats(6);
      end
      begin
        ring_cycles(20);
        send_read(ADDR_STATUS);
        ring_cycles(4);
        send_read(ADDR_FRAMING_ERRORS);
      end
    join
    ring_cycles(2);
    close_phase;

    // Reset the ring domain alone while a read passes and a frame loads
    phase = "ring reset";
    $display("reset_xcheck: ring reset alone at %0t ps", $time);
    fork
      send_beats(12);
      send_read(ADDR_STATUS);
      begin
        ring_cycles(2);
        ring_rst_n = 1'b0;
        ring_cycles(HOLD_CYCLES);
        ring_rst_n = 1'b1;
      end
    join
    fork
      dsp_cycles(RUN_CYCLES);
      begin
        dsp_cycles(10);
        send_beats(6);
      end
      begin
        ring_cycles(10);
        send_read(ADDR_STATUS);
        ring_cycles(4);
        send_read(ADDR_FRAMING_ERRORS);
      end
    join
    ring_cycles(2);
    close_phase;

    $display("reset_xcheck: %0d passed, %0d failed", passed, failed);
    $finish;
  end

  // Stop a run that hangs
  initial begin
    #100_000_000;
    $display("reset_xcheck: FAIL watchdog expired at %0t ps", $time);
    $display("reset_xcheck: %0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
