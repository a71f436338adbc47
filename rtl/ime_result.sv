// Result path

module ime_result (
  input  logic              clk,
  input  logic              reset,
  input  logic              scan_en,
  input  logic              record_written,
  input  logic [3:0]        record_sequence,
  input  logic [2:0]        record_slot,
  input  logic [1:0]        record_subband,
  input  logic [3:0]        record_interferers,
  output logic              record_sent,
  input  logic [1:0]        cov_write_busy,
  output logic [1:0]        cov_read_enable,
  output logic [7:0]        cov_read_address,
  input  logic [1:0][127:0] cov_read_data,
  input  logic              sig_write_busy,
  output logic              sig_read_enable,
  output logic [7:0]        sig_read_address,
  input  logic [63:0]       sig_read_data,
  output logic [63:0]       rec_tdata,
  output logic              rec_tvalid,
  input  logic              rec_tready,
  output logic              rec_tlast
);

  logic         record_waiting;
  logic [6:0]   record_index;
  logic [12:0]  record_header;
  logic         record_taken;
  logic         result_ready;
  logic         result_done;
  logic         result_taken;
  logic [12:0]  result_header;
  logic [4:0]   exponent;
  logic [255:0] mantissas;
  logic [127:0] signal;
  logic [33:0]  power;
  logic [52:0]  quadratic;

  // Queue the headers in record order
  ime_record_queue u_queue (
    .clk         (clk),
    .reset       (reset),
    .scan_en     (scan_en),
    .push        (record_written),
    .push_header ({record_interferers, record_subband, record_slot, record_sequence}),
    .pop         (record_taken),
    .waiting     (record_waiting),
    .head_index  (record_index),
    .head_header (record_header)
  );

  // Normalize and form the signal power and quadratic form
  ime_sinr u_sinr (
    .clk              (clk),
    .reset            (reset),
    .scan_en          (scan_en),
    .record_waiting   (record_waiting),
    .record_index     (record_index),
    .record_header    (record_header),
    .record_taken     (record_taken),
    .cov_write_busy   (cov_write_busy),
    .cov_read_enable  (cov_read_enable),
    .cov_read_address (cov_read_address),
    .cov_read_data    (cov_read_data),
    .sig_write_busy   (sig_write_busy),
    .sig_read_enable  (sig_read_enable),
    .sig_read_address (sig_read_address),
    .sig_read_data    (sig_read_data),
    .result_ready     (result_ready),
    .result_done      (result_done),
    .result_header    (result_header),
    .exponent         (exponent),
    .mantissas        (mantissas),
    .signal           (signal),
    .power            (power),
    .quadratic        (quadratic),
    .result_taken     (result_taken)
  );

  // Stream the records out
  ime_egress u_egress (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .result_ready  (result_ready),
    .result_done   (result_done),
    .result_header (result_header),
    .exponent      (exponent),
    .mantissas     (mantissas),
    .signal        (signal),
    .power         (power),
    .quadratic     (quadratic),
    .result_taken  (result_taken),
    .rec_tdata     (rec_tdata),
    .rec_tvalid    (rec_tvalid),
    .rec_tready    (rec_tready),
    .rec_tlast     (rec_tlast),
    .record_sent   (record_sent)
  );

endmodule
