// Residual record ingest

module ime_cim_ingest (
  input  logic          clk,
  input  logic          reset,
  input  logic          scan_en,

  // Stream
  input  logic [127:0]  cim_tdata,
  input  logic          cim_tvalid,
  output logic          cim_tready,
  input  logic          cim_tlast,
  input  logic [5:0]    cim_tuser,

  // Queue head
  output logic          residual_valid,
  output logic [5:0]    residual_key,
  output logic [5:0]    residual_slot,
  input  logic          residual_pop,

  // Bank write port
  input  logic          residual_read_enable,
  output logic          write_enable,
  output logic [7:0]    write_address,
  output logic [127:0]  write_data,

  output logic          cim_dropped
);

  localparam logic [5:0] SLOTS = 6'd51;
  localparam logic [5:0] LAST_SLOT = 6'd50;

  logic                  ready;
  logic                  ready_next;
  logic                  take;

  logic                  main_valid;
  logic                  main_valid_next;
  logic                  main_load;
  logic [127:0]          main_data;
  logic                  main_last;
  logic [5:0]            main_user;
  logic                  main_clk;

  logic                  skid_valid;
  logic                  skid_valid_next;
  logic                  skid_load;
  logic [127:0]          skid_data;
  logic                  skid_last;
  logic [5:0]            skid_user;
  logic                  skid_clk;

  logic [2:0]            beat;
  logic [2:0]            beat_next;
  logic                  past_record;
  logic                  slot_free;
  logic                  drain;
  logic                  commit;
  logic                  drop;

  logic [5:0]            head;
  logic [5:0]            head_after;
  logic [5:0]            head_next;
  logic [5:0]            tail;
  logic [5:0]            occupied;
  logic [5:0]            occupied_next;
  logic [SLOTS-1:0][5:0] tag;
  logic                  key_write;
  logic                  key_follows_write;
  logic                  key_clk;

  assign cim_tready = ready && !reset;
  assign take = cim_tvalid && cim_tready;

  // Write the oldest buffered beat
  // Beat 0 waits for a free slot and every record beat waits for the port,
  // which the engine's read takes first. Beats past the fifth need neither.
  assign past_record = beat == 3'd5;
  assign slot_free = occupied != SLOTS;
  assign drain = main_valid && (past_record || (!residual_read_enable && (beat != 3'd0 || slot_free)));
  assign write_enable = drain && !past_record;
  assign write_address = {tail, 2'b00} + {2'b00, tail} + {5'b00000, beat};
  assign write_data = main_data;

  // Close the packet at TLAST
  assign commit = drain && main_last && beat == 3'd4;
  assign drop = drain && main_last && beat != 3'd4;

  always_comb begin
    beat_next = beat;
    if (drain && main_last)
      beat_next = 3'd0;
    else if (drain && !past_record)
      beat_next = beat + 3'd1;
  end

  assign occupied_next = occupied + {5'b00000, commit} - {5'b00000, residual_pop};

  // Shift the input buffer
  assign main_load = (!main_valid || drain) && (skid_valid || take);
  assign skid_load = take && main_valid && (!drain || skid_valid);
  assign main_valid_next = (main_valid && !drain) || skid_valid || take;
  assign skid_valid_next = skid_load || (skid_valid && !drain);

  // Lower ready with both entries held or the queue full
  // Ready is a register, so one entry must stay free for the beat that can
  // arrive in the cycle in which it falls.
  assign ready_next = !(main_valid_next && skid_valid_next) && occupied_next != SLOTS;

  // Control state
  // The ready register resets to 1, so that a beat offered in the first cycle
  // after the reset is taken.
  always_ff @(posedge clk) begin
    if (reset) begin
      ready <= 1'b1;
      main_valid <= 1'b0;
      skid_valid <= 1'b0;
      beat <= '0;
      head <= '0;
      tail <= '0;
      occupied <= '0;
      cim_dropped <= 1'b0;
    end else begin
      ready <= ready_next;
      main_valid <= main_valid_next;
      skid_valid <= skid_valid_next;
      beat <= beat_next;
      occupied <= occupied_next;
      cim_dropped <= drop;
      if (commit)
        tail <= tail == LAST_SLOT ? '0 : tail + 6'd1;
      if (residual_pop)
        head <= head_after;
    end
  end

  // Buffer entries
  galena_clock_gate u_main_gate (
    .clk         (clk),
    .enable      (reset || main_load),
    .test_enable (scan_en),
    .gated_clk   (main_clk)
  );

  always_ff @(posedge main_clk) begin
    if (skid_valid) begin
      main_data <= skid_data;
      main_last <= skid_last;
      main_user <= skid_user;
    end else begin
      main_data <= cim_tdata;
      main_last <= cim_tlast;
      main_user <= cim_tuser;
    end
  end

  galena_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (reset || skid_load),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_data <= cim_tdata;
    skid_last <= cim_tlast;
    skid_user <= cim_tuser;
  end

  // Record keys
  assign key_write = write_enable && beat == 3'd0;

  for (genvar k = 0; k < SLOTS; k++) begin : g_slot
    logic       tag_clk;
    logic [5:0] key;

    galena_clock_gate u_tag_gate (
      .clk         (clk),
      .enable      (reset || (key_write && tail == 6'(k))),
      .test_enable (scan_en),
      .gated_clk   (tag_clk)
    );

    always_ff @(posedge tag_clk) begin
      key <= main_user;
    end

    assign tag[k] = key;
  end

  // Queue head
  assign residual_valid = occupied != 6'd0;
  assign residual_slot = head;
  assign head_after = head == LAST_SLOT ? '0 : head + 6'd1;
  assign head_next = residual_pop ? head_after : head;

  // Hold the head key in a register
  // The key feeds the engine's pairing compare, whose result selects the bank
  // port, so the slot multiplexer is kept off that path. A first beat lands on
  // the head slot only while the queue is empty, so the register follows such
  // a write as well as every pop.
  assign key_follows_write = key_write && tail == head_next;

  galena_clock_gate u_key_gate (
    .clk         (clk),
    .enable      (reset || residual_pop || key_follows_write),
    .test_enable (scan_en),
    .gated_clk   (key_clk)
  );

  always_ff @(posedge key_clk) begin
    if (key_follows_write)
      residual_key <= main_user;
    else
      residual_key <= tag[head_after];
  end

endmodule
