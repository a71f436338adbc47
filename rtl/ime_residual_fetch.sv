// Residual record fetch

module ime_residual_fetch (
  input  logic         clk,
  input  logic         reset,
  input  logic         fetch_valid,
  input  logic [5:0]   fetch_key,
  input  logic         admit,
  input  logic         residual_valid,
  input  logic [5:0]   residual_key,
  input  logic [5:0]   residual_slot,
  output logic         residual_pop,
  output logic         residual_read_enable,
  output logic [7:0]   residual_read_address,
  output logic [4:0]   preload_word_enable,
  output logic         preload_ready,
  output logic         fetch_skip,
  output logic         residual_discarded,
  output logic         subband_skipped
);

  // Every entry has taken its preload by edge 11 of a subband, so the next
  // record is read from edge 12 on. The count starts at the admission, edge -1.
  localparam logic [3:0] PRELOAD_HOLD = 4'd12;

  logic [3:0] hold;
  logic loaded;
  logic reading;
  logic [2:0] word;
  logic [5:0] distance;
  logic examine;
  logic match;
  logic discard;

  // Compare the queue head with the next subband
  assign examine = fetch_valid && residual_valid && !loaded && !reading && !preload_word_enable[4] && hold == 4'd0;
  assign distance = residual_key - fetch_key;
  assign match = examine && distance == 6'd0;
  assign discard = examine && distance[5];
  assign fetch_skip = examine && distance != 6'd0 && !distance[5];

  // Read the five words of a matching record
  assign residual_read_enable = match || reading;
  assign residual_read_address = 8'(5 * residual_slot) + 8'(word);
  assign residual_pop = discard || (reading && word == 3'd4);
  assign preload_ready = loaded || preload_word_enable[4];

  always_ff @(posedge clk) begin
    if (reset) begin
      hold <= '0;
      loaded <= 1'b0;
      reading <= 1'b0;
      word <= '0;
      preload_word_enable <= '0;
      residual_discarded <= 1'b0;
      subband_skipped <= 1'b0;
    end else begin
      residual_discarded <= discard;
      subband_skipped <= fetch_skip;
      preload_word_enable <= residual_read_enable ? 5'(1 << word) : 5'd0;

      // Keep the shadow until every entry has taken its preload
      if (admit) begin
        hold <= PRELOAD_HOLD;
      end else if (hold != 4'd0) begin
        hold <= hold - 4'd1;
      end

      if (admit) begin
        loaded <= 1'b0;
      end else if (preload_word_enable[4]) begin
        loaded <= 1'b1;
      end

      // Count the words of the record
      if (match) begin
        reading <= 1'b1;
        word <= 3'd1;
      end else if (reading && word == 3'd4) begin
        reading <= 1'b0;
        word <= '0;
      end else if (reading) begin
        word <= word + 3'd1;
      end
    end
  end

endmodule
