// Four-state SRAM models

module reset_sram #(
  parameter int WIDTH = 128
) (
  input  logic             clk,
  input  logic             ce_in,
  input  logic             we_in,
  input  logic [7:0]       addr_in,
  input  logic [WIDTH-1:0] wd_in,
  output logic [WIDTH-1:0] rd_out
);

  logic [WIDTH-1:0] memory [0:255];
  integer index;

  // Read the old word, write the new one
  // The read data holds while ce_in is low, as in a real SRAM. An unknown
  // enable or address corrupts what the access could have touched.
  always @(posedge clk) begin
    if (ce_in === 1'b1 && we_in === 1'b0 && !$isunknown(addr_in)) begin
      rd_out <= memory[addr_in];
    end else if (ce_in === 1'b1 && we_in === 1'b1 && !$isunknown(addr_in)) begin
      rd_out <= memory[addr_in];
      memory[addr_in] <= wd_in;
    end else if (ce_in !== 1'b0) begin
      rd_out <= 'x;
      if (we_in !== 1'b0 && !$isunknown(addr_in)) begin
        memory[addr_in] <= 'x;
      end else if (we_in !== 1'b0) begin
        for (index = 0; index < 256; index = index + 1) begin
          memory[index] <= 'x;
        end
      end
    end
  end

endmodule

module fakeram_256x128 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [7:0]   addr_in,
  input  logic [127:0] wd_in,
  output logic [127:0] rd_out
);

  reset_sram #(.WIDTH(128)) u_array (.*);

endmodule

module fakeram_256x64 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [7:0]  addr_in,
  input  logic [63:0] wd_in,
  output logic [63:0] rd_out
);

  reset_sram #(.WIDTH(64)) u_array (.*);

endmodule
