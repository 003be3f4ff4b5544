grade-bench-1: the testbench's sweep test at the grade's period
==============================================================

Sign-off's bench check of ``lane_9gs`` failed one of its twelve runs at the grade's period
(sign-off run of lane9gs-2, commit 5858fa8 with the work tree of timc9gs-2):

::

    FAIL  bench        16 of 17 items passed, 415 s
            fail run/test=sweep: BENCH FAIL sweep at 5783.9 ns: second block: register 0d reads
            00e0, expected 0000

Register 0x0D is ``LAST_RESULT``. The value 0x00e0 is outcome 0 (accepted) with a lag of -2. The
sweep test expects 0x0000 there, an accepted block at lag 0, while its block check
(``expect_block``) takes any lag from -2 to 2, and the bench's own comment says that the lag falls in
that range "whatever the divider phase after reset". Every block of the run found lag -2:

::

    NOTE sweep at 58570.8 ns: lags found: -2 (5 blocks)

The bench binary that sign-off built was run again, unchanged, at four periods, with
``+test=sweep +period_ns=P``:

.. list-table::
   :header-rows: 1

   * - Period
     - Lags found
     - Result
   * - 1.0 ns
     - 0 (5 blocks)
     - BENCH PASS
   * - 0.95 ns
     - -2 (5 blocks)
     - BENCH FAIL, second block reads 0x00e0
   * - 0.9 ns
     - 0 (5 blocks)
     - BENCH PASS
   * - 0.888 ns
     - -2 (5 blocks)
     - BENCH FAIL, second block reads 0x00e0

The lag does not follow the speed, so no timing of the design is involved: this is an RTL
simulation. The bench releases ``rst_dac_n`` after a fixed number of clk_ring cycles, and clk_ring's
period does not scale with ``+period_ns``. The number of clk_dac cycles before the release, and with
it the phase of the clock dividers against clk_obs, then changes with the period, and one clk_dac
cycle of that phase is two steps of lag. This cause was found by reading the bench and is
consistent with the four runs; the divider phase itself was not traced.

The bench and the RTL are locked and are not changed. The sweep run's failure also stops sign-off's
coverage and mutant checks, which need every run to pass, and fails the same run in the gate-level
simulations. The items are listed in ``signoff/pending`` for both grade levels. The grade's RTL and
bench are release 1.1's, whose coverage (98.5 % of lines, 98.1 % of branches) and mutant scores
(93.3 % and 95 %) were measured at 1.0 ns in signoff-eco1-1.
