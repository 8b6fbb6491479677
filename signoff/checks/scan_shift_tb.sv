// Scan shift testbench

`timescale 1ns/1ps

module scan_shift_tb;
  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic scan_en = 1'b1;
  logic [7:0] scan_in = '0;
  wire [7:0] scan_out;
  int cycles;

  `SCAN_TOP dut (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // Apply each cycle's bits, then print them with the output before the edge.
  initial begin
    if (!$value$plusargs("cycles=%d", cycles)) begin
      $display("scan: FAIL no +cycles given");
      $fatal(1);
    end
    $display("scan: shifting %0d cycles with scan_en high", cycles);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      scan_in = $urandom;
      #4;
      $display("shift %0d %b %b", cycle, scan_in, scan_out);
      #1;
      clk = 1'b1;
      #5;
      clk = 1'b0;
    end
    $display("scan: done");
    $finish;
  end
endmodule
