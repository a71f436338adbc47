// Precoder regeneration

module ime_precoder #(
  parameter int LANES = 4
) (
  input  logic              clk,
  input  logic              reset,
  input  logic              scan_en,
  input  logic              read_enable,
  input  logic [1:0]        read_port,
  input  logic              read_buffer,
  input  logic              read_half,
  input  logic              read_bank,
  input  logic [3:0]        read_interferers,
  input  logic              read_first_prb,
  input  logic              read_last_prb,
  input  logic [1:0][127:0] ce_read_data,
  output logic              hypothesis_bank,
  output logic [3:0]        hypothesis_index,
  input  logic [7:0]        hypothesis_phases,
  input  logic [7:0]        hypothesis_amplitude,
  output logic              first_bank,
  input  logic [7:0]        first_phases_lookup,
  input  logic [7:0]        first_amplitude_lookup,
  output logic [3:0][11:0]  vector_real,
  output logic [3:0][11:0]  vector_imag,
  output logic              vector_interferer,
  output logic              vector_serving,
  output logic              vector_first,
  output logic              vector_last
);

  localparam int E = (10 + LANES - 1) / LANES;

  // Round a scaled part half to even at bit 14
  function automatic logic [11:0] round_scaled(logic [25:0] scaled);
    logic round_up;
    round_up = scaled[13] & ((|scaled[12:0]) | scaled[14]);
    return scaled[25:14] + 12'(round_up);
  endfunction

  // Rotate one antenna's part by j to the power of the phase
  // A negated part is returned inverted. The ones that complete the
  // negations are added once per sum, so no incrementer sits
  // behind an SRAM output.
  function automatic logic [37:0] rotate(logic [127:0] word, int antenna, logic [1:0] phase);
    logic [15:0] part_real;
    logic [15:0] part_imag;
    logic [18:0] term_real;
    logic [18:0] term_imag;
    logic negate_real;
    logic negate_imag;
    part_real = word[32*antenna +: 16];
    part_imag = word[32*antenna+16 +: 16];
    term_real = phase[0] ? {{3{part_imag[15]}}, part_imag} : {{3{part_real[15]}}, part_real};
    term_imag = phase[0] ? {{3{part_real[15]}}, part_real} : {{3{part_imag[15]}}, part_imag};
    negate_real = phase[0] ^ phase[1];
    negate_imag = phase[1];
    term_real = negate_real ? ~term_real : term_real;
    term_imag = negate_imag ? ~term_imag : term_imag;
    return {term_imag, term_real};
  endfunction

  // Count the negated parts of a hypothesis
  function automatic logic [5:0] negations(logic [7:0] phases);
    logic [2:0] count_real;
    logic [2:0] count_imag;
    count_real = '0;
    count_imag = '0;
    for (int port = 0; port < 4; port++) begin
      count_real += 3'(phases[2*port] ^ phases[2*port+1]);
      count_imag += 3'(phases[2*port+1]);
    end
    return {count_imag, count_real};
  endfunction

  // Follow each read to its data
  logic capture_valid;
  logic [1:0] capture_port;
  logic capture_buffer;
  logic capture_half;
  logic capture_bank;
  logic [3:0] capture_interferers;
  logic capture_first_prb;
  logic capture_last_prb;
  logic [127:0] read_word;

  always_ff @(posedge clk) begin
    if (reset) begin
      capture_valid <= 1'b0;
      capture_port <= '0;
      capture_buffer <= 1'b0;
      capture_half <= 1'b0;
      capture_bank <= 1'b0;
      capture_interferers <= '0;
      capture_first_prb <= 1'b0;
      capture_last_prb <= 1'b0;
    end else begin
      capture_valid <= read_enable;
      capture_port <= read_port;
      capture_buffer <= read_buffer;
      capture_half <= read_half;
      capture_bank <= read_bank;
      capture_interferers <= read_interferers;
      capture_first_prb <= read_first_prb;
      capture_last_prb <= read_last_prb;
    end
  end

  assign read_word = ce_read_data[capture_buffer];

  // Capture the port words into the PRB register
  // At three and four lanes the last hypothesis of a PRB reads the register
  // in the cycle before the next PRB's first word is captured, so one copy
  // serves. Five lanes read one cycle later and need two halves.
  localparam int HALVES = E < 3 ? 2 : 1;

  logic [1:0][3:0][127:0] prb_word;

  for (genvar half = 0; half < 2; half++) begin : g_half
    if (half < HALVES) begin : g_store
      for (genvar port = 0; port < 4; port++) begin : g_port
        logic word_clk;
        logic [127:0] word;

        galena_clock_gate u_word_gate (
          .clk         (clk),
          .enable      (reset | (capture_valid && (HALVES == 1 || capture_half == half) && capture_port == port)),
          .test_enable (scan_en),
          .gated_clk   (word_clk)
        );

        always_ff @(posedge word_clk) begin
          if (reset) begin
            word <= '0;
          end else begin
            word <= read_word;
          end
        end

        assign prb_word[half][port] = word;
      end
    end else begin : g_shared
      assign prb_word[half] = prb_word[0];
    end
  end

  // Step through the later hypotheses of a PRB, one every E cycles
  logic first_next;
  logic step_next;
  logic first_slot;
  logic serving_slot;
  logic step_slot;
  logic stepper_half;
  logic stepper_bank;
  logic stepper_first_prb;
  logic stepper_last_prb;
  logic [2:0] stepper_remaining;
  logic [3:0] stepper_hypothesis;
  logic [1:0] stepper_wait;
  logic stepper_half_next;
  logic stepper_bank_next;
  logic stepper_first_prb_next;
  logic stepper_last_prb_next;
  logic [2:0] stepper_remaining_next;
  logic [3:0] stepper_hypothesis_next;
  logic [1:0] stepper_wait_next;

  assign first_next = read_enable && read_port == 2'd3;

  always_comb begin
    stepper_half_next = stepper_half;
    stepper_bank_next = stepper_bank;
    stepper_first_prb_next = stepper_first_prb;
    stepper_last_prb_next = stepper_last_prb;
    stepper_remaining_next = stepper_remaining;
    stepper_hypothesis_next = stepper_hypothesis;
    stepper_wait_next = stepper_wait;
    if (first_slot) begin
      stepper_half_next = capture_half;
      stepper_bank_next = capture_bank;
      stepper_first_prb_next = capture_first_prb;
      stepper_last_prb_next = capture_last_prb;
      stepper_remaining_next = 3'(capture_interferers - 4'd1);
      stepper_hypothesis_next = 4'd2;
      stepper_wait_next = 2'(E - 1);
    end else if (step_slot) begin
      stepper_remaining_next = stepper_remaining - 3'd1;
      stepper_hypothesis_next = stepper_hypothesis + 4'd1;
      stepper_wait_next = 2'(E - 1);
    end else if (stepper_wait != 2'd0) begin
      stepper_wait_next = stepper_wait - 2'd1;
    end
  end

  assign step_next = stepper_remaining_next != 3'd0 && stepper_wait_next == 2'd0;

  always_ff @(posedge clk) begin
    if (reset) begin
      first_slot <= 1'b0;
      serving_slot <= 1'b0;
      step_slot <= 1'b0;
      stepper_half <= 1'b0;
      stepper_bank <= 1'b0;
      stepper_first_prb <= 1'b0;
      stepper_last_prb <= 1'b0;
      stepper_remaining <= '0;
      stepper_hypothesis <= '0;
      stepper_wait <= '0;
    end else begin
      first_slot <= first_next;
      serving_slot <= first_slot;
      step_slot <= step_next;
      stepper_half <= stepper_half_next;
      stepper_bank <= stepper_bank_next;
      stepper_first_prb <= stepper_first_prb_next;
      stepper_last_prb <= stepper_last_prb_next;
      stepper_remaining <= stepper_remaining_next;
      stepper_hypothesis <= stepper_hypothesis_next;
      stepper_wait <= stepper_wait_next;
    end
  end

  // Look up the hypothesis of the next slot
  // The lookup is registered a cycle ahead, so that the co-phasing adders
  // start from flops and not from the configuration bank's select.
  logic next_half;
  logic next_first;
  logic next_last;

  always_comb begin
    if (first_slot) begin
      next_half = capture_half;
      hypothesis_bank = capture_bank;
      hypothesis_index = 4'd0;
      next_first = capture_first_prb;
      next_last = capture_last_prb;
    end else begin
      next_half = stepper_half_next;
      hypothesis_bank = stepper_bank_next;
      hypothesis_index = stepper_hypothesis_next;
      next_first = 1'b0;
      next_last = stepper_last_prb_next && stepper_remaining_next == 3'd1;
    end
  end

  logic slot_half;
  logic slot_first;
  logic slot_last;
  logic [7:0] slot_phases;
  logic [7:0] slot_amplitude;
  logic [5:0] slot_negations;

  always_ff @(posedge clk) begin
    if (reset) begin
      slot_half <= 1'b0;
      slot_first <= 1'b0;
      slot_last <= 1'b0;
      slot_phases <= '0;
      slot_amplitude <= '0;
      slot_negations <= '0;
    end else begin
      slot_half <= next_half;
      slot_first <= next_first;
      slot_last <= next_last;
      slot_phases <= hypothesis_phases;
      slot_amplitude <= hypothesis_amplitude;
      slot_negations <= negations(hypothesis_phases);
    end
  end

  // Look up hypothesis 1 at the read of port 1
  // Its sum is split over the three cycles in which ports 1 to 3 leave the
  // SRAM, so each SRAM output feeds one rotation and one two-input adder.
  // Hypothesis 1 has its own lookup port, because at five lanes the shared
  // one is busy in that cycle.
  logic early_next;
  logic pair_slot;
  logic partial_slot;
  logic first_half;
  logic first_first;
  logic first_last;
  logic [7:0] first_phases;
  logic [7:0] first_amplitude;
  logic [5:0] first_negations;

  assign early_next = read_enable && read_port == 2'd1;
  assign first_bank = read_bank;

  always_ff @(posedge clk) begin
    if (reset) begin
      pair_slot <= 1'b0;
      partial_slot <= 1'b0;
      first_half <= 1'b0;
      first_first <= 1'b0;
      first_last <= 1'b0;
      first_phases <= '0;
      first_amplitude <= '0;
      first_negations <= '0;
    end else begin
      pair_slot <= early_next;
      partial_slot <= pair_slot;
      if (early_next) begin
        first_half <= read_half;
        first_first <= read_first_prb;
        first_last <= read_last_prb && read_interferers == 4'd1;
        first_phases <= first_phases_lookup;
        first_amplitude <= first_amplitude_lookup;
        first_negations <= negations(first_phases_lookup);
      end
    end
  end

  // Add ports 0 and 1 while port 1 leaves the SRAM
  // The three adders behind the SRAM output are parallel-prefix adders,
  // because synthesis builds a plain add as a ripple chain.
  logic pair_clk;
  logic [3:0][18:0] pair_real;
  logic [3:0][18:0] pair_imag;
  logic [3:0][18:0] pair_real_next;
  logic [3:0][18:0] pair_imag_next;

  for (genvar antenna = 0; antenna < 4; antenna++) begin : g_pair
    logic [37:0] term0;
    logic [37:0] term1;
    logic [18:0] base_real;
    logic [18:0] base_imag;

    assign term0 = rotate(prb_word[first_half][0], antenna, first_phases[1:0]);
    assign term1 = rotate(read_word, antenna, first_phases[3:2]);
    assign base_real = term0[18:0] + 19'(first_negations[2:0]);
    assign base_imag = term0[37:19] + 19'(first_negations[5:3]);

    ime_prefix_adder #(.WIDTH(19)) u_add_real (
      .a   (base_real),
      .b   (term1[18:0]),
      .sum (pair_real_next[antenna])
    );

    ime_prefix_adder #(.WIDTH(19)) u_add_imag (
      .a   (base_imag),
      .b   (term1[37:19]),
      .sum (pair_imag_next[antenna])
    );
  end

  galena_clock_gate u_pair_gate (
    .clk         (clk),
    .enable      (reset | pair_slot),
    .test_enable (scan_en),
    .gated_clk   (pair_clk)
  );

  always_ff @(posedge pair_clk) begin
    if (reset) begin
      pair_real <= '0;
      pair_imag <= '0;
    end else begin
      pair_real <= pair_real_next;
      pair_imag <= pair_imag_next;
    end
  end

  // Add port 2 while it leaves the SRAM
  logic partial_clk;
  logic [3:0][18:0] partial_real;
  logic [3:0][18:0] partial_imag;
  logic [3:0][18:0] partial_real_next;
  logic [3:0][18:0] partial_imag_next;

  for (genvar antenna = 0; antenna < 4; antenna++) begin : g_partial
    logic [37:0] term2;

    assign term2 = rotate(read_word, antenna, first_phases[5:4]);

    ime_prefix_adder #(.WIDTH(19)) u_add_real (
      .a   (pair_real[antenna]),
      .b   (term2[18:0]),
      .sum (partial_real_next[antenna])
    );

    ime_prefix_adder #(.WIDTH(19)) u_add_imag (
      .a   (pair_imag[antenna]),
      .b   (term2[37:19]),
      .sum (partial_imag_next[antenna])
    );
  end

  galena_clock_gate u_partial_gate (
    .clk         (clk),
    .enable      (reset | partial_slot),
    .test_enable (scan_en),
    .gated_clk   (partial_clk)
  );

  always_ff @(posedge partial_clk) begin
    if (reset) begin
      partial_real <= '0;
      partial_imag <= '0;
    end else begin
      partial_real <= partial_real_next;
      partial_imag <= partial_imag_next;
    end
  end

  // Add port 3 while it leaves the SRAM
  logic [3:0][18:0] first_real;
  logic [3:0][18:0] first_imag;

  for (genvar antenna = 0; antenna < 4; antenna++) begin : g_first
    logic [37:0] term3;

    assign term3 = rotate(read_word, antenna, first_phases[7:6]);

    ime_prefix_adder #(.WIDTH(19)) u_add_real (
      .a   (partial_real[antenna]),
      .b   (term3[18:0]),
      .sum (first_real[antenna])
    );

    ime_prefix_adder #(.WIDTH(19)) u_add_imag (
      .a   (partial_imag[antenna]),
      .b   (term3[37:19]),
      .sum (first_imag[antenna])
    );
  end

  // Form the co-phasing sums
  logic [3:0][18:0] cophase_real_next;
  logic [3:0][18:0] cophase_imag_next;

  always_comb begin
    for (int antenna = 0; antenna < 4; antenna++) begin
      if (first_slot) begin
        cophase_real_next[antenna] = first_real[antenna];
        cophase_imag_next[antenna] = first_imag[antenna];
      end else begin
        cophase_real_next[antenna] = 19'(slot_negations[2:0]);
        cophase_imag_next[antenna] = 19'(slot_negations[5:3]);
        for (int port = 0; port < 4; port++) begin
          logic [37:0] term;
          term = rotate(prb_word[slot_half][port], antenna, slot_phases[2*port +: 2]);
          cophase_real_next[antenna] += term[18:0];
          cophase_imag_next[antenna] += term[37:19];
        end
      end
    end
  end

  // Register the co-phasing sums with their amplitude
  logic sum_clk;
  logic sum_interferer;
  logic sum_serving;
  logic sum_first;
  logic sum_last;
  logic [7:0] sum_amplitude;
  logic [3:0][18:0] cophase_real;
  logic [3:0][18:0] cophase_imag;

  galena_clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (reset | first_slot | serving_slot | step_slot),
    .test_enable (scan_en),
    .gated_clk   (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    if (reset) begin
      sum_first <= 1'b0;
      sum_last <= 1'b0;
      sum_amplitude <= '0;
      cophase_real <= '0;
      cophase_imag <= '0;
    end else begin
      sum_first <= first_slot ? first_first : slot_first;
      sum_last <= first_slot ? first_last : slot_last;
      sum_amplitude <= first_slot ? first_amplitude : slot_amplitude;
      cophase_real <= cophase_real_next;
      cophase_imag <= cophase_imag_next;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      sum_interferer <= 1'b0;
      sum_serving <= 1'b0;
    end else begin
      sum_interferer <= first_slot | step_slot;
      sum_serving <= serving_slot;
    end
  end

  // Scale by the amplitude and round into the vector register (P)
  logic vector_clk;
  logic [3:0][11:0] vector_real_next;
  logic [3:0][11:0] vector_imag_next;

  always_comb begin
    for (int antenna = 0; antenna < 4; antenna++) begin
      vector_real_next[antenna] = round_scaled(26'($signed(cophase_real[antenna]) * $signed({1'b0, sum_amplitude})));
      vector_imag_next[antenna] = round_scaled(26'($signed(cophase_imag[antenna]) * $signed({1'b0, sum_amplitude})));
    end
  end

  galena_clock_gate u_vector_gate (
    .clk         (clk),
    .enable      (reset | sum_interferer | sum_serving),
    .test_enable (scan_en),
    .gated_clk   (vector_clk)
  );

  always_ff @(posedge vector_clk) begin
    if (reset) begin
      vector_real <= '0;
      vector_imag <= '0;
      vector_first <= 1'b0;
      vector_last <= 1'b0;
    end else begin
      vector_real <= vector_real_next;
      vector_imag <= vector_imag_next;
      vector_first <= sum_first;
      vector_last <= sum_last;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      vector_interferer <= 1'b0;
      vector_serving <= 1'b0;
    end else begin
      vector_interferer <= sum_interferer;
      vector_serving <= sum_serving;
    end
  end

endmodule
