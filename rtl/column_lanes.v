// Column lane array

module column_lanes #(
  parameter COL_DECODERS = 4
) (
  input clk,
  input reset,
  input scan_en,
  input clear,
  input lookup_valid,
  input [7:0] lookup_row,
  output [255:0] correction,
  input update_valid,
  input [16:0] update_term,
  input [255:0] update_bits,
  input column_start,
  output column_done,
  output [8:0] failed_columns,
  output [4:0] column_corrections,
  output [255:0] column_failed,
  output syndrome_nonzero
);

  localparam LANES = 256;
  localparam GROUP_LANES = 16;
  localparam CHAIN_LANES = (LANES + COL_DECODERS - 1) / COL_DECODERS;
  localparam LAST_CHAIN_LANES = LANES - (COL_DECODERS - 1) * CHAIN_LANES;
  localparam [7:0] FULL_TURN_END = CHAIN_LANES + 3;
  localparam [7:0] LAST_TURN_END = LAST_CHAIN_LANES + 3;
  localparam [7:0] FULL_FEED_END = CHAIN_LANES - 1;
  localparam [7:0] LAST_FEED_END = LAST_CHAIN_LANES - 1;

  // Pass sequence
  // A lane adds its term one cycle after the update inputs, because the term and the update bits are
  // registered beside the lanes. The turn therefore starts in the second cycle of the pass, and the
  // failed-column count takes the last cycle.
  reg pass_wait;
  reg [7:0] turn_count;
  reg full_turn;
  reg last_turn;
  reg full_feed;
  reg last_feed;
  reg done;

  wire full_turn_next = pass_wait | (full_turn & (turn_count != FULL_TURN_END));
  wire last_turn_next = pass_wait | (last_turn & (turn_count != LAST_TURN_END));
  wire full_feed_next = pass_wait | (full_feed & (turn_count != FULL_FEED_END));
  wire last_feed_next = pass_wait | (last_feed & (turn_count != LAST_FEED_END));

  always @(posedge clk) begin
    if (reset) begin
      pass_wait <= 1'b0;
      turn_count <= 8'd0;
      full_turn <= 1'b0;
      last_turn <= 1'b0;
      full_feed <= 1'b0;
      last_feed <= 1'b0;
      done <= 1'b0;
    end else begin
      pass_wait <= column_start;
      turn_count <= full_turn ? turn_count + 8'd1 : 8'd0;
      full_turn <= full_turn_next;
      last_turn <= last_turn_next;
      full_feed <= full_feed_next;
      last_feed <= last_feed_next;
      done <= full_turn & (turn_count == FULL_TURN_END);
    end
  end

  // Lane state, flattened by lane index
  wire [17*LANES-1:0] lane_syndrome;
  wire [8*LANES-1:0] lane_position0;
  wire [8*LANES-1:0] lane_position1;
  wire [LANES-1:0] lane_valid0;
  wire [LANES-1:0] lane_valid1;
  wire [LANES-1:0] lane_failed;
  wire [LANES-1:0] lane_hit;

  // Decoder ports of each chain
  wire [COL_DECODERS-1:0] decoder_run;
  wire [COL_DECODERS-1:0] decoder_feed;
  wire [17*COL_DECODERS-1:0] head_syndrome;
  wire [COL_DECODERS-1:0] result_fail;
  wire [2*COL_DECODERS-1:0] result_count;
  wire [8*COL_DECODERS-1:0] result_position0;
  wire [8*COL_DECODERS-1:0] result_position1;

  genvar k;
  genvar g;
  genvar l;
  generate
    for (k = 0; k < COL_DECODERS; k = k + 1) begin : chain
      localparam LENGTH = (k == COL_DECODERS - 1) ? LAST_CHAIN_LANES : CHAIN_LANES;
      localparam GROUP_COUNT = (LENGTH + GROUP_LANES - 1) / GROUP_LANES;

      wire turn_next = (k == COL_DECODERS - 1) ? last_turn_next : full_turn_next;
      wire feed_next = (k == COL_DECODERS - 1) ? last_feed_next : full_feed_next;

      // Decoder controls beside the decoder
      // Keep the copies of each chain and group apart, because synthesis merges equal registers.
      reg run;
      reg feed;

      (* keep *)
      always @(posedge clk) begin
        if (reset) begin
          run <= 1'b0;
          feed <= 1'b0;
        end else begin
          run <= turn_next;
          feed <= feed_next;
        end
      end

      assign decoder_run[k] = run;
      assign decoder_feed[k] = feed;
      assign head_syndrome[17*k +: 17] = lane_syndrome[17*k*CHAIN_LANES +: 17];

      // Decoder result entering the tail lane
      wire [7:0] tail_position0 = result_position0[8*k +: 8];
      wire [7:0] tail_position1 = result_position1[8*k +: 8];
      wire tail_valid0 = result_count[2*k] | result_count[2*k+1];
      wire tail_valid1 = result_count[2*k+1];
      wire tail_failed = result_fail[k];

      for (g = 0; g < GROUP_COUNT; g = g + 1) begin : group
        localparam FIRST = k * CHAIN_LANES + g * GROUP_LANES;
        localparam SIZE = (LENGTH - g * GROUP_LANES < GROUP_LANES) ? LENGTH - g * GROUP_LANES : GROUP_LANES;

        // Group copies of the controls and the term
        // A syndrome takes its neighbour on move, adds the term on sum and clears when neither is set.
        reg shift;
        reg move;
        reg sum;
        reg [16:0] term;

        (* keep *)
        always @(posedge clk) begin
          if (reset) begin
            shift <= 1'b0;
            move <= 1'b0;
            sum <= 1'b0;
          end else begin
            shift <= turn_next;
            move <= turn_next & ~clear;
            sum <= ~turn_next & ~clear;
          end
        end

        (* keep *)
        always @(posedge clk) begin
          term <= update_term;
        end

        // Gate the results of the group
        // The result fields load zero whenever their clock runs outside a turn, so the lane clear reaches
        // them through the gate enable alone.
        wire result_clock;

        clock_gate u_result_gate (
          .clk(clk),
          .enable(shift | clear | reset),
          .test_enable(scan_en),
          .gated_clk(result_clock)
        );

        // Open the syndrome gates for a turn, a clear or a reset
        // These enables follow the clear one cycle late, in step with the registered term, because a
        // syndrome clock that runs while sum is set adds the group term.
        wire syndrome_open = ~sum | reset;

        for (l = 0; l < SIZE; l = l + 1) begin : lane
          localparam C = FIRST + l;
          localparam TAIL = (g * GROUP_LANES + l == LENGTH - 1);

          // Neighbour toward the tail, or the decoder at the tail
          wire [16:0] shifted_syndrome;
          wire [7:0] shifted_position0;
          wire [7:0] shifted_position1;
          wire shifted_valid0;
          wire shifted_valid1;
          wire shifted_failed;

          if (TAIL) begin : tail
            assign shifted_syndrome = 17'd0;
            assign shifted_position0 = tail_position0;
            assign shifted_position1 = tail_position1;
            assign shifted_valid0 = tail_valid0;
            assign shifted_valid1 = tail_valid1;
            assign shifted_failed = tail_failed;
          end else begin : body
            assign shifted_syndrome = lane_syndrome[17*(C+1) +: 17];
            assign shifted_position0 = lane_position0[8*(C+1) +: 8];
            assign shifted_position1 = lane_position1[8*(C+1) +: 8];
            assign shifted_valid0 = lane_valid0[C+1];
            assign shifted_valid1 = lane_valid1[C+1];
            assign shifted_failed = lane_failed[C+1];
          end

          // Syndrome, clocked only when the lane adds, shifts or clears
          reg add;
          reg [16:0] syndrome;
          wire syndrome_clock;

          always @(posedge clk) begin
            add <= update_valid & update_bits[C];
          end

          clock_gate u_syndrome_gate (
            .clk(clk),
            .enable(add | syndrome_open),
            .test_enable(scan_en),
            .gated_clk(syndrome_clock)
          );

          always @(posedge syndrome_clock) begin
            syndrome <= (shifted_syndrome & {17{move}}) | ((syndrome ^ term) & {17{sum}});
          end

          // Pending corrections and failure flag
          reg [7:0] position0;
          reg [7:0] position1;
          reg valid0;
          reg valid1;
          reg failed;

          // Positions need no clear, because a position counts only with its valid bit.
          always @(posedge result_clock) begin
            position0 <= shifted_position0;
            position1 <= shifted_position1;
            valid0 <= shifted_valid0 & shift;
            valid1 <= shifted_valid1 & shift;
            failed <= shifted_failed & shift;
          end

          // Row lookup
          reg hit;

          always @(posedge clk) begin
            hit <= lookup_valid & ((valid0 & (position0 == lookup_row)) | (valid1 & (position1 == lookup_row)));
          end

          assign lane_syndrome[17*C +: 17] = syndrome;
          assign lane_position0[8*C +: 8] = position0;
          assign lane_position1[8*C +: 8] = position1;
          assign lane_valid0[C] = valid0;
          assign lane_valid1[C] = valid1;
          assign lane_failed[C] = failed;
          assign lane_hit[C] = hit;
        end
      end
    end
  endgenerate

  // Decoders and failed-column count
  column_decoder_pool #(
    .COL_DECODERS(COL_DECODERS)
  ) u_pool (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .clear(clear),
    .pass_start(column_start),
    .decoder_run(decoder_run),
    .head_valid(decoder_feed),
    .head_syndrome(head_syndrome),
    .result_fail(result_fail),
    .result_count(result_count),
    .result_position0(result_position0),
    .result_position1(result_position1),
    .failed_columns(failed_columns),
    .column_corrections(column_corrections)
  );

  // Flag any nonzero syndrome
  reg any_nonzero;

  always @(posedge clk) begin
    any_nonzero <= |lane_syndrome;
  end

  assign correction = lane_hit;
  assign column_done = done;
  assign column_failed = lane_failed;
  assign syndrome_nonzero = any_nonzero;

endmodule
