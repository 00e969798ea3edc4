`timescale 1ns/1ps

module reset_bench;
  reg clock_core = 1'b0;
  reg clock_axi = `AXI_PHASE;
  reg reset_core_n = 1'b0;
  reg reset_axi_n = 1'b0;
  integer cycle = 0;
  integer trace;
  integer flops;

  // CLOCKS
  // clk_axi toggles at every rising core edge, so it rises at even core edges in
  // phase 0 and at odd ones in phase 1.
  always #0.5 clock_core = ~clock_core;
  always @(posedge clock_core) clock_axi <= ~clock_axi;

  // DESIGN
  `include "dut.vh"

  task sample_outputs;
    begin
      `include "outputs.vh"
    end
  endtask

  // Point 0 is the end of reset, 1 the end of the run.
  task sample_flops(input integer phase);
    begin
      `include "flops.vh"
    end
  endtask

  // RESET AND RUN
  // Both resets are low from the start. Outputs are sampled at each falling
  // core edge, and the resets are released after the last sample in reset.
  initial begin
    trace = $fopen(`TRACE, "w");
    flops = $fopen(`FLOPS, "w");
    for (cycle = 0; cycle < `RESET_CYCLES + `RUN_CYCLES; cycle = cycle + 1) begin
      @(negedge clock_core);
      sample_outputs;
      if (cycle == `RESET_CYCLES - 1) begin
        sample_flops(0);
        reset_core_n = 1'b1;
        reset_axi_n = 1'b1;
      end
    end
    sample_flops(1);
    $fclose(trace);
    $fclose(flops);
    $finish;
  end
endmodule
