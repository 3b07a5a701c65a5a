// Column lane array testbench

`timescale 1ns / 1ps

module lanes_tb;

  parameter COL_DECODERS = 4;

  localparam CHAIN_LANES = (256 + COL_DECODERS - 1) / COL_DECODERS;
  localparam PASS_CYCLES = CHAIN_LANES + 6;
  localparam CASES = 10;

  reg clk = 1'b0;

  always #0.5 clk = ~clk;

  // Ports
  reg reset;
  reg scan_en;
  reg clear;
  reg lookup_valid;
  reg [7:0] lookup_row;
  reg update_valid;
  reg [16:0] update_term;
  reg [255:0] update_bits;
  reg column_start;
  wire [255:0] correction;
  wire column_done;
  wire [8:0] failed_columns;
  wire [4:0] column_corrections;
  wire [255:0] column_failed;
  wire syndrome_nonzero;

  column_lanes #(
    .COL_DECODERS(COL_DECODERS)
  ) dut (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .clear(clear),
    .lookup_valid(lookup_valid),
    .lookup_row(lookup_row),
    .correction(correction),
    .update_valid(update_valid),
    .update_term(update_term),
    .update_bits(update_bits),
    .column_start(column_start),
    .column_done(column_done),
    .failed_columns(failed_columns),
    .column_corrections(column_corrections),
    .column_failed(column_failed),
    .syndrome_nonzero(syndrome_nonzero)
  );

  // Vectors: one row of bits per word, one lane result per word
  // A lane result holds fail in bit 24, the count in bits 17:16 and the positions in bits 15:8 and 7:0.
  reg [255:0] case_rows [0:CASES*256-1];
  reg [31:0] case_results [0:CASES*256-1];
  reg [1023:0] rows_file;
  reg [1023:0] results_file;

  // Reference state
  reg [16:0] model_syndrome [0:255];
  reg [31:0] model_result [0:255];
  reg syndromes_known;
  reg results_known;
  reg [2:0] nonzero_history;
  reg [2:0] history_known;
  reg [255:0] expected_correction;
  reg correction_known;
  reg [255:0] next_correction;
  reg next_correction_known;
  reg pass_active;
  integer pass_end;
  integer pass_case;
  reg [8:0] expected_failed;
  reg failed_known;
  integer expected_positions;
  integer positions_seen;
  reg in_reset;
  reg in_reset_previous;

  integer cycle;
  integer seed;
  integer mismatches;
  integer case_mismatches;
  integer checks;
  integer passed;
  integer failed;
  integer permutation [0:255];

  // Power of alpha in GF(2^8)
  function [7:0] alpha_power;
    input integer exponent;
    integer i;
    reg [7:0] value;
    begin
      value = 8'h01;
      for (i = 0; i < exponent % 255; i = i + 1)
        value = {value[6:0], 1'b0} ^ (value[7] ? 8'h1d : 8'h00);
      alpha_power = value;
    end
  endfunction

  // Lane term of one row
  function [16:0] row_term;
    input integer row;
    begin
      if (row == 255)
        row_term = {1'b1, 16'h0000};
      else
        row_term = {1'b1, alpha_power(3 * row), alpha_power(row)};
    end
  endfunction

  function lane_hit;
    input [31:0] result;
    input [7:0] row;
    begin
      lane_hit = (result[17:16] != 2'd0 && result[7:0] == row) || (result[17:16] == 2'd2 && result[15:8] == row);
    end
  endfunction

  function [255:0] random_bits;
    input integer unused;
    integer i;
    begin
      for (i = 0; i < 8; i = i + 1)
        random_bits[32*i +: 32] = $random(seed);
    end
  endfunction

  task report_mismatch;
    input [8*24-1:0] what;
    begin
      mismatches = mismatches + 1;
      case_mismatches = case_mismatches + 1;
      if (mismatches <= 20)
        $display("lanes: N=%0d cycle %0d mismatch in %0s", COL_DECODERS, cycle, what);
    end
  endtask

  // Compare the outputs of the current cycle
  task check_outputs;
    integer c;
    reg [255:0] failed_vector;
    begin
      if (history_known[2]) begin
        checks = checks + 1;
        if (syndrome_nonzero !== nonzero_history[2])
          report_mismatch("syndrome_nonzero");
      end
      if (correction_known) begin
        checks = checks + 1;
        if (correction !== expected_correction)
          report_mismatch("correction");
      end
      if (results_known) begin
        for (c = 0; c < 256; c = c + 1)
          failed_vector[c] = model_result[c][24];
        checks = checks + 1;
        if (column_failed !== failed_vector)
          report_mismatch("column_failed");
      end
      if (!in_reset) begin
        checks = checks + 2;
        if (column_done !== (pass_active && cycle == pass_end))
          report_mismatch("column_done");
        if (pass_active && cycle > pass_end - PASS_CYCLES)
          positions_seen = positions_seen + column_corrections;
        else if (column_corrections !== 5'd0)
          report_mismatch("column_corrections idle");
      end
      if (failed_known) begin
        checks = checks + 1;
        if (failed_columns !== expected_failed)
          report_mismatch("failed_columns");
      end
      if (pass_active && cycle == pass_end) begin
        checks = checks + 1;
        if (positions_seen != expected_positions)
          report_mismatch("column_corrections sum");
      end
    end
  endtask

  // Apply this cycle's inputs to the reference, clock, then check the next cycle
  task step;
    integer c;
    reg any;
    begin
      next_correction = 256'd0;
      next_correction_known = 1'b1;
      if (lookup_valid) begin
        next_correction_known = results_known;
        for (c = 0; c < 256; c = c + 1)
          next_correction[c] = lane_hit(model_result[c], lookup_row);
      end
      if (update_valid) begin
        for (c = 0; c < 256; c = c + 1)
          if (update_bits[c])
            model_syndrome[c] = model_syndrome[c] ^ update_term;
      end
      if (clear) begin
        for (c = 0; c < 256; c = c + 1) begin
          model_syndrome[c] = 17'd0;
          model_result[c] = 32'd0;
        end
        results_known = 1'b1;
      end
      if (column_start) begin
        pass_active = 1'b1;
        pass_end = cycle + PASS_CYCLES;
        syndromes_known = 1'b0;
        results_known = 1'b0;
        positions_seen = 0;
      end
      if (reset) begin
        for (c = 0; c < 256; c = c + 1) begin
          model_syndrome[c] = 17'd0;
          model_result[c] = 32'd0;
        end
        pass_active = 1'b0;
        expected_failed = 9'd0;
        syndromes_known = 1'b1;
        results_known = 1'b1;
        next_correction_known = 1'b1;
      end

      @(posedge clk);
      @(negedge clk);
      cycle = cycle + 1;

      // Lanes hold their results after the pass
      if (pass_active && cycle == pass_end + 1) begin
        for (c = 0; c < 256; c = c + 1) begin
          model_syndrome[c] = 17'd0;
          model_result[c] = case_results[256*pass_case + c];
        end
        pass_active = 1'b0;
        syndromes_known = 1'b1;
        results_known = 1'b1;
      end
      if (pass_active && cycle == pass_end) begin
        failed_known = 1'b1;
        expected_failed = 9'd0;
        expected_positions = 0;
        for (c = 0; c < 256; c = c + 1) begin
          expected_failed = expected_failed + case_results[256*pass_case + c][24];
          expected_positions = expected_positions + case_results[256*pass_case + c][17:16];
        end
      end
      if (pass_active && cycle == pass_end - PASS_CYCLES + 1)
        failed_known = 1'b0;

      in_reset = reset;
      correction_known = next_correction_known & ~reset;
      expected_correction = next_correction;
      if (reset) begin
        results_known = 1'b0;
        failed_known = 1'b0;
      end else if (in_reset_previous) begin
        results_known = 1'b1;
        failed_known = 1'b1;
      end
      in_reset_previous = reset;

      any = 1'b0;
      for (c = 0; c < 256; c = c + 1)
        any = any | (|model_syndrome[c]);
      nonzero_history = {nonzero_history[1:0], any};
      history_known = {history_known[1:0], syndromes_known & ~reset};

      check_outputs;

      // Idle inputs with noise on the data
      clear = 1'b0;
      column_start = 1'b0;
      update_valid = 1'b0;
      update_term = $random(seed);
      update_bits = random_bits(0);
      lookup_valid = 1'b0;
      lookup_row = $random(seed);
    end
  endtask

  task shuffle;
    integer i;
    integer j;
    integer swap;
    begin
      for (i = 0; i < 256; i = i + 1)
        permutation[i] = i;
      for (i = 255; i > 0; i = i - 1) begin
        j = {$random(seed)} % (i + 1);
        swap = permutation[i];
        permutation[i] = permutation[j];
        permutation[j] = swap;
      end
    end
  endtask

  // Maybe look up a random row while the lanes are loaded
  task random_lookup;
    begin
      if ({$random(seed)} % 2 == 0) begin
        lookup_valid = 1'b1;
        lookup_row = $random(seed);
      end
    end
  endtask

  // Load rows of a case, idle cycles in between, the last row in the final cycle
  task load_rows;
    input integer index;
    input integer count;
    integer i;
    begin
      shuffle;
      for (i = 0; i < count; i = i + 1) begin
        while ({$random(seed)} % 10 == 0) begin
          random_lookup;
          step;
        end
        update_valid = 1'b1;
        update_term = row_term(permutation[i]);
        update_bits = case_rows[256*index + permutation[i]];
        random_lookup;
        if (i != count - 1)
          step;
      end
    end
  endtask

  // Look up every row once
  task sweep_lookups;
    integer i;
    begin
      shuffle;
      for (i = 0; i < 256; i = i + 1) begin
        lookup_valid = 1'b1;
        lookup_row = permutation[i];
        step;
      end
      step;
    end
  endtask

  // Run a column pass over the loaded rows and sweep the lookups
  task column_pass;
    input integer index;
    input tight;
    integer i;
    begin
      if (!tight) begin
        step;
        for (i = {$random(seed)} % 4; i > 0; i = i - 1)
          step;
      end
      column_start = 1'b1;
      pass_case = index;
      step;
      while (pass_active)
        step;
      sweep_lookups;
    end
  endtask

  task start_case;
    begin
      case_mismatches = 0;
    end
  endtask

  task finish_case;
    input [8*32-1:0] name;
    input with_pass;
    begin
      if (case_mismatches != 0) begin
        failed = failed + 1;
        $display("lanes: N=%0d %0s: %0d mismatches, FAILED", COL_DECODERS, name, case_mismatches);
      end else if (with_pass) begin
        passed = passed + 1;
        $display("lanes: N=%0d %0s: failed_columns %0d, corrections %0d, passed", COL_DECODERS, name, expected_failed, expected_positions);
      end else begin
        passed = passed + 1;
        $display("lanes: N=%0d %0s: passed", COL_DECODERS, name);
      end
    end
  endtask

  task run_case;
    input integer index;
    input tight;
    input [8*32-1:0] name;
    begin
      start_case;
      load_rows(index, 256);
      column_pass(index, tight);
      finish_case(name, 1);
    end
  endtask

  integer i;
  integer abort_after;

  initial begin
    if (!$value$plusargs("rows=%s", rows_file) || !$value$plusargs("results=%s", results_file)) begin
      $display("lanes: +rows= and +results= are required");
      $fatal(1);
    end
    $readmemh(rows_file, case_rows);
    $readmemh(results_file, case_results);
    if (^case_rows[CASES*256-1] === 1'bx || ^case_results[CASES*256-1] === 1'bx) begin
      $display("lanes: vector files incomplete");
      $fatal(1);
    end
    seed = 7 * COL_DECODERS + 1;
    cycle = 0;
    mismatches = 0;
    checks = 0;
    passed = 0;
    failed = 0;
    pass_active = 1'b0;
    pass_end = 0;
    pass_case = 0;
    expected_positions = 0;
    positions_seen = 0;
    expected_failed = 9'd0;
    failed_known = 1'b0;
    syndromes_known = 1'b0;
    results_known = 1'b0;
    nonzero_history = 3'd0;
    history_known = 3'd0;
    correction_known = 1'b0;
    in_reset_previous = 1'b1;
    in_reset = 1'b1;
    scan_en = 1'b0;
    clear = 1'b0;
    column_start = 1'b0;
    update_valid = 1'b0;
    update_term = 17'd0;
    update_bits = 256'd0;
    lookup_valid = 1'b0;
    lookup_row = 8'd0;
    $display("lanes: N=%0d, chains of %0d lanes, pass of %0d cycles", COL_DECODERS, CHAIN_LANES, PASS_CYCLES);

    // Reset
    start_case;
    reset = 1'b1;
    for (i = 0; i < 6; i = i + 1)
      step;
    reset = 1'b0;
    for (i = 0; i < 4; i = i + 1)
      step;
    finish_case("reset", 0);

    // Passes back to back, with and without a gap before the start
    run_case(0, 1, "codewords only");
    run_case(1, 1, "random columns");
    run_case(2, 0, "random columns");
    run_case(3, 1, "every column failing");
    if (expected_failed != 9'd256) begin
      failed = failed + 1;
      $display("lanes: N=%0d every column failing counted %0d", COL_DECODERS, expected_failed);
    end
    run_case(4, 0, "error at row 255 only");
    run_case(5, 1, "errors at rows 0, 254, 255");

    // Lane clear between rows: the rows before it are dropped
    start_case;
    load_rows(6, 100);
    step;
    clear = 1'b1;
    random_lookup;
    step;
    load_rows(7, 256);
    column_pass(7, 1);
    finish_case("lane clear, then random columns", 1);

    // Lane clear after a pass: results and flags drop, syndromes stay zero
    start_case;
    clear = 1'b1;
    step;
    sweep_lookups;
    finish_case("lane clear after a pass", 0);

    // Reset during a pass, then a pass on a clean start
    start_case;
    load_rows(8, 256);
    column_start = 1'b1;
    pass_case = 8;
    step;
    abort_after = 2 + {$random(seed)} % CHAIN_LANES;
    for (i = 0; i < abort_after; i = i + 1)
      step;
    reset = 1'b1;
    for (i = 0; i < 5; i = i + 1)
      step;
    reset = 1'b0;
    for (i = 0; i < 4; i = i + 1)
      step;
    finish_case("reset during a pass", 0);
    run_case(9, 1, "errors at rows 0, 254, 255");

    $display("lanes: N=%0d, %0d checks, %0d mismatches", COL_DECODERS, checks, mismatches);
    $display("lanes: %0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $fatal(1);
    $finish;
  end

endmodule
