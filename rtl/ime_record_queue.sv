// Result record headers

module ime_record_queue (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        push,
  input  logic [12:0] push_header,
  input  logic        pop,
  output logic        waiting,
  output logic [6:0]  head_index,
  output logic [12:0] head_header
);

  localparam int DEPTH = 102;

  logic [12:0] headers [DEPTH];
  logic [6:0]  write_index;
  logic [6:0]  read_index;
  logic [6:0]  count;

  // Store one header per entry
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic        entry_clk;
    logic [12:0] stored;

    galena_clock_gate u_gate (
      .clk         (clk),
      .enable      (reset | (push & (write_index == 7'(entry)))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (reset) begin
        stored <= '0;
      end else begin
        stored <= push_header;
      end
    end

    assign headers[entry] = stored;
  end

  // Advance the write pointer
  logic write_clk;

  galena_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (reset | push),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    if (reset) begin
      write_index <= '0;
    end else if (write_index == 7'(DEPTH - 1)) begin
      write_index <= '0;
    end else begin
      write_index <= write_index + 7'd1;
    end
  end

  // Advance the read pointer
  logic read_clk;

  galena_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (reset | pop),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    if (reset) begin
      read_index <= '0;
    end else if (read_index == 7'(DEPTH - 1)) begin
      read_index <= '0;
    end else begin
      read_index <= read_index + 7'd1;
    end
  end

  // Count the waiting records
  logic count_clk;

  galena_clock_gate u_count_gate (
    .clk         (clk),
    .enable      (reset | (push ^ pop)),
    .test_enable (scan_en),
    .gated_clk   (count_clk)
  );

  always_ff @(posedge count_clk) begin
    if (reset) begin
      count <= '0;
    end else if (push) begin
      count <= count + 7'd1;
    end else begin
      count <= count - 7'd1;
    end
  end

  assign waiting = count != '0;
  assign head_index = read_index;
  assign head_header = headers[read_index];

endmodule
