lane-taps-1: choice of the number of taps
=========================================

The lane was synthesized alone at the slow corner for each accepted number of taps, with the lane's
RTL as first written (commit edad9b6), the three synchronous clocks on their own ports at 1000, 2000
and 4000 ps, and LVT, RVT and SLVT cells. The plan asks for the number of taps within 4 to 7 that
brings the lane nearest 26,000 cells.

1. Results
----------

The cell counts of these synthesis runs are listed below.

.. list-table::
   :header-rows: 1

   * - Taps
     - Cells
     - Registers
     - Cell area (um2)
     - Worst clk_dac slack (ps)
   * - 4
     - 7,978
     - 1,644
     - 1,243.8
     - +97.6
   * - 5
     - 9,043
     - 1,682
     - 1,422.7
     - +118.9
   * - 6
     - 10,447
     - 1,944
     - 1,659.0
     - +106.9
   * - 7
     - 11,893
     - 1,922
     - 1,837.0
     - +99.7

2. Decision
-----------

Seven taps come nearest the planned 26,000 cells, so ``TAPS`` was set to 7 (commit 3432c9a). Even
seven taps give less than half the planned size, because the lane's pipeline is smaller than the
plan's estimate. No logic was added to reach a size.

3. Follow-up
------------

The first placement of the lane (run lane-placed-1) found 826 registers of the FIR's first
compressor stage with a constant D input, which register keeping preserved. The FIR was rewritten to
register only bits that can change (commit 7e37e1b). A synthesis of the lane alone with registers
kept, as in the project's synthesis script, then gave the figures below.

.. list-table::
   :header-rows: 1

   * - Taps
     - Cells before
     - Cells after
     - Registers before
     - Registers after
     - Constant registers after
     - Worst clk_dac slack after (ps)
   * - 6
     - 11,967
     - 10,024
     - 2,846
     - 1,670
     - 0
     - +113.8
   * - 7
     - 13,734
     - 11,677
     - 2,976
     - 1,914
     - 0
     - +106.6

These synthesis runs were made with scratch scripts outside make at the synthesis tool's default
effort, and their slack is measured with ideal clocks. Placement of the trimmed lane is recorded in
the run table.
