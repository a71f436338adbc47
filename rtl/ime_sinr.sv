// SINR front end

module ime_sinr (
  input  logic              clk,
  input  logic              reset,
  input  logic              scan_en,
  input  logic              record_waiting,
  input  logic [6:0]        record_index,
  input  logic [12:0]       record_header,
  output logic              record_taken,
  input  logic [1:0]        cov_write_busy,
  output logic [1:0]        cov_read_enable,
  output logic [7:0]        cov_read_address,
  input  logic [1:0][127:0] cov_read_data,
  input  logic              sig_write_busy,
  output logic              sig_read_enable,
  output logic [7:0]        sig_read_address,
  input  logic [63:0]       sig_read_data,
  output logic              result_ready,
  output logic              result_done,
  output logic [12:0]       result_header,
  output logic [4:0]        exponent,
  output logic [255:0]      mantissas,
  output logic [127:0]      signal,
  output logic [33:0]       power,
  output logic [52:0]       quadratic,
  input  logic              result_taken
);

  typedef enum logic [1:0] {
    WORK_IDLE,
    WORK_LOAD,
    WORK_RUN
  } work_state_t;

  work_state_t work_state;

  // Read the covariance record
  logic         reader_active;
  logic         raw_full;
  logic         read_bank;
  logic [2:0]   cov_fetched;
  logic         cov_fetch;
  logic         capture_valid;
  logic [2:0]   capture_word;
  logic         reader_start;
  logic         shift_pending;
  logic [639:0] raw;
  logic         address_clk;

  assign reader_start = record_waiting && !raw_full && !reader_active;

  // The engine's write wins the bank, so a read waits for a cycle in which
  // its bank is not written.
  assign cov_fetch = reader_active && cov_fetched != 3'd5 && !cov_write_busy[read_bank];
  assign cov_read_enable = {cov_fetch && read_bank, cov_fetch && !read_bank};

  galena_clock_gate u_address_gate (
    .clk         (clk),
    .enable      (reset | reader_start | cov_fetch),
    .test_enable (scan_en),
    .gated_clk   (address_clk)
  );

  // Start record r at word 5 floor(r / 2) of bank r mod 2
  always_ff @(posedge address_clk) begin
    if (reset) begin
      read_bank <= 1'b0;
      cov_read_address <= '0;
      cov_fetched <= '0;
    end else if (reader_start) begin
      read_bank <= record_index[0];
      cov_read_address <= {record_index[6:1], 2'b00} + {2'b00, record_index[6:1]};
      cov_fetched <= '0;
    end else begin
      cov_read_address <= cov_read_address + 8'd1;
      cov_fetched <= cov_fetched + 3'd1;
    end
  end

  // Capture each word one cycle after its read
  always_ff @(posedge clk) begin
    if (reset) begin
      capture_valid <= 1'b0;
      capture_word <= '0;
    end else begin
      capture_valid <= cov_fetch;
      capture_word <= cov_fetched;
    end
  end

  for (genvar word = 0; word < 5; word++) begin : g_raw
    logic         raw_clk;
    logic [127:0] stored;

    galena_clock_gate u_gate (
      .clk         (clk),
      .enable      (reset | (capture_valid & (capture_word == 3'(word)))),
      .test_enable (scan_en),
      .gated_clk   (raw_clk)
    );

    always_ff @(posedge raw_clk) begin
      if (reset) begin
        stored <= '0;
      end else begin
        stored <= cov_read_data[read_bank];
      end
    end

    assign raw[128 * word +: 128] = stored;
  end

  // Track the record buffer
  always_ff @(posedge clk) begin
    if (reset) begin
      reader_active <= 1'b0;
      raw_full <= 1'b0;
    end else if (reader_start) begin
      reader_active <= 1'b1;
    end else if (capture_valid && capture_word == 3'd4) begin
      reader_active <= 1'b0;
      raw_full <= 1'b1;
    end else if (shift_pending) begin
      raw_full <= 1'b0;
    end
  end

  // Find the block exponent
  // Folding each value onto its sign leaves its magnitude bits, and the OR of
  // all 16 has the leading bit of the widest value.
  logic [39:0] magnitude;
  logic [4:0]  exponent_next;

  always_comb begin
    magnitude = '0;
    for (int value = 0; value < 16; value++) begin
      magnitude = magnitude | (raw[40 * value +: 40] ^ {40{raw[40 * value + 39]}});
    end
  end

  always_comb begin
    exponent_next = '0;
    for (int position = 15; position < 39; position++) begin
      if (magnitude[position]) begin
        exponent_next = 5'(position - 14);
      end
    end
  end

  // Take a record into the work registers
  logic transfer;
  logic header_clk;

  assign transfer = raw_full && work_state == WORK_IDLE;
  assign record_taken = transfer;

  galena_clock_gate u_header_gate (
    .clk         (clk),
    .enable      (reset | transfer),
    .test_enable (scan_en),
    .gated_clk   (header_clk)
  );

  always_ff @(posedge header_clk) begin
    if (reset) begin
      result_header <= '0;
      exponent <= '0;
    end else begin
      result_header <= record_header;
      exponent <= exponent_next;
    end
  end

  // Shift the values to mantissas
  logic [255:0] mantissas_next;
  logic         mantissa_clk;

  always_comb begin
    for (int value = 0; value < 16; value++) begin
      mantissas_next[16 * value +: 16] = 16'($signed(raw[40 * value +: 40]) >>> exponent);
    end
  end

  galena_clock_gate u_mantissa_gate (
    .clk         (clk),
    .enable      (reset | shift_pending),
    .test_enable (scan_en),
    .gated_clk   (mantissa_clk)
  );

  always_ff @(posedge mantissa_clk) begin
    if (reset) begin
      mantissas <= '0;
    end else begin
      mantissas <= mantissas_next;
    end
  end

  // Read the signal channel
  logic [1:0] sig_fetched;
  logic       sig_capture_valid;
  logic       sig_capture_word;
  logic       signal_clk;

  assign sig_read_enable = work_state == WORK_LOAD && sig_fetched != 2'd2 && !sig_write_busy;

  galena_clock_gate u_signal_address_gate (
    .clk         (clk),
    .enable      (reset | transfer | sig_read_enable),
    .test_enable (scan_en),
    .gated_clk   (signal_clk)
  );

  always_ff @(posedge signal_clk) begin
    if (reset) begin
      sig_read_address <= '0;
      sig_fetched <= '0;
    end else if (transfer) begin
      sig_read_address <= {record_index, 1'b0};
      sig_fetched <= '0;
    end else begin
      sig_read_address <= sig_read_address + 8'd1;
      sig_fetched <= sig_fetched + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      sig_capture_valid <= 1'b0;
      sig_capture_word <= 1'b0;
    end else begin
      sig_capture_valid <= sig_read_enable;
      sig_capture_word <= sig_fetched[0];
    end
  end

  // Capture the signal words
  for (genvar word = 0; word < 2; word++) begin : g_signal
    logic        word_clk;
    logic [63:0] stored;

    galena_clock_gate u_gate (
      .clk         (clk),
      .enable      (reset | (sig_capture_valid & (sig_capture_word == 1'(word)))),
      .test_enable (scan_en),
      .gated_clk   (word_clk)
    );

    always_ff @(posedge word_clk) begin
      if (reset) begin
        stored <= '0;
      end else begin
        stored <= sig_read_data;
      end
    end

    assign signal[64 * word +: 64] = stored;
  end

  // Sequence the work registers
  logic mac_start;

  assign mac_start = sig_capture_valid && sig_capture_word;

  always_ff @(posedge clk) begin
    if (reset) begin
      work_state <= WORK_IDLE;
      shift_pending <= 1'b0;
    end else begin
      shift_pending <= transfer;
      case (work_state)
        WORK_IDLE: begin
          if (transfer) begin
            work_state <= WORK_LOAD;
          end
        end
        WORK_LOAD: begin
          if (mac_start) begin
            work_state <= WORK_RUN;
          end
        end
        default: begin
          if (result_taken) begin
            work_state <= WORK_IDLE;
          end
        end
      endcase
    end
  end

  assign result_ready = work_state == WORK_RUN;

  // Form the signal power and the quadratic form
  ime_sinr_mac u_mac (
    .clk       (clk),
    .reset     (reset),
    .scan_en   (scan_en),
    .start     (mac_start),
    .mantissas (mantissas),
    .signal    (signal),
    .power     (power),
    .quadratic (quadratic),
    .done      (result_done)
  );

endmodule
