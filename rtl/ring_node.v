// Register ring node

module ring_node #(
  parameter COL_DECODERS = 4
) (
  input              clk,
  input              reset,
  input              ready,
  input              ring_in_valid,
  input              ring_in_write,
  input              ring_in_done,
  input      [4:0]   ring_in_hop,
  input      [3:0]   ring_in_addr,
  input      [31:0]  ring_in_data,
  output reg         ring_out_valid,
  output reg         ring_out_write,
  output reg         ring_out_done,
  output reg [4:0]   ring_out_hop,
  output reg [3:0]   ring_out_addr,
  output reg [31:0]  ring_out_data,
  output reg         control_soft,
  output reg         clear_request,
  input              clear_taken,
  input              clear_busy,
  input      [148:0] status_word,
  input              decoder_not_ready
);

  localparam [7:0]  DECODER_COUNT = COL_DECODERS;
  localparam [31:0] BLOCK_ID      = {16'hFEC5, 8'h01, DECODER_COUNT};

  localparam [3:0] ADDR_ID             = 4'h0;
  localparam [3:0] ADDR_CONTROL        = 4'h1;
  localparam [3:0] ADDR_STATUS         = 4'h2;
  localparam [3:0] ADDR_FRAMES_DECODED = 4'h3;
  localparam [3:0] ADDR_FRAMES_FAILED  = 4'h4;
  localparam [3:0] ADDR_CORRECTIONS    = 4'h5;
  localparam [3:0] ADDR_FRAMING_ERRORS = 4'h6;
  localparam [3:0] ADDR_LAST_COUNTS    = 4'h7;

  reg [31:0] read_data;

  // Qualify the incoming word
  wire accept        = ready & ~reset & ring_in_valid;
  wire serve         = accept & ~ring_in_done & (ring_in_hop == 5'd0);
  wire control_write = serve & ring_in_write & (ring_in_addr == ADDR_CONTROL);
  wire read_served   = serve & ~ring_in_write;

  // Select the register to read
  always @(*) begin
    case (ring_in_addr)
      ADDR_ID:             read_data = BLOCK_ID;
      ADDR_CONTROL:        read_data = {30'd0, clear_request | clear_busy, control_soft};
      ADDR_STATUS:         read_data = {28'd0, status_word[147:146], status_word[148], decoder_not_ready};
      ADDR_FRAMES_DECODED: read_data = status_word[31:0];
      ADDR_FRAMES_FAILED:  read_data = status_word[63:32];
      ADDR_CORRECTIONS:    read_data = status_word[95:64];
      ADDR_FRAMING_ERRORS: read_data = status_word[127:96];
      ADDR_LAST_COUNTS:    read_data = {7'd0, status_word[145:137], 7'd0, status_word[136:128]};
      default:             read_data = 32'd0;
    endcase
  end

  // Register the outgoing word, all zeros unless accepted
  always @(posedge clk) begin
    ring_out_valid <= accept;
    ring_out_write <= accept & ring_in_write;
    ring_out_done  <= accept & (ring_in_done | serve);
    ring_out_hop   <= (accept & ~serve) ? ring_in_hop - 5'd1 : 5'd0;
    ring_out_addr  <= accept ? ring_in_addr : 4'd0;
    ring_out_data  <= accept ? (read_served ? read_data : ring_in_data) : 32'd0;
  end

  // Write the soft-aided setting
  always @(posedge clk) begin
    if (reset)
      control_soft <= 1'b1;
    else if (control_write)
      control_soft <= ring_in_data[0];
  end

  // Hold a counter clear until the crossing takes it
  always @(posedge clk) begin
    if (reset)
      clear_request <= 1'b0;
    else if (control_write & ring_in_data[1])
      clear_request <= 1'b1;
    else if (clear_taken)
      clear_request <= 1'b0;
  end

endmodule
