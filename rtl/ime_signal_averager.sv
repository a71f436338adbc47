// Serving channel averager

module ime_signal_averager (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,
  input  logic [3:0][11:0] vector_real,
  input  logic [3:0][11:0] vector_imag,
  input  logic             vector_serving,
  input  logic             vector_first,
  input  logic             vector_last,
  input  logic [6:0]       record_index,
  output logic             sig_write_enable,
  output logic [7:0]       sig_write_address,
  output logic [63:0]      sig_write_data
);

  // Sum the serving vector over the PRBs of the subband
  logic sum_clk;
  logic [3:0][15:0] sum_real;
  logic [3:0][15:0] sum_imag;

  galena_clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (reset | vector_serving),
    .test_enable (scan_en),
    .gated_clk   (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    for (int antenna = 0; antenna < 4; antenna++) begin
      if (reset) begin
        sum_real[antenna] <= '0;
        sum_imag[antenna] <= '0;
      end else begin
        sum_real[antenna] <= (vector_first ? 16'd0 : sum_real[antenna]) + {{4{vector_real[antenna][11]}}, vector_real[antenna]};
        sum_imag[antenna] <= (vector_first ? 16'd0 : sum_imag[antenna]) + {{4{vector_imag[antenna][11]}}, vector_imag[antenna]};
      end
    end
  end

  // Write the two words after the last PRB
  // The next subband adds its first serving vector at edge 7 + T at the
  // earliest, so the sum is written straight from its register.
  logic write_first;
  logic write_second;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_first <= 1'b0;
      write_second <= 1'b0;
    end else begin
      write_first <= vector_serving && vector_last;
      write_second <= write_first;
    end
  end

  assign sig_write_enable = write_first | write_second;
  assign sig_write_address = {record_index, write_second};
  assign sig_write_data = write_second ? {sum_imag[3], sum_real[3], sum_imag[2], sum_real[2]} : {sum_imag[1], sum_real[1], sum_imag[0], sum_real[0]};

endmodule
