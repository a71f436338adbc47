// Flop with an asynchronous clear

module galena_clear_flop (
  input  logic clk,
  input  logic clear,
  input  logic data_in,
  output logic data_out
);

  // Clear at once, off the scan chains
  // The scan swap leaves every hierarchy that holds a flop with an asynchronous
  // reset off the chains, so this flop sits in a module of its own.
  always_ff @(posedge clk or posedge clear) begin
    if (clear)
      data_out <= 1'b0;
    else
      data_out <= data_in;
  end

endmodule
