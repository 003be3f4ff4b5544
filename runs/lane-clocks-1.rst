lane-clocks-1: lane clock trees of the fastest buffers
======================================================

The lane was rebuilt with ``make place-lane cts-lane route-lane final-lane abstract-lane`` from
the commit that adds this record. Its clock trees are now built of SLVT buffers (``BUFx4f``,
``BUFx8`` and ``BUFx12f``, with a ``BUFx12f`` root) in place of the RVT cells that the first Vt of
the flow gave them. The top balances its own flops against the lanes' flops, so every picosecond
of the lane's tree is added to the top's insertion, whose limit for clk_dac is 350 ps.

1. Results
----------

The routed and extracted lane at the slow corner is compared below with lane-placed-3. Latencies
are the late arrivals from the lane's clock pins, as ``report_clock_latency`` gives them.

.. list-table::
   :header-rows: 1

   * - Figure
     - lane-placed-3
     - lane-clocks-1
   * - clk_dac latency and skew at the flops
     - 129.1 to 174.7 ps, 45.6 ps
     - 107.4 to 143.3 ps, 36.0 ps
   * - clk_half latency and skew
     - 94.6 to 122.4 ps, 27.8 ps
     - 82.5 to 102.4 ps, 19.9 ps
   * - clk_qtr latency and skew
     - 102.7 to 128.4 ps, 25.7 ps
     - 91.8 to 111.8 ps, 20.0 ps
   * - Setup clk_dac, clk_half, clk_qtr
     - +142.5, +131.5, +99.7 ps
     - +160.1, +62.9, +137.6 ps
   * - Hold clk_dac, clk_half, clk_qtr
     - +11.5, +29.9, +9.4 ps
     - +18.4, +37.4, +15.3 ps
   * - Cells, utilization routed
     - 14,478, 60.1 %
     - 14,351, 59.8 %

Skew at the lane's flops is at most 36 ps against the specification's 100 ps, and the insertion
is far inside 595 ps. The cells of the tree are SLVT, which is about 4% of the lane's cells with
those that repair chose, against the limit of 28%.

2. Root delays, tried and dropped
---------------------------------

clk_dac reaches its flops about 30 ps after clk_half, through its two gates and the larger tree.
A hook after the tree put ``BUFx2`` cells at the roots of clk_half and clk_qtr until their mean
arrival, as the placement estimate gives it, met that of clk_dac (three buffers on clk_half, two
on clk_qtr). The estimate priced the clk_dac tree 38 ps slower than extraction later found it,
and clk_half only 18 ps, so the routed lane had clk_half 146 to 175 ps against clk_dac 107 to
143 ps, as far apart as before but the other way round, and hold at the slow corner fell to
+8.8 ps. The hook was taken out. The top's tree reads each clock pin's own delay from the lane's
views, so the lanes' flops are balanced at the top without it. A balance of the roots on the
extracted route is not tried.
