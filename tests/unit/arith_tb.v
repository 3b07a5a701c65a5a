// Arithmetic unit testbench

module arith_tb;

  reg clk = 1'b1;

  always #1 clk = ~clk;

  integer passed = 0;
  integer failed = 0;
  integer streams_done = 0;
  integer decoder_checks = 0;
  integer chain_checks = 0;
  integer tree_checks = 0;
  integer select_checks = 0;

  // Decoder on direct syndromes
  reg decoder_reset;
  reg decoder_valid;
  reg [16:0] decoder_syndrome;
  wire decoder_out_valid;
  wire decoder_out_fail;
  wire [1:0] decoder_out_count;
  wire [7:0] decoder_out_position0;
  wire [7:0] decoder_out_position1;

  ebch_decoder u_decoder (
    .clk(clk),
    .reset(decoder_reset),
    .in_valid(decoder_valid),
    .in_syndrome(decoder_syndrome),
    .out_valid(decoder_out_valid),
    .out_fail(decoder_out_fail),
    .out_count(decoder_out_count),
    .out_position0(decoder_out_position0),
    .out_position1(decoder_out_position1)
  );

  // Syndrome tree followed by a decoder
  reg chain_reset;
  reg [255:0] tree_row;
  wire [16:0] tree_syndrome;
  wire chain_out_valid;
  wire chain_out_fail;
  wire [1:0] chain_out_count;
  wire [7:0] chain_out_position0;
  wire [7:0] chain_out_position1;

  syndrome_tree u_tree (
    .clk(clk),
    .row(tree_row),
    .syndrome(tree_syndrome)
  );

  ebch_decoder u_chain_decoder (
    .clk(clk),
    .reset(chain_reset),
    .in_valid(1'b1),
    .in_syndrome(tree_syndrome),
    .out_valid(chain_out_valid),
    .out_fail(chain_out_fail),
    .out_count(chain_out_count),
    .out_position0(chain_out_position0),
    .out_position1(chain_out_position1)
  );

  // Soft select
  reg [511:0] select_reliability;
  reg [255:0] select_mask;
  wire select_found;
  wire [7:0] select_position;

  soft_select u_select (
    .clk(clk),
    .reliability(select_reliability),
    .mask(select_mask),
    .found(select_found),
    .position(select_position)
  );

  // Open a vector file named by a plusarg
  function automatic integer open_vectors;
    input [8*16-1:0] name;
    reg [8*1024-1:0] path;
    begin
      open_vectors = 0;
      if (name == "decoder" && $value$plusargs("decoder=%s", path))
        open_vectors = $fopen(path, "r");
      if (name == "tree" && $value$plusargs("tree=%s", path))
        open_vectors = $fopen(path, "r");
      if (name == "select" && $value$plusargs("select=%s", path))
        open_vectors = $fopen(path, "r");
      if (open_vectors == 0) begin
        $display("arith: cannot open the %0s vectors", name);
        failed = failed + 1;
      end
    end
  endfunction

  // Compare one decoder output against its expectation
  // Code 0 wants out_valid low, code 1 wants out_valid high and every field equal, code 2 is not checked.
  task automatic check_decoder;
    input [8*16-1:0] name;
    input integer cycle;
    input [3:0] code;
    input valid;
    input fail;
    input [1:0] count;
    input [7:0] position0;
    input [7:0] position1;
    input expected_fail;
    input [1:0] expected_count;
    input [7:0] expected_position0;
    input [7:0] expected_position1;
    begin
      if (code != 4'd2 && name == "decoder")
        decoder_checks = decoder_checks + 1;
      if (code != 4'd2 && name == "chain")
        chain_checks = chain_checks + 1;
      if (code == 4'd0) begin
        if (valid === 1'b0) begin
          passed = passed + 1;
        end
        else begin
          failed = failed + 1;
          $display("%0s: cycle %0d: out_valid %b, expected 0", name, cycle, valid);
        end
      end
      else if (code == 4'd1) begin
        if ({valid, fail, count, position0, position1} === {1'b1, expected_fail, expected_count, expected_position0, expected_position1}) begin
          passed = passed + 1;
        end
        else begin
          failed = failed + 1;
          $display("%0s: cycle %0d: valid %b fail %b count %0d positions %0d %0d, expected fail %b count %0d positions %0d %0d",
                   name, cycle, valid, fail, count, position0, position1,
                   expected_fail, expected_count, expected_position0, expected_position1);
        end
      end
    end
  endtask

  // Run the decoder vectors
  integer decoder_file;
  integer decoder_cycle;
  integer decoder_fields;
  reg [3:0] decoder_line_reset;
  reg [3:0] decoder_line_valid;
  reg [19:0] decoder_line_syndrome;
  reg [3:0] decoder_code;
  reg [3:0] decoder_expected_fail;
  reg [3:0] decoder_expected_count;
  reg [7:0] decoder_expected_position0;
  reg [7:0] decoder_expected_position1;

  initial begin
    decoder_file = open_vectors("decoder");
    decoder_cycle = 0;
    decoder_fields = 8;
    while (decoder_file != 0 && decoder_fields == 8) begin
      decoder_fields = $fscanf(decoder_file, "%h %h %h %h %h %h %h %h\n", decoder_line_reset, decoder_line_valid,
                               decoder_line_syndrome, decoder_code, decoder_expected_fail, decoder_expected_count,
                               decoder_expected_position0, decoder_expected_position1);
      if (decoder_fields == 8) begin
        @(negedge clk);
        check_decoder("decoder", decoder_cycle, decoder_code, decoder_out_valid, decoder_out_fail, decoder_out_count,
                      decoder_out_position0, decoder_out_position1, decoder_expected_fail[0], decoder_expected_count[1:0],
                      decoder_expected_position0, decoder_expected_position1);
        decoder_reset = decoder_line_reset[0];
        decoder_valid = decoder_line_valid[0];
        decoder_syndrome = decoder_line_syndrome[16:0];
        decoder_cycle = decoder_cycle + 1;
        if (decoder_cycle % 32768 == 0)
          $display("decoder: %0d cycles, %0d passed, %0d failed so far", decoder_cycle, passed, failed);
      end
    end
    $display("decoder: %0d cycles done", decoder_cycle);
    streams_done = streams_done + 1;
  end

  // Run the syndrome tree vectors
  integer tree_file;
  integer tree_cycle;
  integer tree_fields;
  reg [3:0] tree_line_reset;
  reg [255:0] tree_line_row;
  reg [3:0] tree_code;
  reg [19:0] tree_expected_syndrome;
  reg [3:0] chain_code;
  reg [3:0] chain_expected_fail;
  reg [3:0] chain_expected_count;
  reg [7:0] chain_expected_position0;
  reg [7:0] chain_expected_position1;

  initial begin
    tree_file = open_vectors("tree");
    tree_cycle = 0;
    tree_fields = 9;
    while (tree_file != 0 && tree_fields == 9) begin
      tree_fields = $fscanf(tree_file, "%h %h %h %h %h %h %h %h %h\n", tree_line_reset, tree_line_row, tree_code,
                            tree_expected_syndrome, chain_code, chain_expected_fail, chain_expected_count,
                            chain_expected_position0, chain_expected_position1);
      if (tree_fields == 9) begin
        @(negedge clk);
        if (tree_code == 4'd1)
          tree_checks = tree_checks + 1;
        if (tree_code == 4'd1 && tree_syndrome === tree_expected_syndrome[16:0]) begin
          passed = passed + 1;
        end
        else if (tree_code == 4'd1) begin
          failed = failed + 1;
          $display("tree: cycle %0d: syndrome %05h, expected %05h", tree_cycle, tree_syndrome, tree_expected_syndrome);
        end
        check_decoder("chain", tree_cycle, chain_code, chain_out_valid, chain_out_fail, chain_out_count,
                      chain_out_position0, chain_out_position1, chain_expected_fail[0], chain_expected_count[1:0],
                      chain_expected_position0, chain_expected_position1);
        chain_reset = tree_line_reset[0];
        tree_row = tree_line_row;
        tree_cycle = tree_cycle + 1;
      end
    end
    $display("tree: %0d cycles done, %0d passed, %0d failed so far", tree_cycle, passed, failed);
    streams_done = streams_done + 1;
  end

  // Run the soft select vectors
  integer select_file;
  integer select_cycle;
  integer select_fields;
  reg [511:0] select_line_reliability;
  reg [255:0] select_line_mask;
  reg [3:0] select_code;
  reg [3:0] select_expected_found;
  reg [7:0] select_expected_position;

  initial begin
    select_file = open_vectors("select");
    select_cycle = 0;
    select_fields = 5;
    while (select_file != 0 && select_fields == 5) begin
      select_fields = $fscanf(select_file, "%h %h %h %h %h\n", select_line_reliability, select_line_mask, select_code,
                              select_expected_found, select_expected_position);
      if (select_fields == 5) begin
        @(negedge clk);
        if (select_code == 4'd1)
          select_checks = select_checks + 1;
        if (select_code == 4'd1 && {select_found, select_position} === {select_expected_found[0], select_expected_position}) begin
          passed = passed + 1;
        end
        else if (select_code == 4'd1) begin
          failed = failed + 1;
          $display("select: cycle %0d: found %b position %0d, expected found %b position %0d", select_cycle,
                   select_found, select_position, select_expected_found[0], select_expected_position);
        end
        select_reliability = select_line_reliability;
        select_mask = select_line_mask;
        select_cycle = select_cycle + 1;
      end
    end
    $display("select: %0d cycles done, %0d passed, %0d failed so far", select_cycle, passed, failed);
    streams_done = streams_done + 1;
  end

  // Report
  initial begin
    wait (streams_done == 3);
    if (decoder_cycle == 0 || tree_cycle == 0 || select_cycle == 0) begin
      $display("arith: a vector file was empty");
      failed = failed + 1;
    end
    $display("arith: checks of decoder %0d, tree %0d, tree and decoder %0d, select %0d", decoder_checks, tree_checks,
             chain_checks, select_checks);
    $display("arith: %0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $fatal(1, "arith: FAIL");
    $finish;
  end

endmodule
