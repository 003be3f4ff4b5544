// =============================================================================
// bench_phase_probe.sv  Phase of clk_half against clk_obs in the locked bench
// =============================================================================
// A top above the locked testbench, compiled with the bench's own sources and
// run as the bench is run (+test=sweep +period_ns=P). It prints the first
// rising edges of the top's divided clock clk_half after the bench releases
// rst_dac_n, with the level of the bench's clk_obs at each, and the number of
// clk_dac rising edges before the release. Run record grade-bench-2 gives the
// compile line and the runs. It changes nothing in the bench or the design.
module probe_top;
  timc_tb tb();

  int dac_edges = 0;
  int seen      = 0;

  always @(posedge tb.clk_dac)
    if (!tb.rst_dac_n)
      dac_edges++;

  always @(posedge tb.dut.u_clocks.clk_half)
    if (tb.rst_dac_n && seen < 4) begin
      $display("PROBE clk_half rise at %0.3f ns: clk_obs=%0b, clk_dac rising edges before rst_dac_n rose=%0d",
               $realtime, tb.clk_obs, dac_edges);
      seen++;
    end
endmodule
