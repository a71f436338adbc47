// Covariance lane

module ime_lane #(
  parameter int LANES = 4,
  parameter int LANE = 0,
  localparam int POSITIONS = (10 - LANE + LANES - 1) / LANES,
  localparam int DIAGONALS = LANE < 4 ? (4 - LANE + LANES - 1) / LANES : 0
) (
  input  logic                               clk,
  input  logic                               reset,
  input  logic                               scan_en,
  input  logic [3:0][11:0]                   vector_real,
  input  logic [3:0][11:0]                   vector_imag,
  input  logic [POSITIONS+1:0]               valid_tap,
  input  logic [POSITIONS+1:2]               first_tap,
  input  logic [POSITIONS+2:3]               last_tap,
  input  logic [POSITIONS-1:0][39:0]         preload_real,
  input  logic [POSITIONS-1:DIAGONALS][39:0] preload_imag,
  output logic [POSITIONS-1:0][39:0]         writeback_real,
  output logic [POSITIONS-1:DIAGONALS][39:0] writeback_imag,
  output logic                               saturated
);

  function automatic int entry_row(int entry);
    if (entry < 4) begin
      return entry;
    end
    if (entry < 7) begin
      return 0;
    end
    if (entry < 9) begin
      return 1;
    end
    return 2;
  endfunction

  function automatic int entry_column(int entry);
    if (entry < 4) begin
      return entry;
    end
    if (entry < 7) begin
      return entry - 3;
    end
    if (entry < 9) begin
      return entry - 5;
    end
    return 3;
  endfunction

  // Antennas that the later positions take from the operand latch
  function automatic logic [3:0] latched_antennas();
    logic [3:0] mask;
    mask = '0;
    for (int position = 1; position < POSITIONS; position++) begin
      mask[entry_row(LANE + position * LANES)] = 1'b1;
      mask[entry_column(LANE + position * LANES)] = 1'b1;
    end
    return mask;
  endfunction

  localparam logic [3:0] LATCHED = latched_antennas();

  // Baugh-Wooley rows of a 12 x 12 signed product, modulo 2^24
  function automatic logic [11:0][23:0] product_rows(logic [11:0] multiplicand, logic [11:0] multiplier);
    logic [11:0][23:0] rows;
    for (int j = 0; j < 12; j++) begin
      rows[j] = '0;
      for (int i = 0; i < 12; i++) begin
        rows[j][i+j] = (multiplicand[i] & multiplier[j]) ^ ((i == 11) != (j == 11));
      end
    end
    return rows;
  endfunction

  function automatic logic [11:0][23:0] product_live();
    logic [11:0][23:0] live;
    for (int j = 0; j < 12; j++) begin
      live[j] = 24'hfff << j;
    end
    return live;
  endfunction

  // Each product carries 2^12 - 2^23 of sign correction, and the extra row of
  // the imaginary part carries -2^11. Both sums are folded into one row.
  localparam logic [23:0] CORRECTION_REAL = 24'(2 * ((1 << 12) + (1 << 23)));
  localparam logic [23:0] CORRECTION_IMAG = 24'(2 * ((1 << 12) + (1 << 23)) - (1 << 11));
  localparam logic [24:0][23:0] LIVE_REAL = {CORRECTION_REAL, product_live(), product_live()};
  localparam logic [25:0][23:0] LIVE_IMAG = {CORRECTION_IMAG, 24'hfff, product_live(), product_live()};

  function automatic logic [39:0] saturate(logic [40:0] total);
    if (total[40] == total[39]) begin
      return total[39:0];
    end
    return total[40] ? {1'b1, 39'd0} : {1'b0, {39{1'b1}}};
  endfunction

  // Latch the vector parts of the later positions
  logic operand_clk;
  logic [3:0][11:0] operand_real;
  logic [3:0][11:0] operand_imag;

  galena_clock_gate u_operand_gate (
    .clk         (clk),
    .enable      (reset | valid_tap[0]),
    .test_enable (scan_en),
    .gated_clk   (operand_clk)
  );

  for (genvar antenna = 0; antenna < 4; antenna++) begin : g_operand
    if (LATCHED[antenna]) begin : g_latch
      logic [11:0] latched_real;
      logic [11:0] latched_imag;

      always_ff @(posedge operand_clk) begin
        if (reset) begin
          latched_real <= '0;
          latched_imag <= '0;
        end else begin
          latched_real <= vector_real[antenna];
          latched_imag <= vector_imag[antenna];
        end
      end

      assign operand_real[antenna] = latched_real;
      assign operand_imag[antenna] = latched_imag;
    end else begin : g_unused
      assign operand_real[antenna] = '0;
      assign operand_imag[antenna] = '0;
    end
  end

  // Select the operands of the position in L1
  logic [11:0] row_real;
  logic [11:0] row_imag;
  logic [11:0] column_real;
  logic [11:0] column_imag;

  always_comb begin
    row_real = {12{valid_tap[0]}} & vector_real[entry_row(LANE)];
    row_imag = {12{valid_tap[0]}} & vector_imag[entry_row(LANE)];
    column_real = {12{valid_tap[0]}} & vector_real[entry_column(LANE)];
    column_imag = {12{valid_tap[0]}} & vector_imag[entry_column(LANE)];
    for (int position = 1; position < POSITIONS; position++) begin
      row_real |= {12{valid_tap[position]}} & operand_real[entry_row(LANE + position * LANES)];
      row_imag |= {12{valid_tap[position]}} & operand_imag[entry_row(LANE + position * LANES)];
      column_real |= {12{valid_tap[position]}} & operand_real[entry_column(LANE + position * LANES)];
      column_imag |= {12{valid_tap[position]}} & operand_imag[entry_column(LANE + position * LANES)];
    end
  end

  // Form the partial products of g[row] * conj(g[column])
  logic [24:0][23:0] rows_real;
  logic [25:0][23:0] rows_imag;
  logic [23:0] extra_row;
  logic [23:0] tree_sum_real;
  logic [23:0] tree_carry_real;
  logic [23:0] tree_sum_imag;
  logic [23:0] tree_carry_imag;

  // The imaginary part uses -a * b = a * ~b + a, so it needs the row a once more
  assign extra_row = {12'd0, !row_real[11], row_real[10:0]};
  assign rows_real = {CORRECTION_REAL, product_rows(row_real, column_real), product_rows(row_imag, column_imag)};
  assign rows_imag = {CORRECTION_IMAG, extra_row, product_rows(row_imag, column_real), product_rows(row_real, ~column_imag)};

  ime_csa_tree #(
    .ROWS  (25),
    .WIDTH (24),
    .LIVE  (LIVE_REAL)
  ) u_tree_real (
    .rows  (rows_real),
    .sum   (tree_sum_real),
    .carry (tree_carry_real)
  );

  ime_csa_tree #(
    .ROWS  (26),
    .WIDTH (24),
    .LIVE  (LIVE_IMAG)
  ) u_tree_imag (
    .rows  (rows_imag),
    .sum   (tree_sum_imag),
    .carry (tree_carry_imag)
  );

  // Register the carry-save product (L1)
  logic multiply_clk;
  logic [23:0] sum_real;
  logic [23:0] carry_real;
  logic [23:0] sum_imag;
  logic [23:0] carry_imag;

  galena_clock_gate u_multiply_gate (
    .clk         (clk),
    .enable      (reset | (|valid_tap[POSITIONS-1:0])),
    .test_enable (scan_en),
    .gated_clk   (multiply_clk)
  );

  always_ff @(posedge multiply_clk) begin
    if (reset) begin
      sum_real <= '0;
      carry_real <= '0;
      sum_imag <= '0;
      carry_imag <= '0;
    end else begin
      sum_real <= tree_sum_real;
      carry_real <= tree_carry_real;
      sum_imag <= tree_sum_imag;
      carry_imag <= tree_carry_imag;
    end
  end

  // Add the carry-save pair (L2)
  logic product_clk;
  logic [23:0] product_real;
  logic [23:0] product_imag;

  galena_clock_gate u_product_gate (
    .clk         (clk),
    .enable      (reset | (|valid_tap[POSITIONS:1])),
    .test_enable (scan_en),
    .gated_clk   (product_clk)
  );

  always_ff @(posedge product_clk) begin
    if (reset) begin
      product_real <= '0;
      product_imag <= '0;
    end else begin
      product_real <= sum_real + carry_real;
      product_imag <= sum_imag + carry_imag;
    end
  end

  // Accumulate with saturation (A)
  logic [POSITIONS-1:0][39:0] candidate_real;
  logic [POSITIONS-1:DIAGONALS][39:0] candidate_imag;
  logic [39:0] addend_real;
  logic [39:0] addend_imag;
  logic [39:0] next_real;
  logic [39:0] next_imag;

  always_comb begin
    addend_real = '0;
    addend_imag = '0;
    for (int position = 0; position < POSITIONS; position++) begin
      addend_real |= candidate_real[position];
    end
    for (int position = DIAGONALS; position < POSITIONS; position++) begin
      addend_imag |= candidate_imag[position];
    end
  end

  assign next_real = saturate({addend_real[39], addend_real} + {{17{product_real[23]}}, product_real});
  assign next_imag = saturate({addend_imag[39], addend_imag} + {{17{product_imag[23]}}, product_imag});

  // Overflow conditions of the saturation select
  logic [40:0] total_real;
  logic [40:0] total_imag;
  logic overflow_real;
  logic overflow_imag;
  logic [POSITIONS-1:0] position_saturated;

  assign total_real = {addend_real[39], addend_real} + {{17{product_real[23]}}, product_real};
  assign total_imag = {addend_imag[39], addend_imag} + {{17{product_imag[23]}}, product_imag};
  assign overflow_real = total_real[40] != total_real[39];
  assign overflow_imag = total_imag[40] != total_imag[39];

  for (genvar position = 0; position < POSITIONS; position++) begin : g_position
    logic accumulate_clk;
    logic writeback_clk;
    logic [39:0] accumulator_real;
    logic [39:0] shadow_real;

    galena_clock_gate u_accumulate_gate (
      .clk         (clk),
      .enable      (reset | valid_tap[position+2]),
      .test_enable (scan_en),
      .gated_clk   (accumulate_clk)
    );

    // Take the preload instead of the accumulator at the first vector
    assign candidate_real[position] = {40{valid_tap[position+2]}} & (first_tap[position+2] ? preload_real[position] : accumulator_real);

    always_ff @(posedge accumulate_clk) begin
      if (reset) begin
        accumulator_real <= '0;
      end else begin
        accumulator_real <= next_real;
      end
    end

    // Copy the final value one cycle after the last update
    galena_clock_gate u_writeback_gate (
      .clk         (clk),
      .enable      (reset | last_tap[position+3]),
      .test_enable (scan_en),
      .gated_clk   (writeback_clk)
    );

    always_ff @(posedge writeback_clk) begin
      if (reset) begin
        shadow_real <= '0;
      end else begin
        shadow_real <= accumulator_real;
      end
    end

    assign writeback_real[position] = shadow_real;

    if (position >= DIAGONALS) begin : g_imag
      logic [39:0] accumulator_imag;
      logic [39:0] shadow_imag;

      assign candidate_imag[position] = {40{valid_tap[position+2]}} & (first_tap[position+2] ? preload_imag[position] : accumulator_imag);

      always_ff @(posedge accumulate_clk) begin
        if (reset) begin
          accumulator_imag <= '0;
        end else begin
          accumulator_imag <= next_imag;
        end
      end

      always_ff @(posedge writeback_clk) begin
        if (reset) begin
          shadow_imag <= '0;
        end else begin
          shadow_imag <= accumulator_imag;
        end
      end

      assign writeback_imag[position] = shadow_imag;
    end

    // Flag a clamp in the subband, restarting at the first vector
    // The flag is read at the last write-back copy of the subband. The next
    // subband's first update of any position comes at that edge or later, so
    // one flag a position is enough and needs no copy of its own.
    logic clamped;
    logic saturated_flag;

    if (position >= DIAGONALS) begin : g_clamp_complex
      assign clamped = overflow_real || overflow_imag;
    end else begin : g_clamp_real
      assign clamped = overflow_real;
    end

    always_ff @(posedge accumulate_clk) begin
      if (reset) begin
        saturated_flag <= 1'b0;
      end else begin
        saturated_flag <= clamped || (saturated_flag && !first_tap[position+2]);
      end
    end

    assign position_saturated[position] = saturated_flag;
  end

  assign saturated = |position_saturated;

endmodule
