// Parallel-prefix adder

module ime_prefix_adder #(
  parameter int WIDTH = 19
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  output logic [WIDTH-1:0] sum
);

  localparam int LEVELS = $clog2(WIDTH);

  // Combine generate and propagate over doubling spans
  logic [LEVELS:0][WIDTH-1:0] group_generate;
  logic [LEVELS:0][WIDTH-1:0] group_propagate;

  assign group_generate[0] = a & b;
  assign group_propagate[0] = a ^ b;

  for (genvar level = 1; level <= LEVELS; level++) begin : g_level
    for (genvar index = 0; index < WIDTH; index++) begin : g_index
      if (index >= (1 << (level - 1))) begin : g_combine
        assign group_generate[level][index] = group_generate[level-1][index] | (group_propagate[level-1][index] & group_generate[level-1][index-(1<<(level-1))]);
        assign group_propagate[level][index] = group_propagate[level-1][index] & group_propagate[level-1][index-(1<<(level-1))];
      end else begin : g_pass
        assign group_generate[level][index] = group_generate[level-1][index];
        assign group_propagate[level][index] = group_propagate[level-1][index];
      end
    end
  end

  // Add the carries into each bit
  assign sum = group_propagate[0] ^ {group_generate[LEVELS][WIDTH-2:0], 1'b0};

endmodule
