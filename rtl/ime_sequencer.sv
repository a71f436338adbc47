// Resource and PRB sequencer

module ime_sequencer #(
  parameter int LANES = 4
) (
  input  logic              clk,
  input  logic              reset,
  input  logic              scan_en,
  input  logic [1:0]        buffer_full,
  input  logic [1:0][3:0]   buffer_sequence,
  input  logic [1:0][2:0]   buffer_slot,
  input  logic [1:0][2:0]   buffer_subbands,
  output logic [1:0]        buffer_release,
  input  logic              config_enable,
  input  logic [7:0][147:0] config_slots,
  output logic              fetch_valid,
  output logic [5:0]        fetch_key,
  input  logic              fetch_skip,
  input  logic              preload_ready,
  output logic              admit,
  output logic              read_enable,
  output logic              read_buffer,
  output logic [7:0]        read_address,
  output logic              read_half,
  output logic              read_bank,
  output logic [3:0]        read_interferers,
  output logic              read_first_prb,
  output logic              read_last_prb,
  input  logic              hypothesis_bank,
  input  logic [3:0]        hypothesis_index,
  output logic [7:0]        hypothesis_phases,
  output logic [7:0]        hypothesis_amplitude,
  input  logic              first_bank,
  output logic [7:0]        first_phases,
  output logic [7:0]        first_amplitude,
  input  logic              writeback_busy,
  input  logic              record_sent,
  output logic              header_capture,
  output logic [3:0]        header_sequence,
  output logic [2:0]        header_slot,
  output logic [1:0]        header_subband,
  output logic [3:0]        header_interferers,
  output logic              resource_dropped
);

  localparam int E = (10 + LANES - 1) / LANES;
  localparam logic [6:0] QUEUE_RECORDS = 7'd102;

  // Select the next packet in order
  logic next_buffer;
  logic [1:0] buffer_owned;
  logic [1:0] select_guard;
  logic [147:0] slot_config;
  logic [3:0] slot_interferers;
  logic [5:0] slot_period;
  logic select;
  logic drop;

  assign slot_config = config_slots[buffer_slot[next_buffer]];
  assign slot_interferers = slot_config[3:0] > 4'd8 ? 4'd8 : slot_config[3:0];
  assign slot_period = 6'(E) * 6'(slot_interferers);
  assign select = !fetch_valid && config_enable && buffer_full[next_buffer] && !buffer_owned[next_buffer] && select_guard == 2'd0;
  assign drop = select && slot_interferers == 4'd0;

  // Copy the slot into the working context of the next resource
  logic fetch_clk;
  logic fetch_buffer;
  logic fetch_bank;
  logic [3:0] fetch_sequence;
  logic [2:0] fetch_slot;
  logic [2:0] fetch_subbands;
  logic [3:0] fetch_interferers;
  logic [4:0] fetch_last_cycle;
  logic [1:0] fetch_subband;
  logic fetch_last_subband;
  logic run_bank;

  galena_clock_gate u_fetch_gate (
    .clk         (clk),
    .enable      (reset | select),
    .test_enable (scan_en),
    .gated_clk   (fetch_clk)
  );

  always_ff @(posedge fetch_clk) begin
    if (reset) begin
      fetch_buffer <= 1'b0;
      fetch_bank <= 1'b0;
      fetch_sequence <= '0;
      fetch_slot <= '0;
      fetch_subbands <= '0;
      fetch_interferers <= '0;
      fetch_last_cycle <= '0;
    end else begin
      fetch_buffer <= next_buffer;
      fetch_bank <= !run_bank;
      fetch_sequence <= buffer_sequence[next_buffer];
      fetch_slot <= buffer_slot[next_buffer];
      fetch_subbands <= buffer_subbands[next_buffer];
      fetch_interferers <= slot_interferers;
      fetch_last_cycle <= slot_period > 6'd4 ? 5'(slot_period - 6'd1) : 5'd3;
    end
  end

  assign fetch_key = {fetch_sequence, fetch_subband};
  assign fetch_last_subband = fetch_subband == 2'(fetch_subbands - 3'd1);

  // Keep the hypotheses in the bank that the running resource does not use
  logic [1:0][8:0][15:0] bank_hypotheses;

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    logic bank_clk;
    logic [8:0][15:0] hypotheses;

    galena_clock_gate u_bank_gate (
      .clk         (clk),
      .enable      (reset | (select && run_bank != bank)),
      .test_enable (scan_en),
      .gated_clk   (bank_clk)
    );

    always_ff @(posedge bank_clk) begin
      if (reset) begin
        hypotheses <= '0;
      end else begin
        hypotheses <= slot_config[147:4];
      end
    end

    assign bank_hypotheses[bank] = hypotheses;
  end

  assign {hypothesis_amplitude, hypothesis_phases} = bank_hypotheses[hypothesis_bank][hypothesis_index];
  assign {first_amplitude, first_phases} = bank_hypotheses[first_bank][1];

  // Admit the fetched subband at a PRB boundary
  logic run_clk;
  logic run_active;
  logic run_release;
  logic run_buffer;
  logic [1:0] run_subband;
  logic [3:0] run_prb;
  logic [4:0] run_cycle;
  logic [4:0] run_last_cycle;
  logic [3:0] run_interferers;
  logic [3:0] run_sequence;
  logic [2:0] run_slot;
  logic [6:0] record_count;
  logic run_boundary;
  logic last_read;
  logic reads_left;

  assign run_boundary = !run_active || (run_prb == 4'd15 && run_cycle == run_last_cycle);
  assign admit = run_boundary && preload_ready && !writeback_busy && record_count < QUEUE_RECORDS;

  galena_clock_gate u_run_gate (
    .clk         (clk),
    .enable      (reset | admit),
    .test_enable (scan_en),
    .gated_clk   (run_clk)
  );

  always_ff @(posedge run_clk) begin
    if (reset) begin
      run_buffer <= 1'b0;
      run_bank <= 1'b0;
      run_subband <= '0;
      run_last_cycle <= '0;
      run_interferers <= '0;
      run_sequence <= '0;
      run_slot <= '0;
    end else begin
      run_buffer <= fetch_buffer;
      run_bank <= fetch_bank;
      run_subband <= fetch_subband;
      run_last_cycle <= fetch_last_cycle;
      run_interferers <= fetch_interferers;
      run_sequence <= fetch_sequence;
      run_slot <= fetch_slot;
    end
  end

  // Read the four port words of each PRB, one PRB every T cycles
  assign read_enable = run_active && run_cycle[4:2] == 3'd0;
  assign read_buffer = run_buffer;
  assign read_address = {run_subband, run_prb, run_cycle[1:0]};
  assign read_half = run_prb[0];
  assign read_bank = run_bank;
  assign read_interferers = run_interferers;
  assign read_first_prb = run_prb == 4'd0;
  assign read_last_prb = run_prb == 4'd15;
  assign last_read = read_enable && run_prb == 4'd15 && run_cycle[1:0] == 2'd3;
  assign reads_left = run_active && (run_prb != 4'd15 || run_cycle < 5'd3);

  assign header_capture = last_read;
  assign header_sequence = run_sequence;
  assign header_slot = run_slot;
  assign header_subband = run_subband;
  assign header_interferers = run_interferers;

  // Release a buffer after its last read, or at once if nothing reads it
  // A skipped last subband can leave an earlier one still reading, which then
  // takes over the release.
  logic skip_release;
  logic [1:0] release_next;

  assign skip_release = fetch_skip && fetch_last_subband;

  always_comb begin
    release_next = '0;
    if (last_read && run_release) begin
      release_next[run_buffer] = 1'b1;
    end
    if (drop) begin
      release_next[next_buffer] = 1'b1;
    end
    if (skip_release && !(reads_left && run_buffer == fetch_buffer)) begin
      release_next[fetch_buffer] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      next_buffer <= 1'b0;
      buffer_owned <= '0;
      buffer_release <= '0;
      resource_dropped <= 1'b0;
      select_guard <= '0;
      fetch_valid <= 1'b0;
      fetch_subband <= '0;
      run_active <= 1'b0;
      run_release <= 1'b0;
      run_prb <= '0;
      run_cycle <= '0;
      record_count <= '0;
    end else begin
      buffer_release <= release_next;
      resource_dropped <= drop;
      buffer_owned <= (buffer_owned | {select && next_buffer, select && !next_buffer}) & ~buffer_release;
      record_count <= record_count + 7'(admit) - 7'(record_sent);

      // Step to the next packet
      if (select) begin
        next_buffer <= !next_buffer;
      end

      // Hold off selection for two cycles after an admission, because the
      // bank that it writes still feeds the last hypotheses of the old resource.
      if (admit) begin
        select_guard <= 2'd2;
      end else if (select_guard != 2'd0) begin
        select_guard <= select_guard - 2'd1;
      end

      // Advance the fetch through the subbands of the resource
      if (select) begin
        fetch_valid <= !drop;
        fetch_subband <= '0;
      end else if (admit || fetch_skip) begin
        if (fetch_last_subband) begin
          fetch_valid <= 1'b0;
        end else begin
          fetch_subband <= fetch_subband + 2'd1;
        end
      end

      // Count PRBs and cycles of the running subband
      if (admit) begin
        run_active <= 1'b1;
        run_release <= fetch_last_subband;
        run_prb <= '0;
        run_cycle <= '0;
      end else begin
        if (skip_release && reads_left && run_buffer == fetch_buffer) begin
          run_release <= 1'b1;
        end
        if (run_active && run_cycle == run_last_cycle) begin
          run_active <= run_prb != 4'd15;
          run_prb <= run_prb + 4'd1;
          run_cycle <= '0;
        end else if (run_active) begin
          run_cycle <= run_cycle + 5'd1;
        end
      end
    end
  end

endmodule
