// Galena-IME top level

module galena_ime #(
  parameter int LANES = 4
) (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          ring_clk,
  input  logic          ring_rst_n,

  input  logic [127:0]  ce_tdata,
  input  logic          ce_tvalid,
  output logic          ce_tready,
  input  logic          ce_tlast,
  input  logic [6:0]    ce_tuser,

  input  logic [127:0]  cim_tdata,
  input  logic          cim_tvalid,
  output logic          cim_tready,
  input  logic          cim_tlast,
  input  logic [5:0]    cim_tuser,

  output logic [63:0]   rec_tdata,
  output logic          rec_tvalid,
  input  logic          rec_tready,
  output logic          rec_tlast,

  input  logic          ring_in,
  output logic          ring_out,
  input  logic          ring_shift,
  input  logic          ring_update,
  input  logic          ring_capture,

  input  logic          scan_en,
  input  logic          test_mode,
  input  logic [23:0]   scan_in,
  output logic [23:0]   scan_out
);

  logic                reset;
  logic                ring_reset;
  logic                ring_clear;

  // Packet buffers
  logic [1:0]          buffer_full;
  logic [1:0][3:0]     buffer_sequence;
  logic [1:0][2:0]     buffer_slot;
  logic [1:0][2:0]     buffer_subbands;
  logic [1:0]          buffer_release;
  logic [1:0]          ce_write_enable;
  logic [7:0]          ce_write_address;
  logic [127:0]        ce_write_data;
  logic                ce_read_enable;
  logic                ce_read_buffer;
  logic [7:0]          ce_read_address;
  logic [1:0][127:0]   ce_read_data;
  logic [1:0]          ce_read_select;
  logic [1:0][7:0]     ce_address;

  // Residual queue
  logic                residual_valid;
  logic [5:0]          residual_key;
  logic [5:0]          residual_slot;
  logic                residual_pop;
  logic                residual_read_enable;
  logic [7:0]          residual_read_address;
  logic [127:0]        residual_read_data;
  logic                residual_write_enable;
  logic [7:0]          residual_write_address;
  logic [127:0]        residual_write_data;

  // Active table and ring crossing
  logic                config_enable;
  logic [7:0][147:0]   config_slots;
  logic [1184:0]       update_register;
  logic                config_request;
  logic                config_acknowledge;
  logic                status_request;
  logic                status_acknowledge;
  logic [63:0]         status_hold;

  // Covariance banks and signal SRAM
  logic [1:0]          cov_write_enable;
  logic [7:0]          cov_write_address;
  logic [127:0]        cov_write_data;
  logic [1:0]          cov_read_enable;
  logic [7:0]          cov_read_address;
  logic [1:0][127:0]   cov_read_data;
  logic                sig_write_enable;
  logic [7:0]          sig_write_address;
  logic [63:0]         sig_write_data;
  logic                sig_read_enable;
  logic [7:0]          sig_read_address;
  logic [63:0]         sig_read_data;

  // Record queue and counter events
  logic                record_written;
  logic [3:0]          record_sequence;
  logic [2:0]          record_slot;
  logic [1:0]          record_subband;
  logic [3:0]          record_interferers;
  logic                record_sent;
  logic                ce_dropped;
  logic                cim_dropped;
  logic                residual_discarded;
  logic                subband_skipped;
  logic                resource_dropped;
  logic                subband_saturated;

  // Scan chains are stitched after placement
  assign scan_out = '0;

  // Internal resets
  galena_reset_sync u_core_reset (
    .clk       (clk),
    .reset_n   (rst_n),
    .test_mode (test_mode),
    .reset     (reset),
    .clear     ()
  );

  galena_reset_sync u_ring_reset (
    .clk       (ring_clk),
    .reset_n   (ring_rst_n),
    .test_mode (test_mode),
    .reset     (ring_reset),
    .clear     (ring_clear)
  );

  // Ingest
  ime_ce_ingest u_ce_ingest (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (scan_en),
    .ce_tdata        (ce_tdata),
    .ce_tvalid       (ce_tvalid),
    .ce_tready       (ce_tready),
    .ce_tlast        (ce_tlast),
    .ce_tuser        (ce_tuser),
    .buffer_full     (buffer_full),
    .buffer_sequence (buffer_sequence),
    .buffer_slot     (buffer_slot),
    .buffer_subbands (buffer_subbands),
    .buffer_release  (buffer_release),
    .write_enable    (ce_write_enable),
    .write_address   (ce_write_address),
    .write_data      (ce_write_data),
    .ce_dropped      (ce_dropped)
  );

  ime_cim_ingest u_cim_ingest (
    .clk                  (clk),
    .reset                (reset),
    .scan_en              (scan_en),
    .cim_tdata            (cim_tdata),
    .cim_tvalid           (cim_tvalid),
    .cim_tready           (cim_tready),
    .cim_tlast            (cim_tlast),
    .cim_tuser            (cim_tuser),
    .residual_valid       (residual_valid),
    .residual_key         (residual_key),
    .residual_slot        (residual_slot),
    .residual_pop         (residual_pop),
    .residual_read_enable (residual_read_enable),
    .write_enable         (residual_write_enable),
    .write_address        (residual_write_address),
    .write_data           (residual_write_data),
    .cim_dropped          (cim_dropped)
  );

  // Packet buffers, engine read over ingest write
  for (genvar b = 0; b < 2; b++) begin : g_ce_port
    assign ce_read_select[b] = ce_read_enable && ce_read_buffer == 1'(b);
    assign ce_address[b] = ce_read_select[b] ? ce_read_address : ce_write_address;
  end

  galena_ram_256x128 u_ce_ram0 (
    .clk          (clk),
    .chip_enable  (ce_read_select[0] || ce_write_enable[0]),
    .write_enable (ce_write_enable[0] && !ce_read_select[0]),
    .address      (ce_address[0]),
    .write_data   (ce_write_data),
    .read_data    (ce_read_data[0])
  );

  galena_ram_256x128 u_ce_ram1 (
    .clk          (clk),
    .chip_enable  (ce_read_select[1] || ce_write_enable[1]),
    .write_enable (ce_write_enable[1] && !ce_read_select[1]),
    .address      (ce_address[1]),
    .write_data   (ce_write_data),
    .read_data    (ce_read_data[1])
  );

  // Residual bank, engine read over queue write
  galena_ram_256x128 u_res_ram (
    .clk          (clk),
    .chip_enable  (residual_read_enable || residual_write_enable),
    .write_enable (residual_write_enable && !residual_read_enable),
    .address      (residual_read_enable ? residual_read_address : residual_write_address),
    .write_data   (residual_write_data),
    .read_data    (residual_read_data)
  );

  // Engine
  ime_engine #(
    .LANES (LANES)
  ) u_engine (
    .clk                   (clk),
    .reset                 (reset),
    .scan_en               (scan_en),
    .buffer_full           (buffer_full),
    .buffer_sequence       (buffer_sequence),
    .buffer_slot           (buffer_slot),
    .buffer_subbands       (buffer_subbands),
    .buffer_release        (buffer_release),
    .ce_read_enable        (ce_read_enable),
    .ce_read_buffer        (ce_read_buffer),
    .ce_read_address       (ce_read_address),
    .ce_read_data          (ce_read_data),
    .residual_valid        (residual_valid),
    .residual_key          (residual_key),
    .residual_slot         (residual_slot),
    .residual_pop          (residual_pop),
    .residual_read_enable  (residual_read_enable),
    .residual_read_address (residual_read_address),
    .residual_read_data    (residual_read_data),
    .config_enable         (config_enable),
    .config_slots          (config_slots),
    .cov_write_enable      (cov_write_enable),
    .cov_write_address     (cov_write_address),
    .cov_write_data        (cov_write_data),
    .sig_write_enable      (sig_write_enable),
    .sig_write_address     (sig_write_address),
    .sig_write_data        (sig_write_data),
    .record_written        (record_written),
    .record_sequence       (record_sequence),
    .record_slot           (record_slot),
    .record_subband        (record_subband),
    .record_interferers    (record_interferers),
    .record_sent           (record_sent),
    .residual_discarded    (residual_discarded),
    .subband_skipped       (subband_skipped),
    .resource_dropped      (resource_dropped),
    .subband_saturated     (subband_saturated)
  );

  // Covariance banks, write-back over result read
  galena_ram_256x128 u_cov_ram0 (
    .clk          (clk),
    .chip_enable  (cov_write_enable[0] || cov_read_enable[0]),
    .write_enable (cov_write_enable[0]),
    .address      (cov_write_enable[0] ? cov_write_address : cov_read_address),
    .write_data   (cov_write_data),
    .read_data    (cov_read_data[0])
  );

  galena_ram_256x128 u_cov_ram1 (
    .clk          (clk),
    .chip_enable  (cov_write_enable[1] || cov_read_enable[1]),
    .write_enable (cov_write_enable[1]),
    .address      (cov_write_enable[1] ? cov_write_address : cov_read_address),
    .write_data   (cov_write_data),
    .read_data    (cov_read_data[1])
  );

  // Signal SRAM, averager write over result read
  galena_ram_256x64 u_sig_ram (
    .clk          (clk),
    .chip_enable  (sig_write_enable || sig_read_enable),
    .write_enable (sig_write_enable),
    .address      (sig_write_enable ? sig_write_address : sig_read_address),
    .write_data   (sig_write_data),
    .read_data    (sig_read_data)
  );

  // Result records
  ime_result u_result (
    .clk                (clk),
    .reset              (reset),
    .scan_en            (scan_en),
    .record_written     (record_written),
    .record_sequence    (record_sequence),
    .record_slot        (record_slot),
    .record_subband     (record_subband),
    .record_interferers (record_interferers),
    .record_sent        (record_sent),
    .cov_write_busy     (cov_write_enable),
    .cov_read_enable    (cov_read_enable),
    .cov_read_address   (cov_read_address),
    .cov_read_data      (cov_read_data),
    .sig_write_busy     (sig_write_enable),
    .sig_read_enable    (sig_read_enable),
    .sig_read_address   (sig_read_address),
    .sig_read_data      (sig_read_data),
    .rec_tdata          (rec_tdata),
    .rec_tvalid         (rec_tvalid),
    .rec_tready         (rec_tready),
    .rec_tlast          (rec_tlast)
  );

  // Register ring and its crossing
  ime_ring u_ring (
    .ring_clk           (ring_clk),
    .ring_reset         (ring_reset),
    .ring_clear         (ring_clear),
    .scan_en            (scan_en),
    .ring_in            (ring_in),
    .ring_out           (ring_out),
    .ring_shift         (ring_shift),
    .ring_update        (ring_update),
    .ring_capture       (ring_capture),
    .update_register    (update_register),
    .config_request     (config_request),
    .config_acknowledge (config_acknowledge),
    .status_request     (status_request),
    .status_acknowledge (status_acknowledge),
    .status_hold        (status_hold)
  );

  ime_config u_config (
    .clk                (clk),
    .reset              (reset),
    .scan_en            (scan_en),
    .update_register    (update_register),
    .config_request     (config_request),
    .config_acknowledge (config_acknowledge),
    .config_enable      (config_enable),
    .config_slots       (config_slots),
    .status_request     (status_request),
    .status_acknowledge (status_acknowledge),
    .status_hold        (status_hold),
    .ce_dropped         (ce_dropped),
    .cim_dropped        (cim_dropped),
    .residual_discarded (residual_discarded),
    .subband_skipped    (subband_skipped),
    .resource_dropped   (resource_dropped),
    .record_sent        (record_sent),
    .subband_saturated  (subband_saturated)
  );

endmodule
