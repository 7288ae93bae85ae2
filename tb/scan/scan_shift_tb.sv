// Scan shift bench

`timescale 1ns/10ps

module scan_shift_tb;

  logic core_clk;
  logic ring_clk;
  logic scan_en;
  logic test_mode;

  // Chain count, pattern and device come from generated headers
  `include "scan_sizes.svh"

  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] pattern [CYCLES];

  `include "scan_dut.svh"

  initial begin
    $readmemb(`SCAN_PATTERN, pattern);
    core_clk = 1'b0;
    ring_clk = 1'b0;
    scan_en = 1'b1;
    test_mode = 1'b1;
    scan_in = '0;

    // Sample the outputs and set the inputs while both clocks are low
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      $display("SCAN %0d %b", cycle, scan_out);
      scan_in = pattern[cycle];
      #5;
      core_clk = 1'b1;
      ring_clk = 1'b1;
      #5;
      core_clk = 1'b0;
      ring_clk = 1'b0;
    end
    $display("SCAN DONE");
    $finish;
  end

endmodule
