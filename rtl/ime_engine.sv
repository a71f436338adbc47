// Interference measurement engine

module ime_engine #(
  parameter int LANES = 4
) (
  input  logic              clk,
  input  logic              reset,
  input  logic              scan_en,
  input  logic [1:0]        buffer_full,
  input  logic [1:0][3:0]   buffer_sequence,
  input  logic [1:0][2:0]   buffer_slot,
  input  logic [1:0][2:0]   buffer_subbands,
  output logic [1:0]        buffer_release,
  output logic              ce_read_enable,
  output logic              ce_read_buffer,
  output logic [7:0]        ce_read_address,
  input  logic [1:0][127:0] ce_read_data,
  input  logic              residual_valid,
  input  logic [5:0]        residual_key,
  input  logic [5:0]        residual_slot,
  output logic              residual_pop,
  output logic              residual_read_enable,
  output logic [7:0]        residual_read_address,
  input  logic [127:0]      residual_read_data,
  input  logic              config_enable,
  input  logic [7:0][147:0] config_slots,
  output logic [1:0]        cov_write_enable,
  output logic [7:0]        cov_write_address,
  output logic [127:0]      cov_write_data,
  output logic              sig_write_enable,
  output logic [7:0]        sig_write_address,
  output logic [63:0]       sig_write_data,
  output logic              record_written,
  output logic [3:0]        record_sequence,
  output logic [2:0]        record_slot,
  output logic [1:0]        record_subband,
  output logic [3:0]        record_interferers,
  input  logic              record_sent,
  output logic              residual_discarded,
  output logic              subband_skipped,
  output logic              resource_dropped,
  output logic              subband_saturated
);

  // Sequencer and residual fetch
  logic fetch_valid;
  logic [5:0] fetch_key;
  logic fetch_skip;
  logic preload_ready;
  logic admit;
  logic [4:0] preload_word_enable;
  logic read_half;
  logic read_bank;
  logic [3:0] read_interferers;
  logic read_first_prb;
  logic read_last_prb;
  logic hypothesis_bank;
  logic [3:0] hypothesis_index;
  logic [7:0] hypothesis_phases;
  logic [7:0] hypothesis_amplitude;
  logic first_bank;
  logic [7:0] first_phases;
  logic [7:0] first_amplitude;
  logic writeback_busy;
  logic header_capture;
  logic [3:0] header_sequence;
  logic [2:0] header_slot;
  logic [1:0] header_subband;
  logic [3:0] header_interferers;

  ime_sequencer #(
    .LANES (LANES)
  ) u_sequencer (
    .clk                  (clk),
    .reset                (reset),
    .scan_en              (scan_en),
    .buffer_full          (buffer_full),
    .buffer_sequence      (buffer_sequence),
    .buffer_slot          (buffer_slot),
    .buffer_subbands      (buffer_subbands),
    .buffer_release       (buffer_release),
    .config_enable        (config_enable),
    .config_slots         (config_slots),
    .fetch_valid          (fetch_valid),
    .fetch_key            (fetch_key),
    .fetch_skip           (fetch_skip),
    .preload_ready        (preload_ready),
    .admit                (admit),
    .read_enable          (ce_read_enable),
    .read_buffer          (ce_read_buffer),
    .read_address         (ce_read_address),
    .read_half            (read_half),
    .read_bank            (read_bank),
    .read_interferers     (read_interferers),
    .read_first_prb       (read_first_prb),
    .read_last_prb        (read_last_prb),
    .hypothesis_bank      (hypothesis_bank),
    .hypothesis_index     (hypothesis_index),
    .hypothesis_phases    (hypothesis_phases),
    .hypothesis_amplitude (hypothesis_amplitude),
    .first_bank           (first_bank),
    .first_phases         (first_phases),
    .first_amplitude      (first_amplitude),
    .writeback_busy       (writeback_busy),
    .record_sent          (record_sent),
    .header_capture       (header_capture),
    .header_sequence      (header_sequence),
    .header_slot          (header_slot),
    .header_subband       (header_subband),
    .header_interferers   (header_interferers),
    .resource_dropped     (resource_dropped)
  );

  ime_residual_fetch u_residual_fetch (
    .clk                   (clk),
    .reset                 (reset),
    .fetch_valid           (fetch_valid),
    .fetch_key             (fetch_key),
    .admit                 (admit),
    .residual_valid        (residual_valid),
    .residual_key          (residual_key),
    .residual_slot         (residual_slot),
    .residual_pop          (residual_pop),
    .residual_read_enable  (residual_read_enable),
    .residual_read_address (residual_read_address),
    .preload_word_enable   (preload_word_enable),
    .preload_ready         (preload_ready),
    .fetch_skip            (fetch_skip),
    .residual_discarded    (residual_discarded),
    .subband_skipped       (subband_skipped)
  );

  // Precoder
  logic [3:0][11:0] vector_real;
  logic [3:0][11:0] vector_imag;
  logic vector_interferer;
  logic vector_serving;
  logic vector_first;
  logic vector_last;

  ime_precoder #(
    .LANES (LANES)
  ) u_precoder (
    .clk                  (clk),
    .reset                (reset),
    .scan_en              (scan_en),
    .read_enable          (ce_read_enable),
    .read_port            (ce_read_address[1:0]),
    .read_buffer          (ce_read_buffer),
    .read_half            (read_half),
    .read_bank            (read_bank),
    .read_interferers     (read_interferers),
    .read_first_prb       (read_first_prb),
    .read_last_prb        (read_last_prb),
    .ce_read_data         (ce_read_data),
    .hypothesis_bank      (hypothesis_bank),
    .hypothesis_index     (hypothesis_index),
    .hypothesis_phases    (hypothesis_phases),
    .hypothesis_amplitude (hypothesis_amplitude),
    .first_bank             (first_bank),
    .first_phases_lookup    (first_phases),
    .first_amplitude_lookup (first_amplitude),
    .vector_real          (vector_real),
    .vector_imag          (vector_imag),
    .vector_interferer    (vector_interferer),
    .vector_serving       (vector_serving),
    .vector_first         (vector_first),
    .vector_last          (vector_last)
  );

  // Lanes, signal averager and write-back
  logic [639:0] writeback_record;
  logic writeback_start;
  logic [6:0] record_index;

  ime_lanes #(
    .LANES (LANES)
  ) u_lanes (
    .clk                 (clk),
    .reset               (reset),
    .scan_en             (scan_en),
    .vector_real         (vector_real),
    .vector_imag         (vector_imag),
    .vector_interferer   (vector_interferer),
    .vector_first        (vector_first),
    .vector_last         (vector_last),
    .preload_word_enable (preload_word_enable),
    .preload_data        (residual_read_data),
    .writeback_record    (writeback_record),
    .writeback_start     (writeback_start),
    .subband_saturated   (subband_saturated)
  );

  ime_signal_averager u_signal_averager (
    .clk               (clk),
    .reset             (reset),
    .scan_en           (scan_en),
    .vector_real       (vector_real),
    .vector_imag       (vector_imag),
    .vector_serving    (vector_serving),
    .vector_first      (vector_first),
    .vector_last       (vector_last),
    .record_index      (record_index),
    .sig_write_enable  (sig_write_enable),
    .sig_write_address (sig_write_address),
    .sig_write_data    (sig_write_data)
  );

  ime_writeback u_writeback (
    .clk                (clk),
    .reset              (reset),
    .scan_en            (scan_en),
    .writeback_record   (writeback_record),
    .writeback_start    (writeback_start),
    .header_capture     (header_capture),
    .header_sequence    (header_sequence),
    .header_slot        (header_slot),
    .header_subband     (header_subband),
    .header_interferers (header_interferers),
    .cov_write_enable   (cov_write_enable),
    .cov_write_address  (cov_write_address),
    .cov_write_data     (cov_write_data),
    .record_index       (record_index),
    .writeback_busy     (writeback_busy),
    .record_written     (record_written),
    .record_sequence    (record_sequence),
    .record_slot        (record_slot),
    .record_subband     (record_subband),
    .record_interferers (record_interferers)
  );

  // Check the latency from the first port-word read to the first update
  // The read is looked up with $past because a cycle delay after an
  // implication is not supported in Verilator 5. A reset inside the eight
  // cycles excuses it.
  first_update_latency: assert property (@(posedge clk) disable iff (reset)
    $past(ce_read_enable && ce_read_address[1:0] == 2'd0, 8)
      && !$past(reset, 1) && !$past(reset, 2) && !$past(reset, 3) && !$past(reset, 4)
      && !$past(reset, 5) && !$past(reset, 6) && !$past(reset, 7) && !$past(reset, 8)
      |-> u_lanes.valid_tap[2]);

endmodule
