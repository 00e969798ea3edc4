`timescale 1ns/1ps

module flush_bench;
  localparam int CHAINS = `CHAINS;
  localparam int CYCLES = `CYCLES;

  logic clock = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] pattern [CYCLES];
  int trace;

  always #(`HALF_PERIOD) clock = ~clock;

  // SHIFT MODE
  `include "dut.vh"

  // The chain outputs are sampled at each falling edge, just before the next
  // pattern bit is applied.
  initial begin
    $readmemb(`PATTERN, pattern);
    trace = $fopen(`TRACE, "w");
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clock);
      $fdisplay(trace, "%b", scan_out);
      scan_in = pattern[cycle];
    end
    $fclose(trace);
    $finish;
  end
endmodule
