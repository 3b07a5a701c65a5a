// Control and status crossings

module ring_cdc (
  input              dsp_clk,
  input              dsp_reset,
  input              dsp_ready,
  output reg         dsp_soft_enable,
  output             dsp_counter_clear,
  input      [148:0] dsp_status,
  input              ring_clk,
  input              ring_reset,
  input              ring_ready,
  input              control_soft,
  input              clear_request,
  output             clear_taken,
  output reg         clear_busy,
  output reg [148:0] status_word,
  output             decoder_not_ready
);

  wire dsp_active  = dsp_ready & ~dsp_reset;
  wire ring_active = ring_ready & ~ring_reset;

  // Control handshake, ring to DSP
  reg  [1:0] control_held;
  reg        control_request;
  reg        control_acknowledge;
  reg        control_clear;
  reg        control_captured;
  wire       control_request_sync;
  wire       control_acknowledge_sync;

  // Load the control word while the handshake is idle
  wire control_load = ring_active & ~control_request & ~control_acknowledge_sync;

  assign clear_taken = control_load & clear_request;

  always @(posedge ring_clk) begin
    if (control_load)
      control_held <= {control_soft, clear_request};
  end

  always @(posedge ring_clk) begin
    if (ring_reset)
      control_request <= 1'b0;
    else if (control_load)
      control_request <= 1'b1;
    else if (control_acknowledge_sync)
      control_request <= 1'b0;
  end

  // Track a clear from its load to its acknowledge
  always @(posedge ring_clk) begin
    if (ring_reset)
      clear_busy <= 1'b0;
    else if (clear_taken)
      clear_busy <= 1'b1;
    else if (control_request & control_acknowledge_sync)
      clear_busy <= 1'b0;
  end

  sync_cell u_control_request_sync (
    .clk (dsp_clk),
    .d   (control_request),
    .q   (control_request_sync)
  );

  // Capture the control word when the request rises
  wire control_capture = dsp_active & control_request_sync & ~control_acknowledge;

  always @(posedge dsp_clk) begin
    control_acknowledge <= dsp_active & control_request_sync;
  end

  always @(posedge dsp_clk) begin
    if (dsp_reset)
      dsp_soft_enable <= 1'b1;
    else if (control_capture)
      dsp_soft_enable <= control_held[1];
  end

  always @(posedge dsp_clk) begin
    if (control_capture)
      control_clear <= control_held[0];
  end

  always @(posedge dsp_clk) begin
    control_captured <= control_capture;
  end

  // Pulse the counter clear once per captured clear
  assign dsp_counter_clear = control_captured & control_clear;

  sync_cell u_control_acknowledge_sync (
    .clk (ring_clk),
    .d   (control_acknowledge),
    .q   (control_acknowledge_sync)
  );

  // Status handshake, DSP to ring
  reg  [148:0] status_held;
  reg          status_request;
  reg          status_acknowledge;
  wire         status_request_sync;
  wire         status_acknowledge_sync;

  // Load the status word while the handshake is idle and the domain is ready.
  // A request cut short by a DSP reset can still be captured and acknowledged
  // by the ring side up to three ring cycles later. The DSP ready delay must
  // outlast that acknowledge (at least 10 cycles), or it would end the next
  // transfer early.
  wire status_load = dsp_active & ~status_request & ~status_acknowledge_sync;

  always @(posedge dsp_clk) begin
    if (status_load)
      status_held <= dsp_status;
  end

  always @(posedge dsp_clk) begin
    if (dsp_reset)
      status_request <= 1'b0;
    else if (status_load)
      status_request <= 1'b1;
    else if (status_acknowledge_sync)
      status_request <= 1'b0;
  end

  sync_cell u_status_request_sync (
    .clk (ring_clk),
    .d   (status_request),
    .q   (status_request_sync)
  );

  // Capture the status word when the request rises
  wire status_capture = ring_active & status_request_sync & ~status_acknowledge;

  always @(posedge ring_clk) begin
    status_acknowledge <= ring_active & status_request_sync;
  end

  always @(posedge ring_clk) begin
    if (status_capture)
      status_word <= status_held;
  end

  sync_cell u_status_acknowledge_sync (
    .clk (dsp_clk),
    .d   (status_acknowledge),
    .q   (status_acknowledge_sync)
  );

  // Send the decoder state on its own synchronizer
  reg dsp_not_ready;

  always @(posedge dsp_clk) begin
    dsp_not_ready <= ~dsp_active;
  end

  sync_cell u_not_ready_sync (
    .clk (ring_clk),
    .d   (dsp_not_ready),
    .q   (decoder_not_ready)
  );

endmodule
