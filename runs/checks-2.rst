checks-2: own checks on the signed-off layouts
==============================================

``make checks`` was run on the layouts of timc-shift-1 that signoff-lane-2 and signoff-timc-3
passed, with the flow's extracted parasitics. All eight checks passed:

::

    PASS  slvt
    PASS  clocks
    PASS  flat
    PASS  scan-lane
    PASS  scan-timc
    PASS  reset-lane
    PASS  reset-timc
    PASS  power
    8 passed, 0 failed

The figures are listed below against the specification's limits. The top's rest on typical-only
SRAM views, so they are estimates.

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
     - Limit
   * - SLVT share, lane, top, whole design
     - 2.39 %, 5.07 %, 3.49 % (3,268 of 93,669 cells)
     - 28 %
   * - Lane insertion from its own pins, SS (clk_dac, clk_half, clk_qtr)
     - 163.3, 95.5, 117.1 ps, skew 7.5, 3.2, 4.7 ps
     - 595, 714, 714 ps, skew 100 ps
   * - Lane insertion from its own pins, FF
     - 103.8, 58.6, 73.6 ps, skew 5.1, 2.5, 4.7 ps
     - as above
   * - Top's own flops, SS
     - 307.0, 288.0, 307.0 ps, skew 36.4, 11.8, 25.8 ps
     - 350, 420, 420 ps, skew 80 ps
   * - Top's own flops, FF
     - 201.9, 187.2, 201.9 ps, skew 33.3, 13.4, 22.8 ps
     - as above
   * - Lane flops from the top's ports, SS, every lane
     - 301.7 to 303.3, 287.6 to 288.6, 290.3 to 298.3 ps
     - 595, 714, 714 ps
   * - Lane flops from the top's ports, FF, every lane
     - 191.0 to 192.6, 177.6 to 184.4, 182.6 to 191.9 ps
     - as above
   * - Inter-clock offset at lane flops, largest per lane
     - 10.5 to 12.6 ps at SS, 5.5 to 13.3 ps at FF, clk_half earliest
     - planned under 40 ps
   * - Flat timing, worst between registers (flat-1)
     - setup +48.2 ps (func, SS), hold +12.7 ps (FF, both modes)
     - 0
   * - Scan shift, lane and top
     - 2 chains of 957 flops in the lane, 4 of 1,120 or 1,121 at the top, 12,137 scan flops in
       the design, no wrong or unknown bit
     - every chain shifts
   * - Four-state reset, RTL
     - no unknown control output in 2,000 cycles after release, ``dac_data`` zero
     - none unknown
   * - Muted standard-cell power, whole design, TT
     - 1.605 of 34.207 mW, 4.7 %
     - 15 %

The floorplan check of both placed levels was added to ``make checks`` after this run and passed
on the same layouts when run alone (``make check-floorplan``): lane utilization 57.7 % against 58 %
and a core of 85.00 x 42.66 um, channels between lanes of 11.88, 11.90 and 11.88 um against 12 um,
and every chain complete at both levels.

The cross-ratio report (``build/checks/cross_ratio.txt``) lists one exception between the
synchronous clocks, the tap-update multicycle of both levels. The muted power of the top's own cells
alone is 21.3 % of their full load and that of a lane 0.5 %; the limit is judged on the whole design,
with the top and four times lane 0. The clock sessions leave 93 drivers of the top and 136 of the lane
without parasitics; the flat check (flat-1) found all of its 636 such drivers to be outputs that
drive nothing.
