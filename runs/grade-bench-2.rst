grade-bench-2: the divider phase behind the sweep test's lag
============================================================

Run grade-bench-1 found that the locked bench's sweep test reads ``LAST_RESULT`` 0x00e0 (accepted,
lag -2) at 0.888 and 0.95 ns and 0x0000 (lag 0) at 1.0 and 0.9 ns, and put it down to the phase of
the clock dividers at the bench's reset release, from reading the bench, without tracing the phase.
This run traces it.

``scripts/bench_phase_probe.sv`` is a top above the unchanged bench (``probe_top``, instantiating
``timc_tb``). It prints the first rising edges of the top's ``clk_half`` after ``rst_dac_n`` rises,
with the level of the bench's ``clk_obs`` at each, and counts the ``clk_dac`` rising edges before the
release. It was compiled with the bench's own compile line from sign-off's bench check of
``timc_9gs`` in the clean rebuild release-6 (``build/signoff/timc_9gs/bench/build.log.cmd``, the
patched release 1.1 RTL and the locked bench), with ``--top-module probe_top`` and the probe added,
and run in that clone with ``+verilator+seed+1 +test=sweep +period_ns=P``:

::

    == 1.0
    PROBE clk_half rise at 109.500 ns: clk_obs=1, clk_dac rising edges before rst_dac_n rose=105
    NOTE sweep at 60635.2 ns: lags found: 0 (5 blocks)
    BENCH PASS
    == 0.95
    PROBE clk_half rise at 108.775 ns: clk_obs=0, clk_dac rising edges before rst_dac_n rose=110
    BENCH FAIL sweep at 5914.8 ns: second block: register 0d reads 00e0, expected 0000
    NOTE sweep at 60494.2 ns: lags found: -2 (5 blocks)
    == 0.9
    PROBE clk_half rise at 109.350 ns: clk_obs=1, clk_dac rising edges before rst_dac_n rose=117
    NOTE sweep at 59497.3 ns: lags found: 0 (5 blocks)
    BENCH PASS
    == 0.888
    PROBE clk_half rise at 108.780 ns: clk_obs=0, clk_dac rising edges before rst_dac_n rose=118
    BENCH FAIL sweep at 5783.9 ns: second block: register 0d reads 00e0, expected 0000
    NOTE sweep at 58570.8 ns: lags found: -2 (5 blocks)

The line shown is the first divided edge; the three before it fall while the divider's gates still
pass every edge after reset. The results and lags equal grade-bench-1's at all four periods.

**The cause is traced.** The bench releases ``rst_dac_n`` after a fixed number of clk_ring cycles,
and clk_ring does not scale with ``+period_ns``, so the number of clk_dac edges before the release
changes with the period: 105 and 117 at the passing periods, 110 and 118 at the failing ones. The
divider starts a fixed number of clk_dac edges after the release (``timc_clock_reset``), so that
count's parity sets whether clk_half rises while the bench's free-running clk_obs is high (lag 0)
or low (lag -2). The bench's block check accepts any lag from -2 to 2, and its sweep test then
expects lag 0 in ``LAST_RESULT`` after the second block, which holds only for one of the two
phases.

No RTL change follows from this. The Wollongong-TIMC Specification, section 4.1, lets a block's lag
depend on the phase of the observation path and asks that the lag be reported in ``LAST_RESULT``,
which the design does; the divided clocks have no defined phase against clk_obs. The change that would close the
item is in the bench: the sweep test's second-block check taking the lag of the blocks found, as
``expect_block`` does, or the bench releasing ``rst_dac_n`` after a fixed number of clk_dac cycles.
The bench is locked, so the items stay in ``signoff/pending``.
