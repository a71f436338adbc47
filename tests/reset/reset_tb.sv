// Four-state reset testbench

`timescale 1ps/1ps

module reset_tb;

  // Clocks and run length
  localparam int CORE_HIGH = 470;
  localparam int CORE_LOW = 471;
  localparam int RING_HALF = 5000;
  localparam int RING_OFFSET = 3217;
  localparam int CORE_RESET_CYCLES = 48;
  localparam int RING_RESET_CYCLES = 5;
  localparam int CORE_EDGES = 4000;
  localparam int RING_EDGES = 300;
  localparam int REPORT_LIMIT = 10;

  // Outputs are judged from the fourth edge after each release, where the reset window ends
  localparam int SETTLE_EDGES = 4;

  // Design ports
  logic clk = 1'b0;
  logic rst_n;
  logic ring_clk = 1'b0;
  logic ring_rst_n;

  logic [127:0] ce_tdata = '0;
  logic ce_tvalid = 1'b0;
  logic ce_tready;
  logic ce_tlast = 1'b0;
  logic [6:0] ce_tuser = '0;

  logic [127:0] cim_tdata = '0;
  logic cim_tvalid = 1'b0;
  logic cim_tready;
  logic cim_tlast = 1'b0;
  logic [5:0] cim_tuser = '0;

  logic [63:0] rec_tdata;
  logic rec_tvalid;
  logic rec_tready = 1'b0;
  logic rec_tlast;

  logic ring_in = 1'b0;
  logic ring_out;
  logic ring_shift = 1'b0;
  logic ring_update = 1'b0;
  logic ring_capture = 1'b0;

  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [23:0] scan_in = '0;
  logic [23:0] scan_out;

  galena_ime dut (.*);

  // Edge counts from each reset release, zero while in reset
  int core_edges = 0;
  int ring_edges = 0;
  bit core_released = 1'b0;
  bit ring_released = 1'b0;
  int samples = 0;
  int failures = 0;
  bit [4:0] unknown = '0;
  string unknown_list = "";

  function automatic string output_name(int index);
    case (index)
      0: return "ce_tready";
      1: return "cim_tready";
      2: return "rec_tvalid";
      3: return "rec_tlast";
      default: return "ring_out";
    endcase
  endfunction

  task automatic check_output(int index, logic value, string clock_name, int edge_number);
    samples++;
    if ($isunknown(value)) begin
      failures++;
      unknown[index] = 1'b1;
      if (failures <= REPORT_LIMIT) begin
        $display("reset-sim: %s is %b at %s edge %0d after release (%0t ps)", output_name(index), value, clock_name, edge_number, $time);
      end
    end
  endtask

  // Core clock, sampled just before each rising edge
  always begin
    #(CORE_LOW);
    if (core_released) begin
      core_edges++;
      if (core_edges >= SETTLE_EDGES) begin
        check_output(0, ce_tready, "clk", core_edges);
        check_output(1, cim_tready, "clk", core_edges);
        check_output(2, rec_tvalid, "clk", core_edges);
        check_output(3, rec_tlast, "clk", core_edges);
      end
      if (core_edges % 1000 == 0) begin
        $display("reset-sim: clk edge %0d, ring_clk edge %0d, %0d unknown samples", core_edges, ring_edges, failures);
      end
    end
    clk = 1'b1;
    #(CORE_HIGH) clk = 1'b0;
  end

  // Ring clock, off the core clock grid
  initial begin
    #(RING_OFFSET);
    forever begin
      if (ring_released) begin
        ring_edges++;
        if (ring_edges >= SETTLE_EDGES) begin
          check_output(4, ring_out, "ring_clk", ring_edges);
        end
      end
      ring_clk = 1'b1;
      #(RING_HALF) ring_clk = 1'b0;
      #(RING_HALF);
    end
  end

  // Assert both resets, release each at a falling edge of its own clock
  initial begin
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    $display("reset-sim: rst_n and ring_rst_n asserted, every register starts unknown");
  end

  initial begin
    repeat (CORE_RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    core_released = 1'b1;
    $display("reset-sim: rst_n released at %0t ps", $time);
  end

  initial begin
    repeat (RING_RESET_CYCLES) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    ring_released = 1'b1;
    $display("reset-sim: ring_rst_n released at %0t ps", $time);
  end

  // Judge the run
  initial begin
    wait (core_edges >= CORE_EDGES && ring_edges >= RING_EDGES);
    $display("reset-sim: last levels ce_tready %b, cim_tready %b, rec_tvalid %b, rec_tlast %b, ring_out %b",
             ce_tready, cim_tready, rec_tvalid, rec_tlast, ring_out);
    if (failures == 0) begin
      $display("PASS reset-sim: no unknown control output in %0d samples over %0d clk and %0d ring_clk edges", samples, core_edges, ring_edges);
    end else begin
      for (int index = 0; index < 5; index++) begin
        if (unknown[index]) begin
          if (unknown_list == "") begin
            unknown_list = output_name(index);
          end else begin
            unknown_list = {unknown_list, " ", output_name(index)};
          end
        end
      end
      $display("FAIL reset-sim: %s unknown in %0d of %0d samples over %0d clk and %0d ring_clk edges", unknown_list, failures, samples, core_edges, ring_edges);
    end
    $finish(0);
  end

endmodule
