timc-cts-3: top on the resized lane, grid script and test inputs fixed
======================================================================

The top was placed and given its clock trees with ``make cts-timc`` from commit 6cd1e48, on the
views of lane-placed-3. Two faults of timc-cts-2 were fixed first (commit before 6cd1e48): the grid
script no longer calls ``pdngen`` itself, so the committed script runs in the flow without a copy,
and ``scan_mode`` and ``scan_en`` have no input delay in the functional constraints, because they
are static in every mode and their 500 ps delay failed by up to 286 ps after the clock tree. The
figures rest on the lane's views and typical-only SRAM views, so they are estimates.

1. Results
----------

The top's figures at the slow corner are listed below.

.. list-table::
   :header-rows: 1

   * - Figure
     - Placed
     - After the clock tree
   * - Die
     - 154.656 x 322.380 um
     - 154.656 x 322.380 um
   * - Utilization with macros
     - 54.1 %
     - 54.5 %
   * - Setup clk_dac, clk_half, clk_qtr
     - +150.7, +221.1, +122.0 ps
     - +97.5, +147.3, +40.0 ps
   * - Setup clk_obs, clk_ring
     - +381.9, +322.7 ps
     - +3.3, +150.2 ps
   * - Hold clk_dac, clk_half, clk_qtr
     - not reported
     - +26.5, +37.8, +38.1 ps
   * - Hold clk_obs, clk_ring
     - not reported
     - -218.1, -4,598.0 ps
   * - clk_dac latency at the top's sinks
     - ideal
     - 189 to 455 ps (231 ps of skew)

No test input fails any more. The remaining hold misses on clk_obs and clk_ring are on shift paths
of the top's four chains, which each run through flops of all five clocks. The flow's constraints
leave ``scan_en`` free, so it times those paths between unrelated clocks. In both sign-off modes they
are either held off (func) or on one clock (shift), so they are not functional misses, but the
chains must be ordered by clock, as in the lane, before hold is judged. The clock trees are stock:
skew and insertion are not yet balanced to the specification's targets.
