// Covariance lanes

module ime_lanes #(
  parameter int LANES = 4
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,
  input  logic [3:0][11:0] vector_real,
  input  logic [3:0][11:0] vector_imag,
  input  logic             vector_interferer,
  input  logic             vector_first,
  input  logic             vector_last,
  input  logic [4:0]       preload_word_enable,
  input  logic [127:0]     preload_data,
  output logic [639:0]     writeback_record,
  output logic             writeback_start,
  output logic             subband_saturated
);

  localparam int E = (10 + LANES - 1) / LANES;

  // First record value of an entry, the imaginary part follows it
  function automatic int real_value(int entry);
    return entry < 4 ? entry : 2 * entry - 4;
  endfunction

  // Capture the residual record into the preload shadow
  logic [639:0] preload_record;

  for (genvar word = 0; word < 5; word++) begin : g_preload
    logic preload_clk;
    logic [127:0] preload_word;

    galena_clock_gate u_preload_gate (
      .clk         (clk),
      .enable      (reset | preload_word_enable[word]),
      .test_enable (scan_en),
      .gated_clk   (preload_clk)
    );

    always_ff @(posedge preload_clk) begin
      if (reset) begin
        preload_word <= '0;
      end else begin
        preload_word <= preload_data;
      end
    end

    assign preload_record[128*word +: 128] = preload_word;
  end

  // Delay the vector tags through L1, L2, A and the write-back copy
  logic [E+1:1] valid_delay;
  logic [E+1:1] first_delay;
  logic [E+2:1] last_delay;
  logic [E+1:0] valid_tap;
  logic [E+1:0] first_tap;
  logic [E+2:0] last_tap;

  assign valid_tap = {valid_delay, vector_interferer};
  assign first_tap = {first_delay, vector_interferer & vector_first};
  assign last_tap = {last_delay, vector_interferer & vector_last};

  always_ff @(posedge clk) begin
    if (reset) begin
      valid_delay <= '0;
      first_delay <= '0;
      last_delay <= '0;
    end else begin
      valid_delay <= valid_tap[E:0];
      first_delay <= first_tap[E:0];
      last_delay <= last_tap[E+1:0];
    end
  end

  // Lane 0 holds the last position, so its copy completes the record
  assign writeback_start = last_tap[E+2];

  // Count the subband at its last copy if any lane clamped
  logic [LANES-1:0] lane_saturated;

  assign subband_saturated = writeback_start && (|lane_saturated);

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    localparam int POSITIONS = (10 - lane + LANES - 1) / LANES;
    localparam int DIAGONALS = lane < 4 ? (4 - lane + LANES - 1) / LANES : 0;

    logic [POSITIONS-1:0][39:0] preload_real;
    logic [POSITIONS-1:DIAGONALS][39:0] preload_imag;
    logic [POSITIONS-1:0][39:0] writeback_real;
    logic [POSITIONS-1:DIAGONALS][39:0] writeback_imag;

    // Route the record values of the lane's entries
    for (genvar position = 0; position < POSITIONS; position++) begin : g_value
      localparam int VALUE = real_value(lane + position * LANES);

      assign preload_real[position] = preload_record[40*VALUE +: 40];
      assign writeback_record[40*VALUE +: 40] = writeback_real[position];

      if (position >= DIAGONALS) begin : g_imag
        assign preload_imag[position] = preload_record[40*(VALUE+1) +: 40];
        assign writeback_record[40*(VALUE+1) +: 40] = writeback_imag[position];
      end
    end

    ime_lane #(
      .LANES (LANES),
      .LANE  (lane)
    ) u_lane (
      .clk            (clk),
      .reset          (reset),
      .scan_en        (scan_en),
      .vector_real    (vector_real),
      .vector_imag    (vector_imag),
      .valid_tap      (valid_tap[POSITIONS+1:0]),
      .first_tap      (first_tap[POSITIONS+1:2]),
      .last_tap       (last_tap[POSITIONS+2:3]),
      .preload_real   (preload_real),
      .preload_imag   (preload_imag),
      .writeback_real (writeback_real),
      .writeback_imag (writeback_imag),
      .saturated      (lane_saturated[lane])
    );
  end

endmodule
