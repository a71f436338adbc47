// Carry-save adder tree

module ime_csa_tree #(
  parameter int ROWS = 25,
  parameter int WIDTH = 24,
  parameter logic [ROWS-1:0][WIDTH-1:0] LIVE = '1
) (
  input  logic [ROWS-1:0][WIDTH-1:0] rows,
  output logic [WIDTH-1:0]           sum,
  output logic [WIDTH-1:0]           carry
);

  localparam int FULL = 0;
  localparam int HALF = 1;
  localparam int HEIGHT = 2;

  // Dadda limits 2, 3, 4, 6, 9, 13 and so on
  function automatic int limit(int stage);
    int value;
    value = 2;
    for (int step = 0; step < stage; step++) begin
      value = value * 3 / 2;
    end
    return value;
  endfunction

  function automatic int live_height(int column);
    int count;
    count = 0;
    for (int row = 0; row < ROWS; row++) begin
      count += int'(LIVE[row][column]);
    end
    return count;
  endfunction

  // Position of a live bit within its column
  function automatic int live_index(int row, int column);
    int count;
    count = 0;
    for (int above = 0; above < row; above++) begin
      count += int'(LIVE[above][column]);
    end
    return count;
  endfunction

  function automatic int level_count();
    int tallest;
    int stage;
    tallest = 0;
    for (int column = 0; column < WIDTH; column++) begin
      if (live_height(column) > tallest) begin
        tallest = live_height(column);
      end
    end
    stage = 0;
    while (limit(stage) < tallest) begin
      stage++;
    end
    return stage;
  endfunction

  localparam int LEVELS = level_count();

  // Replay the reduction up to a level and report one figure of a column:
  // its full adders, its half adders, or its height ahead of that level
  function automatic int plan(int level, int column, int figure);
    int height [WIDTH];
    int full [WIDTH];
    int half [WIDTH];
    for (int index = 0; index < WIDTH; index++) begin
      height[index] = live_height(index);
      full[index] = 0;
      half[index] = 0;
    end
    for (int step = 1; step <= level; step++) begin
      int target;
      int carries;
      target = limit(LEVELS - step);
      carries = 0;
      for (int index = 0; index < WIDTH; index++) begin
        int total;
        total = height[index] + carries;
        full[index] = 0;
        half[index] = 0;
        while (total > target) begin
          if (total - target >= 2) begin
            full[index]++;
            total -= 2;
          end else begin
            half[index]++;
            total -= 1;
          end
        end
        if (step < level) begin
          height[index] = total;
        end
        carries = full[index] + half[index];
      end
    end
    if (figure == FULL) begin
      return full[column];
    end
    if (figure == HALF) begin
      return half[column];
    end
    return height[column];
  endfunction

  // Level 0 holds the live bits, each later level the output of one reduction
  for (genvar level = 0; level <= LEVELS; level++) begin : g_level
    for (genvar column = 0; column < WIDTH; column++) begin : g_column
      localparam int COUNT = plan(level + 1, column, HEIGHT);

      logic [(COUNT > 0 ? COUNT : 1)-1:0] bits;

      if (COUNT == 0) begin : g_empty
        assign bits = '0;
      end else if (level == 0) begin : g_input
        for (genvar row = 0; row < ROWS; row++) begin : g_row
          if (LIVE[row][column]) begin : g_live
            assign bits[live_index(row, column)] = rows[row][column];
          end
        end
      end else begin : g_reduce
        localparam int INPUTS = plan(level, column, HEIGHT);
        localparam int FULLS = plan(level, column, FULL);
        localparam int HALVES = plan(level, column, HALF);
        localparam int PASSES = INPUTS - 3 * FULLS - 2 * HALVES;
        localparam int FULLS_BELOW = column > 0 ? plan(level, column - 1, FULL) : 0;
        localparam int HALVES_BELOW = column > 0 ? plan(level, column - 1, HALF) : 0;

        logic [(INPUTS > 0 ? INPUTS : 1)-1:0] inputs;
        logic [(FULLS > 0 ? FULLS : 1)-1:0] full_carry;
        logic [(HALVES > 0 ? HALVES : 1)-1:0] half_carry;

        assign inputs = g_level[level-1].g_column[column].bits;

        // Compress three bits to a sum here and a carry one column up
        for (genvar index = 0; index < FULLS; index++) begin : g_full
          logic first;
          logic second;
          logic third;

          assign first = inputs[3*index];
          assign second = inputs[3*index+1];
          assign third = inputs[3*index+2];
          assign bits[index] = first ^ second ^ third;
          assign full_carry[index] = (first & second) | (first & third) | (second & third);
        end

        for (genvar index = 0; index < HALVES; index++) begin : g_half
          assign bits[FULLS+index] = inputs[3*FULLS+2*index] ^ inputs[3*FULLS+2*index+1];
          assign half_carry[index] = inputs[3*FULLS+2*index] & inputs[3*FULLS+2*index+1];
        end

        for (genvar index = 0; index < PASSES; index++) begin : g_pass
          assign bits[FULLS+HALVES+index] = inputs[3*FULLS+2*HALVES+index];
        end

        // Take the carries of the column below
        for (genvar index = 0; index < FULLS_BELOW; index++) begin : g_full_below
          assign bits[FULLS+HALVES+PASSES+index] = g_level[level].g_column[column-1].g_reduce.full_carry[index];
        end

        for (genvar index = 0; index < HALVES_BELOW; index++) begin : g_half_below
          assign bits[FULLS+HALVES+PASSES+FULLS_BELOW+index] = g_level[level].g_column[column-1].g_reduce.half_carry[index];
        end

        if (FULLS == 0) begin : g_no_full
          assign full_carry = '0;
        end

        if (HALVES == 0) begin : g_no_half
          assign half_carry = '0;
        end
      end
    end
  end

  // Read out the two rows left
  for (genvar column = 0; column < WIDTH; column++) begin : g_output
    localparam int COUNT = plan(LEVELS + 1, column, HEIGHT);

    assign sum[column] = g_level[LEVELS].g_column[column].bits[0];

    if (COUNT > 1) begin : g_carry
      assign carry[column] = g_level[LEVELS].g_column[column].bits[1];
    end else begin : g_no_carry
      assign carry[column] = 1'b0;
    end
  end

endmodule
