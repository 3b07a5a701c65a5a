// Product-code decoder slice

module fec_slice #(
  parameter COL_DECODERS = 2
) (
  input dsp_clk,
  input dsp_rst_n,

  input dm_valid,
  input dm_sof,
  input [63:0] dm_hard,
  input [127:0] dm_rel,

  output out_valid,
  output out_sof,
  output out_eof,
  output [238:0] out_data,

  input ring_clk,
  input ring_rst_n,
  input ring_in_valid,
  input ring_in_write,
  input ring_in_done,
  input [4:0] ring_in_hop,
  input [3:0] ring_in_addr,
  input [31:0] ring_in_data,
  output ring_out_valid,
  output ring_out_write,
  output ring_out_done,
  output [4:0] ring_out_hop,
  output [3:0] ring_out_addr,
  output [31:0] ring_out_data,

  input scan_en,
  input [15:0] scan_in,
  output [15:0] scan_out
);

  // Scan chains are stitched by the flow
  assign scan_out = 16'd0;

  // Reset and ready of each domain
  // Ready rises READY_DELAY + 2 cycles after the reset input is first sampled high. The packer takes
  // the beat registered one cycle behind ready, so DSP beats count from cycle 20 and ring words from cycle 6.
  wire dsp_reset;
  wire dsp_ready;
  wire ring_reset;
  wire ring_ready;

  reset_ready #(
    .READY_DELAY(18)
  ) u_dsp_reset (
    .clk(dsp_clk),
    .rst_n(dsp_rst_n),
    .reset(dsp_reset),
    .ready(dsp_ready)
  );

  reset_ready #(
    .READY_DELAY(4)
  ) u_ring_reset (
    .clk(ring_clk),
    .rst_n(ring_rst_n),
    .reset(ring_reset),
    .ready(ring_ready)
  );

  // Input packer
  wire load_done;
  wire [1:0] load_copy;
  wire load_set;
  wire [1:0] framing_increment;
  wire [5:0] packer_bits_enable;
  wire [7:0] packer_bits_address;
  wire [127:0] packer_bits_data;
  wire [7:0] packer_rel_enable;
  wire [7:0] packer_rel_address;
  wire [127:0] packer_rel_data;

  input_packer u_input_packer (
    .clk(dsp_clk),
    .reset(dsp_reset),
    .ready(dsp_ready),
    .dm_valid(dm_valid),
    .dm_sof(dm_sof),
    .dm_hard(dm_hard),
    .dm_rel(dm_rel),
    .load_done(load_done),
    .load_copy(load_copy),
    .load_set(load_set),
    .framing_increment(framing_increment),
    .bits_enable(packer_bits_enable),
    .bits_address(packer_bits_address),
    .bits_data(packer_bits_data),
    .rel_enable(packer_rel_enable),
    .rel_address(packer_rel_address),
    .rel_data(packer_rel_data)
  );

  // Frame control
  wire dsp_soft_enable;
  wire dsp_counter_clear;
  wire [148:0] dsp_status;
  wire lane_clear;
  wire column_start;
  wire column_done;
  wire [4:0] column_corrections;
  wire syndrome_nonzero;
  wire issue_valid;
  wire [7:0] issue_row;
  wire pass_row;
  wire pass_output;
  wire row_pass_start;
  wire [2:0] read_copy;
  wire [2:0] write_copy;
  wire rel_set;
  wire flip_allowed;
  wire [1:0] row_corrections;
  wire [8:0] failed_row_count;
  wire [8:0] failed_column_count;
  wire row_check_failed;

  frame_control u_frame_control (
    .clk(dsp_clk),
    .reset(dsp_reset),
    .load_done(load_done),
    .load_copy(load_copy),
    .load_set(load_set),
    .framing_increment(framing_increment),
    .soft_enable(dsp_soft_enable),
    .counter_clear(dsp_counter_clear),
    .lane_clear(lane_clear),
    .column_start(column_start),
    .column_done(column_done),
    .column_corrections(column_corrections),
    .syndrome_nonzero(syndrome_nonzero),
    .issue_valid(issue_valid),
    .issue_row(issue_row),
    .pass_row(pass_row),
    .pass_output(pass_output),
    .row_pass_start(row_pass_start),
    .read_copy(read_copy),
    .write_copy(write_copy),
    .rel_set(rel_set),
    .flip_allowed(flip_allowed),
    .row_corrections(row_corrections),
    .failed_row_count(failed_row_count),
    .failed_column_count(failed_column_count),
    .row_check_failed(row_check_failed),
    .status(dsp_status)
  );

  // Row datapath
  wire [5:0] bits_enable;
  wire [5:0] bits_write;
  wire [47:0] bits_address;
  wire [767:0] bits_write_data;
  wire [767:0] bits_read_data;
  wire [7:0] rel_enable;
  wire [7:0] rel_write;
  wire [63:0] rel_address;
  wire [1023:0] rel_write_data;
  wire [1023:0] rel_read_data;
  wire lookup_valid;
  wire [7:0] lookup_row;
  wire [255:0] correction;
  wire update_valid;
  wire [16:0] update_term;
  wire [255:0] update_bits;
  wire [8:0] failed_columns;
  wire [255:0] column_failed;
  wire [255:0] tree_row;
  wire [16:0] tree_syndrome;
  wire decoder_valid;
  wire decoder_out_valid;
  wire decoder_fail;
  wire [1:0] decoder_count;
  wire [7:0] decoder_position0;
  wire [7:0] decoder_position1;
  wire [511:0] soft_reliability;
  wire soft_found;
  wire [7:0] soft_position;
  wire output_valid;
  wire output_first;
  wire output_last;
  wire [238:0] output_data;

  row_datapath u_row_datapath (
    .clk(dsp_clk),
    .reset(dsp_reset),
    .scan_en(scan_en),
    .lane_clear(lane_clear),
    .issue_valid(issue_valid),
    .issue_row(issue_row),
    .pass_row(pass_row),
    .pass_output(pass_output),
    .row_pass_start(row_pass_start),
    .read_copy(read_copy),
    .write_copy(write_copy),
    .rel_set(rel_set),
    .flip_allowed(flip_allowed),
    .packer_bits_enable(packer_bits_enable),
    .packer_bits_address(packer_bits_address),
    .packer_bits_data(packer_bits_data),
    .packer_rel_enable(packer_rel_enable),
    .packer_rel_address(packer_rel_address),
    .packer_rel_data(packer_rel_data),
    .bits_enable(bits_enable),
    .bits_write(bits_write),
    .bits_address(bits_address),
    .bits_write_data(bits_write_data),
    .bits_read_data(bits_read_data),
    .rel_enable(rel_enable),
    .rel_write(rel_write),
    .rel_address(rel_address),
    .rel_write_data(rel_write_data),
    .rel_read_data(rel_read_data),
    .lookup_valid(lookup_valid),
    .lookup_row(lookup_row),
    .correction(correction),
    .update_valid(update_valid),
    .update_term(update_term),
    .update_bits(update_bits),
    .column_done(column_done),
    .failed_columns(failed_columns),
    .tree_row(tree_row),
    .tree_syndrome(tree_syndrome),
    .decoder_valid(decoder_valid),
    .decoder_out_valid(decoder_out_valid),
    .decoder_fail(decoder_fail),
    .decoder_count(decoder_count),
    .decoder_position0(decoder_position0),
    .decoder_position1(decoder_position1),
    .soft_reliability(soft_reliability),
    .soft_found(soft_found),
    .soft_position(soft_position),
    .output_valid(output_valid),
    .output_first(output_first),
    .output_last(output_last),
    .output_data(output_data),
    .row_corrections(row_corrections),
    .failed_row_count(failed_row_count),
    .failed_column_count(failed_column_count),
    .row_check_failed(row_check_failed)
  );

  // Row syndromes, row decoder and soft-aided selection
  syndrome_tree u_syndrome_tree (
    .clk(dsp_clk),
    .row(tree_row),
    .syndrome(tree_syndrome)
  );

  ebch_decoder u_row_decoder (
    .clk(dsp_clk),
    .reset(dsp_reset),
    .in_valid(decoder_valid),
    .in_syndrome(tree_syndrome),
    .out_valid(decoder_out_valid),
    .out_fail(decoder_fail),
    .out_count(decoder_count),
    .out_position0(decoder_position0),
    .out_position1(decoder_position1)
  );

  soft_select u_soft_select (
    .clk(dsp_clk),
    .reliability(soft_reliability),
    .mask(column_failed),
    .found(soft_found),
    .position(soft_position)
  );

  // Column lanes and their decoders
  column_lanes #(
    .COL_DECODERS(COL_DECODERS)
  ) u_column_lanes (
    .clk(dsp_clk),
    .reset(dsp_reset),
    .scan_en(scan_en),
    .clear(lane_clear),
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

  // Output registers
  output_stage u_output_stage (
    .clk(dsp_clk),
    .reset(dsp_reset),
    .row_valid(output_valid),
    .row_first(output_first),
    .row_last(output_last),
    .row_data(output_data),
    .out_valid(out_valid),
    .out_sof(out_sof),
    .out_eof(out_eof),
    .out_data(out_data)
  );

  // Register ring and crossings
  wire control_soft;
  wire clear_request;
  wire clear_taken;
  wire clear_busy;
  wire [148:0] status_word;
  wire decoder_not_ready;

  ring_node #(
    .COL_DECODERS(COL_DECODERS)
  ) u_ring_node (
    .clk(ring_clk),
    .reset(ring_reset),
    .ready(ring_ready),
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
    .control_soft(control_soft),
    .clear_request(clear_request),
    .clear_taken(clear_taken),
    .clear_busy(clear_busy),
    .status_word(status_word),
    .decoder_not_ready(decoder_not_ready)
  );

  ring_cdc u_ring_cdc (
    .dsp_clk(dsp_clk),
    .dsp_reset(dsp_reset),
    .dsp_ready(dsp_ready),
    .dsp_soft_enable(dsp_soft_enable),
    .dsp_counter_clear(dsp_counter_clear),
    .dsp_status(dsp_status),
    .ring_clk(ring_clk),
    .ring_reset(ring_reset),
    .ring_ready(ring_ready),
    .control_soft(control_soft),
    .clear_request(clear_request),
    .clear_taken(clear_taken),
    .clear_busy(clear_busy),
    .status_word(status_word),
    .decoder_not_ready(decoder_not_ready)
  );

  // Bit copies, one half per macro
  sram_256x128 u_bits_c0_h0 (
    .clk(dsp_clk),
    .enable(bits_enable[0]),
    .write(bits_write[0]),
    .address(bits_address[7:0]),
    .write_data(bits_write_data[127:0]),
    .read_data(bits_read_data[127:0])
  );

  sram_256x128 u_bits_c0_h1 (
    .clk(dsp_clk),
    .enable(bits_enable[1]),
    .write(bits_write[1]),
    .address(bits_address[15:8]),
    .write_data(bits_write_data[255:128]),
    .read_data(bits_read_data[255:128])
  );

  sram_256x128 u_bits_c1_h0 (
    .clk(dsp_clk),
    .enable(bits_enable[2]),
    .write(bits_write[2]),
    .address(bits_address[23:16]),
    .write_data(bits_write_data[383:256]),
    .read_data(bits_read_data[383:256])
  );

  sram_256x128 u_bits_c1_h1 (
    .clk(dsp_clk),
    .enable(bits_enable[3]),
    .write(bits_write[3]),
    .address(bits_address[31:24]),
    .write_data(bits_write_data[511:384]),
    .read_data(bits_read_data[511:384])
  );

  sram_256x128 u_bits_c2_h0 (
    .clk(dsp_clk),
    .enable(bits_enable[4]),
    .write(bits_write[4]),
    .address(bits_address[39:32]),
    .write_data(bits_write_data[639:512]),
    .read_data(bits_read_data[639:512])
  );

  sram_256x128 u_bits_c2_h1 (
    .clk(dsp_clk),
    .enable(bits_enable[5]),
    .write(bits_write[5]),
    .address(bits_address[47:40]),
    .write_data(bits_write_data[767:640]),
    .read_data(bits_read_data[767:640])
  );

  // Reliability sets, one quarter per macro
  sram_256x128 u_rel_f0_q0 (
    .clk(dsp_clk),
    .enable(rel_enable[0]),
    .write(rel_write[0]),
    .address(rel_address[7:0]),
    .write_data(rel_write_data[127:0]),
    .read_data(rel_read_data[127:0])
  );

  sram_256x128 u_rel_f0_q1 (
    .clk(dsp_clk),
    .enable(rel_enable[1]),
    .write(rel_write[1]),
    .address(rel_address[15:8]),
    .write_data(rel_write_data[255:128]),
    .read_data(rel_read_data[255:128])
  );

  sram_256x128 u_rel_f0_q2 (
    .clk(dsp_clk),
    .enable(rel_enable[2]),
    .write(rel_write[2]),
    .address(rel_address[23:16]),
    .write_data(rel_write_data[383:256]),
    .read_data(rel_read_data[383:256])
  );

  sram_256x128 u_rel_f0_q3 (
    .clk(dsp_clk),
    .enable(rel_enable[3]),
    .write(rel_write[3]),
    .address(rel_address[31:24]),
    .write_data(rel_write_data[511:384]),
    .read_data(rel_read_data[511:384])
  );

  sram_256x128 u_rel_f1_q0 (
    .clk(dsp_clk),
    .enable(rel_enable[4]),
    .write(rel_write[4]),
    .address(rel_address[39:32]),
    .write_data(rel_write_data[639:512]),
    .read_data(rel_read_data[639:512])
  );

  sram_256x128 u_rel_f1_q1 (
    .clk(dsp_clk),
    .enable(rel_enable[5]),
    .write(rel_write[5]),
    .address(rel_address[47:40]),
    .write_data(rel_write_data[767:640]),
    .read_data(rel_read_data[767:640])
  );

  sram_256x128 u_rel_f1_q2 (
    .clk(dsp_clk),
    .enable(rel_enable[6]),
    .write(rel_write[6]),
    .address(rel_address[55:48]),
    .write_data(rel_write_data[895:768]),
    .read_data(rel_read_data[895:768])
  );

  sram_256x128 u_rel_f1_q3 (
    .clk(dsp_clk),
    .enable(rel_enable[7]),
    .write(rel_write[7]),
    .address(rel_address[63:56]),
    .write_data(rel_write_data[1023:896]),
    .read_data(rel_read_data[1023:896])
  );

endmodule
