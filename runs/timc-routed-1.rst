timc-routed-1: top routed to GDS
================================

The top was routed and finished with ``make final-timc`` from the commit that adds the hold ECO to
the make file, on the placement and clock trees of timc-clocks-1 and the views and layout of
lane-clocks-1.
Signals route on M2 to M7, and M8 and M9 carry the grid. The final DEF, GDS and netlist stand at
``build/timc/final.def``, ``final.gds`` and ``final.v``. The GDS holds the routed lane's layout;
the SRAMs are the kit's abstract macros and their cells in it are empty. The figures rest on the
lane's views and typical-only SRAM views, so they are estimates.

1. First route
--------------

The first detailed route ended with 335 violations, all within 10 um of the west register file
(``u_capture.u_observed_odd``), mostly metal spacing and shorts on M4 and M5:

::

    Violations left: 168 Metal Spacing on M4, 78 Short on M4, 51 Lef58EolKeepOut on M4, ...
    [WARNING DRT-9910] 335 violations are left after 4 rounds; this layout does not close.

The file's pins are 24 nm squares in one column at its west edge, and an M5 track ran down the
middle of that column, so the router dropped a via on every pin and the vias shorted along the
track. The east-facing file, whose column lies between two tracks, routed clean. The floorplan
now moves the west file half an M5 track (commit 6ab07d8), and the route closed with no violation.

2. Results
----------

The routed and extracted top at the slow corner is listed below, as the report of
``flow/common/placed.tcl`` gives it. Early arrivals are the derated minimum at the clock pins.

.. list-table::
   :header-rows: 1

   * - Figure
     - timc-routed-1
   * - Setup clk_dac, clk_half, clk_qtr
     - +150.7, +259.0, +169.9 ps
   * - Setup clk_obs, clk_ring
     - +240.1, +260.5 ps
   * - Hold at registers, clk_dac, clk_half, clk_qtr, before the ECO
     - -9.1, +10.5, -8.8 ps
   * - Hold at registers, clk_dac, clk_half, clk_qtr, after the ECO
     - +28.4, +28.4, +30.9 ps
   * - Hold at registers, clk_obs, clk_ring, after the ECO
     - +42.1, +48.8 ps
   * - Hold at registers at the fast corner (FF), worst of each clock, after the ECO
     - +7.0, +8.7, +8.0, +10.8, +14.2 ps
   * - Hold at the root muxes' select, clk_dac, clk_obs, clk_ring (flow only)
     - -19.1, -455.8, -4,723.7 ps
   * - Early arrival at the top's flops, clk_dac, clk_half, clk_qtr
     - 193 to 222 ps (one flop 287 ps), 209 to 223 ps, 230 to 245 ps
   * - Late latency, top's flops and lanes' flops, clk_dac (limits 350 and 595 ps)
     - 332 ps at most
   * - Late latency, clk_half and clk_qtr (limits 420 and 714 ps)
     - 279 and 296 ps at most
   * - Overflow after global route
     - 0 (tightest area 96 % of what detailed routing can fill)
   * - Violations left by the router, antenna violations
     - 0, 0
   * - Cells, cell area, utilization
     - 41,305, 4,996.3 um2, 54.8 % with 21,785.7 um2 of macros
   * - Static drop in the flow's own analysis, VDD and VSS
     - 0.33 and 0.36 %

Extraction brings the trees about 90 ps earlier than the placement estimate of timc-clocks-1, so
clk_dac now stays inside its 350 ps at the top's flops. The spread at the top's flops is 29 ps on
clk_dac, 14 ps on clk_half and 15 ps on clk_qtr, but for ``u_clocks.dac_gate_enable``, the
register that drives the enable of the clk_dac root gate, which is clocked 65 ps after the other
clk_dac flops. Against it the spread is 94 ps, over the specification's 80 ps. The median
arrivals of the three synchronous clocks at the top's flops are 216, 222 and 236 ps.

3. Hold ECO
-----------

The routed repair of the stage left two register inputs short of hold at the slow corner:
``u_distributor.input_data[5]`` from ``in_data[5]`` (-9.1 ps) and the shift path into
``u_engine.master[3][2][20]/SI`` (-8.8 ps). The repair runs with both corners loaded and stops its
rounds once the worst hold slack, that of the ring mux's select, stops moving. A second call in
the stage's hook and a routed repair in a session of the slow corner alone were tried first and
changed no cell; the session's own timer, after its first round, found neither miss and read the
ring mux's select 112 ps better than a fresh session does (-4,611.6 against -4,723.7 ps), for a
cause not found.

The make file now runs an ECO on the routed database before the finish, once for each corner:
every register input under the 10 ps margin in a fresh session of that corner gets one buffer,
routed and extracted incrementally, and the rows are filled again. At the slow corner it buffered
three inputs (the two above and ``u_engine.master[6][5][7]/SI`` at +4.7 ps). At the fast corner,
which the flow had not reported before, eleven inputs missed hold by up to 4.5 ps (``in_data``
into the distributor, ``u_lane3/scan_in[0]`` and the two shift paths into the engine), and with
the margin 114 inputs got a buffer, most of them SRAM write inputs. The router left no
violation after either pass. Setup fell on clk_half from +285.1 to +259.0 ps and on clk_qtr from
+226.0 to +169.9 ps, and every clock still meets it.

4. Open
-------

The hold checks at the root muxes' select remain in the flow's report, as the functional
constraints time the static ``scan_mode`` against the clocks there (timc-clocks-1, section 1).
Fast-corner figures come from a session of the fast libraries with the same extraction rules,
since the kit has one rules file. Sign-off was not run on this layout.
