// Carry-save adder tree

module ime_csa_tree #(
  parameter int ROWS = 25,
  parameter int WIDTH = 24
) (
  input  logic [ROWS-1:0][WIDTH-1:0] rows,
  output logic [WIDTH-1:0]           sum,
  output logic [WIDTH-1:0]           carry
);

  // Count the rows left after a number of 3:2 levels
  function automatic int rows_after(int levels);
    int count;
    count = ROWS;
    for (int level = 0; level < levels; level++) begin
      count = count - count / 3;
    end
    return count;
  endfunction

  function automatic int level_count();
    int levels;
    levels = 0;
    while (rows_after(levels) > 2) begin
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count();

  for (genvar level = 0; level <= LEVELS; level++) begin : g_level
    localparam int COUNT = rows_after(level);

    logic [COUNT-1:0][WIDTH-1:0] operand;

    if (level == 0) begin : g_input
      assign operand = rows;
    end else begin : g_reduce
      localparam int PREVIOUS = rows_after(level - 1);
      localparam int GROUPS = PREVIOUS / 3;

      // Reduce each group of three rows to a sum and a carry row
      for (genvar group = 0; group < GROUPS; group++) begin : g_group
        logic [WIDTH-1:0] first;
        logic [WIDTH-1:0] second;
        logic [WIDTH-1:0] third;
        logic [WIDTH-2:0] majority;

        assign first = g_level[level-1].operand[3*group];
        assign second = g_level[level-1].operand[3*group+1];
        assign third = g_level[level-1].operand[3*group+2];
        assign majority = (first[WIDTH-2:0] & second[WIDTH-2:0]) | (first[WIDTH-2:0] & third[WIDTH-2:0]) | (second[WIDTH-2:0] & third[WIDTH-2:0]);
        assign operand[2*group] = first ^ second ^ third;
        assign operand[2*group+1] = {majority, 1'b0};
      end

      // Pass the rows left over to the next level
      for (genvar rest = 0; rest < PREVIOUS % 3; rest++) begin : g_pass
        assign operand[2*GROUPS+rest] = g_level[level-1].operand[3*GROUPS+rest];
      end
    end
  end

  assign sum = g_level[LEVELS].operand[0];
  assign carry = g_level[LEVELS].operand[1];

endmodule
