// Active table and status counters

module ime_config (
  input  logic                clk,
  input  logic                reset,
  input  logic                scan_en,

  // Configuration crossing
  input  logic [1184:0]       update_register,
  input  logic                config_request,
  output logic                config_acknowledge,

  // Active table
  output logic                config_enable,
  output logic [7:0][147:0]   config_slots,

  // Status crossing
  input  logic                status_request,
  output logic                status_acknowledge,
  output logic [63:0]         status_hold,

  // Counter events
  input  logic                ce_dropped,
  input  logic                cim_dropped,
  input  logic                residual_discarded,
  input  logic                subband_skipped,
  input  logic                resource_dropped,
  input  logic                record_sent,
  input  logic                subband_saturated
);

  logic                config_request_sync;
  logic                config_request_seen;
  logic                config_copy;
  logic                table_clk;
  logic                hypothesis_clk;
  logic [7:0][3:0]     interferers;
  logic [7:0][143:0]   hypotheses;

  logic                status_request_sync;
  logic                status_load;
  logic                hold_clk;
  logic [4:0]          event_pulse;
  logic [4:0][7:0]     event_count;
  logic [15:0]         records_sent;
  logic                records_clk;
  logic [7:0]          acc_saturated;
  logic                saturated_clk;

  // Request synchronizers
  galena_sync u_config_request_sync (
    .clk      (clk),
    .data_in  (config_request),
    .data_out (config_request_sync)
  );

  galena_sync u_status_request_sync (
    .clk      (clk),
    .data_in  (status_request),
    .data_out (status_request_sync)
  );

  // Copy the update register on a new request
  // The ring holds the update register still until the acknowledge returns.
  // The synchronized request must be high at two edges in a row after the
  // reset, because a power-up value left in the synchronizer must never be copied.
  always_ff @(posedge clk) begin
    if (reset)
      config_request_seen <= 1'b0;
    else
      config_request_seen <= config_request_sync;
  end

  assign config_copy = config_request_sync && config_request_seen && !config_acknowledge && !reset;

  always_ff @(posedge clk) begin
    if (reset)
      config_acknowledge <= 1'b0;
    else
      config_acknowledge <= config_request_sync && config_request_seen;
  end

  // Enable and interferer counts
  galena_clock_gate u_table_gate (
    .clk         (clk),
    .enable      (reset || config_copy),
    .test_enable (scan_en),
    .gated_clk   (table_clk)
  );

  always_ff @(posedge table_clk) begin
    if (reset) begin
      config_enable <= 1'b0;
      interferers <= '0;
    end else begin
      config_enable <= update_register[0];
      for (int s = 0; s < 8; s++)
        interferers[s] <= update_register[148 * s + 1 +: 4];
    end
  end

  // Phases and amplitudes
  // They have no reset, and their gate leaves the reset out so that they
  // sample the ring's register only under a synchronized request.
  galena_clock_gate u_hypothesis_gate (
    .clk         (clk),
    .enable      (config_copy),
    .test_enable (scan_en),
    .gated_clk   (hypothesis_clk)
  );

  always_ff @(posedge hypothesis_clk) begin
    for (int s = 0; s < 8; s++)
      hypotheses[s] <= update_register[148 * s + 5 +: 144];
  end

  for (genvar s = 0; s < 8; s++) begin : g_slot
    assign config_slots[s] = {hypotheses[s], interferers[s]};
  end

  // Saturating event counters
  assign event_pulse = {resource_dropped, subband_skipped, residual_discarded, cim_dropped, ce_dropped};

  for (genvar i = 0; i < 5; i++) begin : g_counter
    logic       count_clk;
    logic [7:0] count;

    galena_clock_gate u_count_gate (
      .clk         (clk),
      .enable      (reset || (event_pulse[i] && count != 8'hff)),
      .test_enable (scan_en),
      .gated_clk   (count_clk)
    );

    always_ff @(posedge count_clk) begin
      if (reset)
        count <= '0;
      else
        count <= count + 8'd1;
    end

    assign event_count[i] = count;
  end

  // Record counter, wrapping
  galena_clock_gate u_records_gate (
    .clk         (clk),
    .enable      (reset || record_sent),
    .test_enable (scan_en),
    .gated_clk   (records_clk)
  );

  always_ff @(posedge records_clk) begin
    if (reset)
      records_sent <= '0;
    else
      records_sent <= records_sent + 16'd1;
  end

  // Saturated subband counter, holding at 255
  galena_clock_gate u_saturated_gate (
    .clk         (clk),
    .enable      (reset || (subband_saturated && acc_saturated != 8'hff)),
    .test_enable (scan_en),
    .gated_clk   (saturated_clk)
  );

  always_ff @(posedge saturated_clk) begin
    if (reset)
      acc_saturated <= '0;
    else
      acc_saturated <= acc_saturated + 8'd1;
  end

  // Status hand-over
  // The acknowledge and the holding register have no reset, so a core reset
  // never cuts short a hand-over that the ring is still completing. The
  // acknowledge follows the synchronized request, and the holding register
  // loads only while the acknowledge is low.
  assign status_load = status_request_sync && !status_acknowledge;

  always_ff @(posedge clk) begin
    status_acknowledge <= status_request_sync;
  end

  galena_clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (status_load),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    status_hold <= {acc_saturated, records_sent, event_count};
  end

endmodule
