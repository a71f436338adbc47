// SINR complex multiply-accumulate

module ime_sinr_mac (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         start,
  input  logic [255:0] mantissas,
  input  logic [127:0] signal,
  output logic [33:0]  power,
  output logic [52:0]  quadratic,
  output logic         done
);

  typedef enum logic [1:0] {
    OP_NONE,
    OP_ROW,
    OP_POWER,
    OP_FORM
  } operation_t;

  // Step through the schedule
  // Group i has eight slots: the four products of row i of M s, two power
  // terms or idle slots, one idle slot, and the quadratic-form term of row i.
  // The term reads u[i] four cycles after the row's last product, once the
  // accumulator has settled and before row i + 1 overwrites it.
  logic       running;
  logic [1:0] group;
  logic [2:0] phase;
  logic       schedule_clk;

  galena_clock_gate u_schedule_gate (
    .clk         (clk),
    .enable      (reset | start | running),
    .test_enable (scan_en),
    .gated_clk   (schedule_clk)
  );

  always_ff @(posedge schedule_clk) begin
    if (reset) begin
      running <= 1'b0;
      group <= '0;
      phase <= '0;
    end else if (start) begin
      running <= 1'b1;
      group <= '0;
      phase <= '0;
    end else begin
      running <= !(group == 2'd3 && phase == 3'd7);
      group <= phase == 3'd7 ? group + 2'd1 : group;
      phase <= phase + 3'd1;
    end
  end

  // Decode the slot
  operation_t slot_operation;
  logic [1:0] antenna;
  logic       slot_first;

  always_comb begin
    slot_operation = OP_NONE;
    antenna = group;
    slot_first = 1'b0;
    if (running && phase < 3'd4) begin
      slot_operation = OP_ROW;
      antenna = phase[1:0];
      slot_first = phase == 3'd0;
    end else if (running && phase < 3'd6) begin
      slot_operation = group[1] ? OP_NONE : OP_POWER;
      antenna = {group[0], phase[0]};
      slot_first = group == 2'd0 && phase == 3'd4;
    end else if (running && phase == 3'd7) begin
      slot_operation = OP_FORM;
      slot_first = group == 2'd0;
    end
  end

  // Locate the entry of M
  // Only the upper triangle is stored. Below the diagonal the entry is
  // conjugated, which flips the sign of the imaginary part.
  logic [1:0] low;
  logic [1:0] high;
  logic [3:0] entry_index;
  logic       diagonal;
  logic       conjugate;

  assign conjugate = phase[1:0] < group;
  assign low = conjugate ? phase[1:0] : group;
  assign high = conjugate ? group : phase[1:0];
  assign diagonal = low == high;

  always_comb begin
    case ({low, high})
      4'b0001: entry_index = 4'd4;
      4'b0010: entry_index = 4'd6;
      4'b0011: entry_index = 4'd8;
      4'b0110: entry_index = 4'd10;
      4'b0111: entry_index = 4'd12;
      4'b1011: entry_index = 4'd14;
      default: entry_index = {2'b00, low};
    endcase
  end

  logic signed [17:0] entry_real;
  logic signed [17:0] entry_imag;
  logic signed [17:0] entry_negated;

  assign entry_real = 18'($signed(mantissas[16 * entry_index +: 16]));
  assign entry_imag = diagonal ? 18'sd0 : 18'($signed(mantissas[16 * (entry_index + 4'd1) +: 16]));
  assign entry_negated = -entry_imag;

  // Select the operands
  // Products p0 to p3 are a0 b0, a1 b1, a0 b2 and a1 b3, with a the signal of
  // one antenna. The row product takes b = (re, -im, im, re), so p0 + p1 and
  // p2 + p3 are the real and imaginary parts of M[i][k] s[k]. The form term
  // splits u into a 17-bit unsigned low half and an 18-bit signed high half,
  // so that p0 + p1 + 2^17 (p2 + p3) is Re(conj(s[i]) u[i]).
  logic signed [15:0] signal_real;
  logic signed [15:0] signal_imag;
  logic signed [34:0] row_real;
  logic signed [34:0] row_imag;
  logic signed [17:0] operand_next [4];

  assign signal_real = signal[32 * antenna +: 16];
  assign signal_imag = signal[32 * antenna + 16 +: 16];

  always_comb begin
    case (slot_operation)
      OP_ROW: begin
        operand_next[0] = entry_real;
        operand_next[1] = conjugate ? entry_imag : entry_negated;
        operand_next[2] = conjugate ? entry_negated : entry_imag;
        operand_next[3] = entry_real;
      end
      OP_POWER: begin
        operand_next[0] = 18'(signal_real);
        operand_next[1] = 18'(signal_imag);
        operand_next[2] = '0;
        operand_next[3] = '0;
      end
      default: begin
        operand_next[0] = {1'b0, row_real[16:0]};
        operand_next[1] = {1'b0, row_imag[16:0]};
        operand_next[2] = row_real[34:17];
        operand_next[3] = row_imag[34:17];
      end
    endcase
  end

  // Pass the tags down the pipeline
  operation_t operand_operation;
  operation_t partial_operation;
  operation_t pair_operation;
  logic       operand_first;
  logic       partial_first;
  logic       pair_first;
  logic       operand_last;
  logic       partial_last;
  logic       pair_last;

  always_ff @(posedge clk) begin
    if (reset) begin
      operand_operation <= OP_NONE;
      partial_operation <= OP_NONE;
      pair_operation <= OP_NONE;
      operand_first <= 1'b0;
      partial_first <= 1'b0;
      pair_first <= 1'b0;
      operand_last <= 1'b0;
      partial_last <= 1'b0;
      pair_last <= 1'b0;
    end else begin
      operand_operation <= slot_operation;
      partial_operation <= operand_operation;
      pair_operation <= partial_operation;
      operand_first <= slot_first;
      partial_first <= operand_first;
      pair_first <= partial_first;
      operand_last <= group == 2'd3;
      partial_last <= operand_last;
      pair_last <= partial_last;
    end
  end

  // Register the operands
  logic signed [15:0] operand_real;
  logic signed [15:0] operand_imag;
  logic signed [17:0] operand [4];
  logic               operand_clk;

  galena_clock_gate u_operand_gate (
    .clk         (clk),
    .enable      (reset | (slot_operation != OP_NONE)),
    .test_enable (scan_en),
    .gated_clk   (operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    if (reset) begin
      operand_real <= '0;
      operand_imag <= '0;
      operand <= '{default: '0};
    end else begin
      operand_real <= signal_real;
      operand_imag <= signal_imag;
      operand <= operand_next;
    end
  end

  // Form the partial products
  // Each 16 x 18 multiply is cut into three 6-bit slices of b and summed in
  // the next stage, because a whole multiply does not fit one cycle at the
  // slow corner.
  logic signed [15:0] multiplicand [4];
  logic signed [21:0] partial [4][3];
  logic               partial_clk;

  assign multiplicand[0] = operand_real;
  assign multiplicand[1] = operand_imag;
  assign multiplicand[2] = operand_real;
  assign multiplicand[3] = operand_imag;

  galena_clock_gate u_partial_gate (
    .clk         (clk),
    .enable      (reset | (operand_operation != OP_NONE)),
    .test_enable (scan_en),
    .gated_clk   (partial_clk)
  );

  always_ff @(posedge partial_clk) begin
    if (reset) begin
      partial <= '{default: '{default: '0}};
    end else begin
      for (int index = 0; index < 4; index++) begin
        partial[index][0] <= multiplicand[index] * $signed({1'b0, operand[index][5:0]});
        partial[index][1] <= multiplicand[index] * $signed({1'b0, operand[index][11:6]});
        partial[index][2] <= multiplicand[index] * $signed(operand[index][17:12]);
      end
    end
  end

  // Add the products in pairs
  logic signed [34:0] pair_low;
  logic signed [34:0] pair_high;
  logic               pair_clk;

  function automatic logic signed [34:0] product_of(input logic signed [21:0] slices [3]);
    return 35'(slices[0]) + (35'(slices[1]) <<< 6) + (35'(slices[2]) <<< 12);
  endfunction

  galena_clock_gate u_pair_gate (
    .clk         (clk),
    .enable      (reset | (partial_operation != OP_NONE)),
    .test_enable (scan_en),
    .gated_clk   (pair_clk)
  );

  always_ff @(posedge pair_clk) begin
    if (reset) begin
      pair_low <= '0;
      pair_high <= '0;
    end else begin
      pair_low <= product_of(partial[0]) + product_of(partial[1]);
      pair_high <= product_of(partial[2]) + product_of(partial[3]);
    end
  end

  // Accumulate u[i]
  logic row_clk;

  galena_clock_gate u_row_gate (
    .clk         (clk),
    .enable      (reset | (pair_operation == OP_ROW)),
    .test_enable (scan_en),
    .gated_clk   (row_clk)
  );

  always_ff @(posedge row_clk) begin
    if (reset) begin
      row_real <= '0;
      row_imag <= '0;
    end else begin
      row_real <= (pair_first ? 35'sd0 : row_real) + pair_low;
      row_imag <= (pair_first ? 35'sd0 : row_imag) + pair_high;
    end
  end

  // Accumulate the signal power
  logic power_clk;

  galena_clock_gate u_power_gate (
    .clk         (clk),
    .enable      (reset | (pair_operation == OP_POWER)),
    .test_enable (scan_en),
    .gated_clk   (power_clk)
  );

  always_ff @(posedge power_clk) begin
    if (reset) begin
      power <= '0;
    end else begin
      power <= (pair_first ? 34'd0 : power) + pair_low[33:0];
    end
  end

  // Accumulate the quadratic form
  logic form_clk;

  galena_clock_gate u_form_gate (
    .clk         (clk),
    .enable      (reset | (pair_operation == OP_FORM)),
    .test_enable (scan_en),
    .gated_clk   (form_clk)
  );

  always_ff @(posedge form_clk) begin
    if (reset) begin
      quadratic <= '0;
    end else begin
      quadratic <= (pair_first ? 53'sd0 : $signed(quadratic)) + 53'(pair_low) + (53'(pair_high) <<< 17);
    end
  end

  // Flag the finished record
  always_ff @(posedge clk) begin
    if (reset) begin
      done <= 1'b0;
    end else if (start) begin
      done <= 1'b0;
    end else if (pair_operation == OP_FORM && pair_last) begin
      done <= 1'b1;
    end
  end

endmodule
