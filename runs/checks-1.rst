checks-1: first run of the project's own checks
===============================================

The project's own checks (``make checks``, scripts in ``scripts/`` and ``tools/simulate.mk``) were
run on the routed lane of lane-clocks-1 and the routed top of timc-routed-1 (the route before its
hold ECO), with the flow's extracted parasitics. 136 drivers of the lane and 71 of the top are left
unannotated by those SPEF files, which the clock report notes. The top's figures rest on the lane's
views and typical-only SRAM views, so they are estimates.

1. Results
----------

The figures are listed below against the specification's limits.

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
     - Limit
     - Result
   * - SLVT share, lane, top, whole design
     - 3.77 %, 4.90 %, 4.23 % (3,905 of 92,405 cells)
     - 28 %
     - pass
   * - Lane insertion from its own clock pins, SS (clk_dac, clk_half, clk_qtr)
     - 174.7, 120.7, 140.4 ps, skew 7.7, 3.0, 4.3 ps
     - 595, 714, 714 ps, skew 100 ps
     - pass
   * - Lane insertion from its own clock pins, FF
     - 107.5, 72.2, 86.4 ps, skew 4.7, 2.6, 4.3 ps
     - as above
     - pass
   * - Top's own flops, SS
     - 366.4, 347.9, 364.1 ps, skew 40.2, 12.9, 20.0 ps
     - 350, 420, 420 ps, skew 80 ps
     - fail on clk_dac insertion
   * - Top's own flops, FF
     - 225.5, 215.9, 216.9 ps, skew 30.7, 11.6, 15.0 ps
     - as above
     - pass
   * - Lane flops from the top's clk_dac pin, SS, every lane
     - 381 to 392, 345 to 366, 368 to 384 ps
     - 595, 714, 714 ps
     - pass
   * - Inter-clock offset per lane, clk_dac against the divided clocks
     - 22.0 to 32.6 ps at SS, 13.2 to 26.5 ps at FF, divided clocks early
     - planned under 40 ps, no limit
     - recorded
   * - Scan shift, lane and top
     - 12 chains (8 through the lanes of 957 flops, 4 of 1,120 or 1,121 at the top), 12,137 scan
       flops, no wrong or unknown bit
     - every chain shifts
     - pass
   * - Four-state reset, RTL
     - no unknown control output in 2,000 cycles after reset, ``dac_data`` zero
     - none unknown
     - pass
   * - Muted standard-cell power, whole design, TT
     - 1.643 of 34.262 mW, 4.8 %
     - 15 %
     - pass

The cross-ratio report lists one exception between the synchronous clocks, the tap-update
multicycle (lane constraints lines 93 and 94, 104 endpoints; top constraints lines 133 and 134, 546
endpoints). The muted power of the top's own cells alone is 22.3% of their full load, and of the
lane 0.6%; the limit is judged on the whole design. Per-lane power rests on lane 0, as sign-off
measures it, and leaves out glitches.

2. Diagnosis and follow-up
--------------------------

clk_dac reaches the top's own flops 16 ps beyond the 350 ps limit at SS. The top balances its flops
against the lanes' flops, whose own tree adds about 175 ps, so the top's tree cannot be shorter than
the lane's path to its flops allows. After the top's hold ECO the flow reports 332 ps at most
(timc-routed-1), against these 366 ps from this check's own session with the SDC's 5% derate. The
difference between the two sessions was not traced. The lane's tree or the top's root must be made
shorter, and the figure must then be taken from sign-off's clocks check.
