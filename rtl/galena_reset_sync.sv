// Reset synchronizer

module galena_reset_sync (
  input  logic clk,
  input  logic reset_n,
  input  logic test_mode,
  output logic reset,
  output logic clear
);

  logic stage1_n;
  logic stage2_n;
  logic delay1_n;
  logic delay2_n;

  // Assert asynchronously, release after two clean stages
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      stage1_n <= 1'b0;
      stage2_n <= 1'b0;
    end else begin
      stage1_n <= 1'b1;
      stage2_n <= stage1_n;
    end
  end

  // Delay both edges by two plain flops
  // The internal reset then asserts and releases on clock edges only, so no
  // ready or valid at a port changes between edges when the pin moves.
  always_ff @(posedge clk) begin
    delay1_n <= stage2_n;
    delay2_n <= delay1_n;
  end

  assign reset = test_mode ? !reset_n : !delay2_n;

  // Drive the clear of registers that must drop with the pin
  // It asserts with the pin and releases on a clock edge, two edges before the internal reset.
  assign clear = test_mode ? !reset_n : !stage2_n;

endmodule
