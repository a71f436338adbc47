// Register ring

module ime_ring (
  input  logic           ring_clk,
  input  logic           ring_reset,
  input  logic           ring_clear,
  input  logic           scan_en,

  // Ring ports
  input  logic           ring_in,
  output logic           ring_out,
  input  logic           ring_shift,
  input  logic           ring_update,
  input  logic           ring_capture,

  // Configuration crossing
  output logic [1184:0]  update_register,
  output logic           config_request,
  input  logic           config_acknowledge,

  // Status crossing
  output logic           status_request,
  input  logic           status_acknowledge,
  input  logic [63:0]    status_hold
);

  logic [1184:0]        shift_register;
  logic [71:0]          shift_low;
  logic [1184:72]       shift_high;
  logic [63:0]          status_copy;
  logic [7:0]           update_refused;
  logic [71:0]          status_word;
  logic                 config_acknowledge_sync;
  logic                 status_acknowledge_sync;
  logic                 update_accept;
  logic                 config_request_next;
  logic                 update_refuse;
  logic                 status_load;
  logic                 shift_low_clk;
  logic                 shift_high_clk;
  logic                 update_clk;
  logic                 status_clk;
  logic                 refused_clk;

  // Acknowledge synchronizers
  // They have no reset, so that after a ring reset the ring sees the core's
  // real acknowledge and never raises a request on a stale one.
  galena_sync u_config_acknowledge_sync (
    .clk      (ring_clk),
    .data_in  (config_acknowledge),
    .data_out (config_acknowledge_sync)
  );

  galena_sync u_status_acknowledge_sync (
    .clk      (ring_clk),
    .data_in  (status_acknowledge),
    .data_out (status_acknowledge_sync)
  );

  // Status word
  assign status_word = {status_copy[63:56], status_copy[55:40], update_refused, status_copy[39:0]};

  // Shift register, capture over shift
  galena_clock_gate u_shift_low_gate (
    .clk         (ring_clk),
    .enable      (ring_reset || ring_capture || ring_shift),
    .test_enable (scan_en),
    .gated_clk   (shift_low_clk)
  );

  always_ff @(posedge shift_low_clk) begin
    if (ring_reset)
      shift_low <= '0;
    else if (ring_capture)
      shift_low <= status_word;
    else
      shift_low <= shift_register[72:1];
  end

  galena_clock_gate u_shift_high_gate (
    .clk         (ring_clk),
    .enable      (ring_reset || (ring_shift && !ring_capture)),
    .test_enable (scan_en),
    .gated_clk   (shift_high_clk)
  );

  always_ff @(posedge shift_high_clk) begin
    if (ring_reset)
      shift_high <= '0;
    else
      shift_high <= {ring_in, shift_register[1184:73]};
  end

  assign shift_register = {shift_high, shift_low};

  // Force ring_out low in reset
  // The register clears one edge after the internal reset asserts, and the
  // port must read 0 from the edge at which it asserts.
  assign ring_out = shift_register[0] && !ring_reset;

  // Accept an update only with the handshake idle and the ring out of reset
  assign update_accept = ring_update && !ring_reset && !ring_clear && !config_request && !config_acknowledge_sync;
  assign update_refuse = ring_update && !ring_reset && (config_request || config_acknowledge_sync);

  // Update register
  // Its gate leaves the reset out, because a ring reset must not disturb a
  // copy that the core may be making.
  galena_clock_gate u_update_gate (
    .clk         (ring_clk),
    .enable      (update_accept),
    .test_enable (scan_en),
    .gated_clk   (update_clk)
  );

  always_ff @(posedge update_clk) begin
    update_register <= shift_register;
  end

  // Raise and withdraw the configuration request
  // It clears as soon as ring_rst_n falls, because a core that leaves its
  // reset before the ring's internal reset asserts must never see a request
  // that the ring did not raise.
  always_comb begin
    if (ring_reset)
      config_request_next = 1'b0;
    else if (update_accept)
      config_request_next = 1'b1;
    else if (config_acknowledge_sync)
      config_request_next = 1'b0;
    else
      config_request_next = config_request;
  end

  galena_clear_flop u_config_request (
    .clk      (ring_clk),
    .clear    (ring_clear),
    .data_in  (config_request_next),
    .data_out (config_request)
  );

  // Count refused updates, holding at 255
  galena_clock_gate u_refused_gate (
    .clk         (ring_clk),
    .enable      (ring_reset || (update_refuse && update_refused != 8'hff)),
    .test_enable (scan_en),
    .gated_clk   (refused_clk)
  );

  always_ff @(posedge refused_clk) begin
    if (ring_reset)
      update_refused <= '0;
    else
      update_refused <= update_refused + 8'd1;
  end

  // Status request, raised whenever the handshake is idle
  always_ff @(posedge ring_clk) begin
    if (ring_reset)
      status_request <= 1'b0;
    else
      status_request <= !status_acknowledge_sync;
  end

  // Status copy from the core's holding register
  assign status_load = status_request && status_acknowledge_sync;

  galena_clock_gate u_status_gate (
    .clk         (ring_clk),
    .enable      (ring_reset || status_load),
    .test_enable (scan_en),
    .gated_clk   (status_clk)
  );

  always_ff @(posedge status_clk) begin
    if (ring_reset)
      status_copy <= '0;
    else
      status_copy <= status_hold;
  end

endmodule
