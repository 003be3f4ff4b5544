timc-cts-1: clock trees of the top
==================================

The top was placed and given its clock trees with ``make cts-timc``, on the
lane's routed views after the chains were ordered by clock (run
lane-routed-1 settings, rebuilt). The power grid came from the same copy of
the grid script as timc-placed-1. Timing is at the slow corner with
propagated clocks and wires estimated from the placement, on the lane's
views and typical-only SRAM views, so the figures are estimates.

1. Results
----------

The worst slack of each clock is given below twice: as the flow's SDC
times it, and with the test inputs ``scan_en``, ``scan_mode`` and
``scan_in`` cut, which both sign-off modes hold constant or time in shift
mode only.

.. list-table::
   :header-rows: 1

   * - Clock
     - Setup, flow SDC (ps)
     - Setup, test inputs cut (ps)
     - Hold, test inputs cut (ps)
     - Latency at the top's sinks (ps)
   * - clk_dac
     - -286.1 (201 endpoints)
     - +16.8 (``scan_out[9]``)
     - +32.8
     - 190 to 448
   * - clk_half
     - -179.0 (5)
     - +174.3 (reference SRAM write data)
     - +29.9
     - 148 to 312
   * - clk_qtr
     - -211.4 (8)
     - +45.4 (``u_lane2/acc_data`` to the master taps)
     - +21.4
     - 151 to 298
   * - clk_obs
     - -282.7 (85)
     - +738.0
     - +35.7
     - 232 to 281
   * - clk_ring
     - -305.1 (87)
     - +3,740.5
     - +44.5
     - 94 to 120

The tree of clk_dac has 4,286 sinks, 266 buffers and 11 levels; by the timer
its registers lie 90 ps apart with the derates. The lanes' clock pins are
reached 190 ps after the port, earlier than the top's own flops, because the
lanes' views carry their inner tree delay.

2. Diagnosis
------------

Every failing endpoint is reached from ``scan_mode`` or ``scan_en``. The
worst are the clock gating checks of ``scan_mode`` at the test muxes
(``u_clocks.u_dac_mux.u_cell/A2``, -286 ps), then ``scan_en`` at SE pins
in the slower domains. The flow's SDC leaves both inputs free and times
them on clk_dac with a 500 ps input delay, which a propagated tree of up to
448 ps cannot meet; the hold misses of clk_obs and clk_ring (-439 and
-4,610 ps) are the same gating checks against the opposite clock edge.

The first tree copied the test multiplexer of clk_ring, so the trees are
now built with ``-no_gate_clones`` to keep the muxes and root gates that the
floorplan placed.

3. Follow-up
------------

The clk_dac insertion at the top's flops reaches 448 ps against the
specification's 350 ps: the distributor's registers in the west strip lie
about 150 um from the root gates on the east edge, and the tree reaches them
in up to 11 levels. A trunk of strong buffers from the root to the west
strip, or root gates nearer the column's centre, is the next step. The test
inputs need flow constraints that do not time them as clk_dac data into
the gating checks. Routing and sign-off of the top were not run.
