// Channel-estimate ingest

module ime_ce_ingest (
  input  logic              clk,
  input  logic              reset,
  input  logic              scan_en,

  // Stream
  input  logic [127:0]      ce_tdata,
  input  logic              ce_tvalid,
  output logic              ce_tready,
  input  logic              ce_tlast,
  input  logic [6:0]        ce_tuser,

  // Packet buffers
  output logic [1:0]        buffer_full,
  output logic [1:0][3:0]   buffer_sequence,
  output logic [1:0][2:0]   buffer_slot,
  output logic [1:0][2:0]   buffer_subbands,
  input  logic [1:0]        buffer_release,

  // Buffer write port
  output logic [1:0]        write_enable,
  output logic [7:0]        write_address,
  output logic [127:0]      write_data,

  output logic              ce_dropped
);

  logic       ready;
  logic       take;
  logic [8:0] beat;
  logic       fill_buffer;
  logic       first_beat;
  logic       length_good;
  logic       accept;
  logic       drop;
  logic [8:0] beat_next;
  logic       fill_buffer_next;
  logic [1:0] accepted;
  logic [1:0] accepted_next;
  logic [1:0] buffer_full_next;
  logic       ready_next;
  logic       write_valid;
  logic       write_buffer;
  logic       write_clk;

  // Take beats and check the length at TLAST
  assign ce_tready = ready && !reset;
  assign take = ce_tvalid && ce_tready;
  assign first_beat = beat == 9'd0;
  assign length_good = beat[5:0] == 6'd63 && !beat[8];
  assign accept = take && ce_tlast && length_good;
  assign drop = take && ce_tlast && !length_good;

  // Count beats, holding at 256 past the last address
  always_comb begin
    beat_next = beat;
    if (take && ce_tlast)
      beat_next = 9'd0;
    else if (take && !beat[8])
      beat_next = beat + 9'd1;
  end

  // Move to the other buffer on an accepted packet
  assign fill_buffer_next = accept ? !fill_buffer : fill_buffer;
  assign accepted_next[0] = accept && !fill_buffer;
  assign accepted_next[1] = accept && fill_buffer;

  // Mark a buffer full once its last word is written
  assign buffer_full_next = (buffer_full & ~buffer_release) | accepted;

  // Admit a first beat only into a free buffer
  assign ready_next = beat_next != 9'd0 || !buffer_full_next[fill_buffer_next];

  // Control state
  // The ready register resets to 1, so that a beat offered in the first cycle
  // after the reset is taken.
  always_ff @(posedge clk) begin
    if (reset) begin
      ready <= 1'b1;
      beat <= '0;
      fill_buffer <= 1'b0;
      accepted <= '0;
      buffer_full <= '0;
      write_valid <= 1'b0;
      ce_dropped <= 1'b0;
    end else begin
      ready <= ready_next;
      beat <= beat_next;
      fill_buffer <= fill_buffer_next;
      accepted <= accepted_next;
      buffer_full <= buffer_full_next;
      write_valid <= take && !beat[8];
      ce_dropped <= drop;
    end
  end

  // Port register for the buffer write
  galena_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (reset || take),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_data <= ce_tdata;
    write_address <= beat[7:0];
    write_buffer <= fill_buffer;
  end

  assign write_enable[0] = write_valid && !write_buffer;
  assign write_enable[1] = write_valid && write_buffer;

  // Buffer tags
  for (genvar b = 0; b < 2; b++) begin : g_buffer
    logic       tag_clk;
    logic       size_clk;
    logic [3:0] sequence_number;
    logic [2:0] slot;
    logic [2:0] subbands;

    galena_clock_gate u_tag_gate (
      .clk         (clk),
      .enable      (reset || (take && first_beat && fill_buffer == 1'(b))),
      .test_enable (scan_en),
      .gated_clk   (tag_clk)
    );

    always_ff @(posedge tag_clk) begin
      sequence_number <= ce_tuser[6:3];
      slot <= ce_tuser[2:0];
    end

    galena_clock_gate u_size_gate (
      .clk         (clk),
      .enable      (reset || accepted_next[b]),
      .test_enable (scan_en),
      .gated_clk   (size_clk)
    );

    always_ff @(posedge size_clk) begin
      subbands <= {1'b0, beat[7:6]} + 3'd1;
    end

    assign buffer_sequence[b] = sequence_number;
    assign buffer_slot[b] = slot;
    assign buffer_subbands[b] = subbands;
  end

endmodule
