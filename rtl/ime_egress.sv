// Result record stream

module ime_egress (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         result_ready,
  input  logic         result_done,
  input  logic [12:0]  result_header,
  input  logic [4:0]   exponent,
  input  logic [255:0] mantissas,
  input  logic [127:0] signal,
  input  logic [33:0]  power,
  input  logic [52:0]  quadratic,
  output logic         result_taken,
  output logic [63:0]  rec_tdata,
  output logic         rec_tvalid,
  input  logic         rec_tready,
  output logic         rec_tlast,
  output logic         record_sent
);

  logic [3:0]  beat;
  logic        beat_valid;
  logic [63:0] beat_data;
  logic        load;
  logic        output_valid;
  logic        output_clk;

  // Pick the next beat
  // Beats 0 to 6 leave while the MAC is still running. The signal power and
  // the quadratic form wait for it.
  assign beat_valid = result_ready && (beat < 4'd7 || result_done);

  always_comb begin
    case (beat)
      4'd0: beat_data = {46'd0, result_header[12:9], exponent, result_header[8:0]};
      4'd1: beat_data = mantissas[63:0];
      4'd2: beat_data = mantissas[127:64];
      4'd3: beat_data = mantissas[191:128];
      4'd4: beat_data = mantissas[255:192];
      4'd5: beat_data = signal[63:0];
      4'd6: beat_data = signal[127:64];
      4'd7: beat_data = {30'd0, power};
      default: beat_data = {{11{quadratic[52]}}, quadratic};
    endcase
  end

  // Load the output register
  assign load = beat_valid && (!output_valid || rec_tready);
  assign result_taken = load && beat == 4'd8;

  galena_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (reset | load),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    if (reset) begin
      rec_tdata <= '0;
      rec_tlast <= 1'b0;
      beat <= '0;
    end else begin
      rec_tdata <= beat_data;
      rec_tlast <= beat == 4'd8;
      beat <= beat == 4'd8 ? 4'd0 : beat + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      output_valid <= 1'b0;
    end else if (load) begin
      output_valid <= 1'b1;
    end else if (rec_tready) begin
      output_valid <= 1'b0;
    end
  end

  // Drive the handshake
  assign rec_tvalid = output_valid && !reset;
  assign record_sent = rec_tvalid && rec_tready && rec_tlast;

endmodule
