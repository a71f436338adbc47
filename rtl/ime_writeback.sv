// Covariance write-back

module ime_writeback (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic [639:0] writeback_record,
  input  logic         writeback_start,
  input  logic         header_capture,
  input  logic [3:0]   header_sequence,
  input  logic [2:0]   header_slot,
  input  logic [1:0]   header_subband,
  input  logic [3:0]   header_interferers,
  output logic [1:0]   cov_write_enable,
  output logic [7:0]   cov_write_address,
  output logic [127:0] cov_write_data,
  output logic [6:0]   record_index,
  output logic         writeback_busy,
  output logic         record_written,
  output logic [3:0]   record_sequence,
  output logic [2:0]   record_slot,
  output logic [1:0]   record_subband,
  output logic [3:0]   record_interferers
);

  localparam logic [6:0] LAST_RECORD = 7'd101;

  // Hold the header of the subband whose reads have finished
  logic header_clk;

  galena_clock_gate u_header_gate (
    .clk         (clk),
    .enable      (reset | header_capture),
    .test_enable (scan_en),
    .gated_clk   (header_clk)
  );

  always_ff @(posedge header_clk) begin
    if (reset) begin
      record_sequence <= '0;
      record_slot <= '0;
      record_subband <= '0;
      record_interferers <= '0;
    end else begin
      record_sequence <= header_sequence;
      record_slot <= header_slot;
      record_subband <= header_subband;
      record_interferers <= header_interferers;
    end
  end

  // Write the five words of the record, even records to bank 0
  // The signal words of a record are written 8 and 9 cycles after its last
  // PRB read, always ahead of the last covariance word, so record_written
  // follows that word alone.
  logic writing;
  logic [2:0] word;

  assign writeback_busy = writing;
  assign cov_write_enable = {writing && record_index[0], writing && !record_index[0]};
  assign cov_write_address = 8'(5 * record_index[6:1]) + 8'(word);
  assign cov_write_data = writeback_record[128*word +: 128];

  always_ff @(posedge clk) begin
    if (reset) begin
      writing <= 1'b0;
      word <= '0;
      record_index <= '0;
      record_written <= 1'b0;
    end else begin
      record_written <= writing && word == 3'd4;
      if (writeback_start) begin
        writing <= 1'b1;
        word <= '0;
      end else if (writing && word == 3'd4) begin
        writing <= 1'b0;
        record_index <= record_index == LAST_RECORD ? 7'd0 : record_index + 7'd1;
      end else if (writing) begin
        word <= word + 3'd1;
      end
    end
  end

endmodule
