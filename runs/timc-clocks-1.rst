timc-clocks-1: top chains by clock and balanced clock trees
===========================================================

The top was rebuilt with ``make cts-timc`` from the commit that adds this record, on the views of
lane-clocks-1. Three changes were made after timc-cts-3: the chains are ordered by clock, the tree
is built of SLVT buffers, and the tap banks are held out of the tree and hung on the engine's
register tree afterwards. The figures rest on the lane's views and typical-only SRAM views, so
they are estimates, with wires estimated from the placement.

1. Scan chains
--------------

timc-cts-3 put its hold misses of -4,598 ps (clk_ring) and -218 ps (clk_obs) down to shift paths
of mixed-clock chains. They are not. Both are clock-gating checks on the select input of the root
muxes, from ``scan_mode``, which the functional constraints time on clk_dac against the clk_ring
and clk_obs edges:

::

    Startpoint: scan_mode (input port clocked by clk_dac)
    Endpoint: u_clocks.u_ring_mux.u_cell
              (rising clock gating-check end-point clocked by clk_ring)
    ...
                  -4597.99   slack (VIOLATED)

The chains of timc-cts-3 were already ordered by clock name, but that order put clk_obs between
clk_half and clk_qtr, so two of its crossings met a false hold path of the functional constraints
and went unrepaired. The stitcher now takes the order from ``SCAN_CLOCK_ORDER``, and the top uses
clk_dac, clk_ring, clk_half, clk_qtr and clk_obs. Every crossing then joins clocks whose hold the
flow times, which is how shift mode clocks them, on scan_clk through the same trees. A first order
with clk_ring ahead missed setup by 152 ps from ``scan_in[8]``, whose budget on clk_dac cannot
carry the 300 ps of clk_ring's uncertainty, so no chain starts on clk_ring.

The chains are compared below.

.. list-table::
   :header-rows: 1

   * - Chain
     - timc-cts-3
     - timc-clocks-1
   * - 0 (``scan_in[8]``)
     - clk_dac 917, clk_half 203
     - clk_dac 917, clk_ring 86, clk_half 117
   * - 1 (``scan_in[9]``)
     - clk_half 742, clk_obs 83, clk_qtr 295
     - clk_half 828, clk_qtr 292
   * - 2 (``scan_in[10]``)
     - clk_qtr 1,120
     - clk_qtr 1,120
   * - 3 (``scan_in[11]``)
     - clk_qtr 1,035, clk_ring 86
     - clk_qtr 1,038, clk_obs 83

There are four changes of clock in all, as before, and no chain ends on a synchronizer's first
stage. Hold at the scan inputs (``SI``) is met after repair, worst +31.6 ps on clk_half, +35.7 ps
on clk_qtr, +48.5 ps on clk_obs and +55.7 ps on clk_ring.

2. Clock trees
--------------

The root cells stay where the floorplan put them, on the east edge opposite the centre channel,
and the tree builder balances the gated branches of clk_half and clk_qtr against clk_dac, so the
three synchronous clocks reach the top's flops together. The lanes' clock pins are balanced with
their own tree delays counted, so that the lanes' flops meet the top's. Two other plans were
tried and dropped:

- ``-no_insertion_delay``, meant to put the lanes' pins level with the top's flops, also leaves
  out the delay behind the design's own gates, and the clk_dac tree spread from 95 to 629 ps.
- Holding the lanes' clock pins out of the tree, as the tap banks are, left no leaf near the
  lanes in the column. The pins hung up to 212 um from their leaf, and ``u_lane3/clk_dac`` was
  clocked at 493 ps.

The capture SRAMs stay in the tree, because the capture registers run behind gates of their own
and leave no ungated leaf of clk_half within 75 um of them. The tap banks hang 7 to 33 um from
their leaves.

3. Results
----------

The figures at the slow corner are compared below with timc-cts-3. Early arrivals are the
derated minimum at the clock pins, from the report of ``flow/common/placed.tcl``. Late latencies
are those of ``report_clock_latency``.

.. list-table::
   :header-rows: 1

   * - Figure
     - timc-cts-3
     - timc-clocks-1
   * - Setup clk_dac, clk_half, clk_qtr
     - +97.5, +147.3, +40.0 ps
     - +117.3, +89.2, +34.6 ps
   * - Setup clk_obs, clk_ring
     - +3.3, +150.2 ps
     - +6.3, +139.4 ps
   * - Hold at registers, clk_dac and clk_half, clk_qtr
     - +26.5, +38.1 ps
     - +31.6, +35.7 ps
   * - Hold at registers, clk_obs, clk_ring
     - not reported
     - +42.5, +54.5 ps
   * - Hold at the root muxes' select (flow only)
     - -218.1, -4,598.0 ps
     - -242.0, -4,601.7 ps
   * - Early arrival at the top's flops, clk_dac, clk_half, clk_qtr
     - not reported
     - 294 to 319, 291 to 301, 293 to 318 ps
   * - Early arrival at the lanes' pins, clk_dac, clk_half, clk_qtr
     - not reported
     - 181 to 189, 194 to 214, 197 to 212 ps
   * - Late latency, clk_dac at the top's flops (limit 350 ps)
     - 189 to 455 ps
     - up to 379 ps
   * - Late latency, clk_half and clk_qtr (limit 420 ps)
     - up to 412 and 408 ps
     - up to 364 and 390 ps
   * - Register spread by the tree builder's timer, clk_dac, clk_half, clk_qtr
     - 96.6, 82.4, 81.4 ps
     - 91.7, 88.5, 76.2 ps
   * - Hold buffers, cells, utilization
     - 1,094, 38,819, 54.5 %
     - 1,089, 39,640, 54.6 %

The three synchronous clocks now reach the top's flops within 29 ps of each other, early. The
spread that the builder reports counts the lanes' flops through their pins and views and the
derates of both edges. Skew between the top's own flops is within the specification's 80 ps, but
clk_dac still reaches the flops of the distributor in the west strip at 379 ps, late, against the
limit of 350 ps. The tree balances the top's flops against the lanes' flops, which cannot come
earlier than about 181 ps at the lanes' pins plus the lanes' own tree, and the west strip lies
about 290 um from the root by Manhattan distance. This limit stays open. ``report_clock_skew``
still names the checks at the clock gates' enables (about 300 ps on clk_dac), which are paths
from a register into a gate, not skew between flops.

The hold misses at the root muxes' select remain, as the functional constraints still time
``scan_mode`` against the clocks (section 1). ``scan_mode`` is static in every mode, and sign-off
holds it by case analysis in both, so these checks exist only in the flow. Hold repair pads the
select net of the clk_obs mux with about a dozen buffers each round, which is harmless but
wasted.
