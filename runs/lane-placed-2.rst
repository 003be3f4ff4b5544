lane-placed-2: the lane without constant registers, placed and routed
=====================================================================

The lane RTL of commit 7e37e1b builds the FIR's first compressor stage as a
column bit heap, so that no register holds a constant (the diagnosis of
lane-placed-1). The lane was built from it to GDS, and its views were
written, with ``make place-lane abstract-lane``; the settings were those of
lane-routed-1 with the chains ordered by clock.

1. Results
----------

The figures below are at the slow corner, on estimated wires up to
placement and on extracted wires once routed.

.. list-table::
   :header-rows: 1

   * - Figure
     - lane-placed-1 and lane-routed-1
     - lane-placed-2
   * - Cells and registers after synthesis
     - 13,884 and 2,976, 2,297.2 um2
     - 11,790 and 1,914, 1,807.4 um2
   * - Die
     - 95.418 x 48.600 um
     - 83.862 x 43.200 um
   * - Utilization at floorplan, global placement, placed, routed
     - 58.0, 60.6, 62.1, 65.6 %
     - 58.0, 61.1, 62.4, 64.9 %
   * - Placed cells, routed cells
     - 16,636, 18,348
     - 13,738, 14,674
   * - Worst setup slack placed, clk_dac, clk_half, clk_qtr
     - +91.3, +70.3, +123.3 ps
     - +162.6, +166.4, +103.5 ps
   * - Worst setup slack routed, clk_dac, clk_half, clk_qtr
     - +173.3, +65.5, +85.8 ps
     - +169.1, +131.8, +94.5 ps
   * - Worst hold slack routed, slow corner
     - -2.2 ps
     - +8.9 ps
   * - Worst hold slack routed, fast corner
     - +1.2 ps
     - -2.9 ps (``scan_in`` into a chain's first flop), -2.2 ps (``coef_data`` into the shadow set)
   * - Hold buffers at the tree, global and detailed routing
     - 1,431, 191, 154
     - 547, 101, 217
   * - Clock latency and skew, clk_dac
     - 154 to 223 ps, 69 ps
     - 132 to 174 ps, 42 ps
   * - Router violations
     - 0
     - 0

2. Diagnosis
------------

The lane lost a third of its registers and a fifth of its cells, and with
them most of the hold padding. Its timing at the slow corner has over 90 ps
to spare on every clock. The two fast-corner hold misses are port paths, of
under 3 ps, seen in a session with the fast corner alone; the routed repair,
with both corners loaded, measured +0.55 ps on the same layout.

3. Follow-up
------------

The utilization of the globally placed lane, 61.1 %, lies inside the
floorplan check's band, and the die is still sized on the floorplan's
cells, before taps, port buffers and repair. The port hold misses remain
open as in lane-routed-1.
