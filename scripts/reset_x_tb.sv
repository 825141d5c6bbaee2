`timescale 1ns/1ps

module reset_x_tb;

  localparam realtime CLK_HALF = 0.33335;
  localparam realtime RING_HALF = 5.0;
  localparam int RESET_RING_CYCLES = 5;
  localparam int CHECK_RING_CYCLES = 30;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic in_valid = 1'b0;
  logic in_ready;
  logic [59:0] in_data = '0;
  logic par_valid = 1'b0;
  logic par_ready;
  logic [63:0] par_data = '0;
  logic out_valid;
  logic out_ready = 1'b1;
  logic [59:0] out_data;
  logic ring_clk = 1'b0;
  logic ring_rst_n = 1'b0;
  logic ring_in_valid = 1'b0;
  logic [15:0] ring_in_data = '0;
  logic ring_out_valid;
  logic [15:0] ring_out_data;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  ilf dut (.*);

  always #(CLK_HALF) clk = ~clk;
  always #(RING_HALF) ring_clk = ~ring_clk;

  // unknown samples per control output
  bit checking = 1'b0;
  int core_samples = 0;
  int ring_samples = 0;
  int in_ready_unknown = 0;
  int par_ready_unknown = 0;
  int out_valid_unknown = 0;
  int ring_out_valid_unknown = 0;

  function automatic void sample(string name, logic value, ref int unknown);
    if ($isunknown(value)) begin
      if (unknown == 0) $display("%s unknown at %0.3f ns", name, $realtime);
      unknown++;
    end
  endfunction

  always @(negedge clk) begin
    if (checking) begin
      core_samples++;
      sample("in_ready", in_ready, in_ready_unknown);
      sample("par_ready", par_ready, par_ready_unknown);
      sample("out_valid", out_valid, out_valid_unknown);
    end
  end

  always @(negedge ring_clk) begin
    if (checking) begin
      ring_samples++;
      sample("ring_out_valid", ring_out_valid, ring_out_valid_unknown);
    end
  end

  // Both resets are released together after exactly the minimum length, 5 ring_clk
  // cycles (75 clk cycles). Checking starts at the last ring_clk edge that samples
  // them low.
  initial begin
    repeat (RESET_RING_CYCLES) @(posedge ring_clk);
    checking = 1'b1;
    #(RING_HALF);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    repeat (CHECK_RING_CYCLES) @(posedge ring_clk);
    checking = 1'b0;

    $display("in_ready: %0d unknown of %0d samples", in_ready_unknown, core_samples);
    $display("par_ready: %0d unknown of %0d samples", par_ready_unknown, core_samples);
    $display("out_valid: %0d unknown of %0d samples", out_valid_unknown, core_samples);
    $display("ring_out_valid: %0d unknown of %0d samples", ring_out_valid_unknown, ring_samples);
    if (core_samples == 0 || ring_samples == 0
        || in_ready_unknown + par_ready_unknown + out_valid_unknown + ring_out_valid_unknown != 0)
      $error("RESET X FAIL");
    else
      $display("RESET X PASS");
    $finish;
  end

endmodule
