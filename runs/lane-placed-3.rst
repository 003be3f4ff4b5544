lane-placed-3: lane die sized for its placed cells
==================================================

The lane was rebuilt with ``make place-lane abstract-lane`` from commit 6cd1e48, whose floorplan
sizes the die for 8% more cells than the floorplan holds. In lane-placed-2 the taps, port buffers
and repair had raised the utilization from 58.0% at the floorplan to 62.4% placed and 64.9% routed,
outside the floorplan check's band of 58 +/- 3%.

1. Results
----------

The figures of the run are compared below with those of lane-placed-2.

.. list-table::
   :header-rows: 1

   * - Figure
     - lane-placed-2
     - lane-placed-3
   * - Die
     - 83.862 x 43.200 um
     - 87.048 x 44.820 um
   * - Utilization at floorplan, placed, routed
     - 58.0, 62.4, 64.9 %
     - 53.7, 57.7, 60.1 %
   * - Setup after placement, clk_dac, clk_half, clk_qtr
     - +162.6, +166.4, +103.5 ps
     - +59.9, +124.2, +132.6 ps
   * - Setup routed and extracted, clk_dac, clk_half, clk_qtr
     - +169.1, +131.8, +94.5 ps
     - +142.5, +131.5, +99.7 ps
   * - Hold routed and extracted at the slow corner, worst
     - +8.9 ps
     - +9.4 ps (clk_qtr)
   * - Cells routed
     - not recorded
     - 14,478, 2,179.5 um2

The worst clk_dac path after placement runs from a window register through the Booth digit select
into the first compressor stage, as before. The placed slack is lower than in lane-placed-2 and the
routed slack similar, so the wider die costs nothing at the routed stage. Hold at the fast corner was
not reported by this run.
