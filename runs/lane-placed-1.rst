lane-placed-1: first placement of the lane
==========================================

The lane was synthesized from the RTL with seven taps per phase (commit
3432c9a), then floorplanned, scan-swapped, placed, stitched, repaired for
setup and detail-placed with ``make place-lane abstract-lane``. The CI target
(``make ci-flow ci-equivalence``) was run from an empty build folder on the
same RTL and took 74 s, of which the proof took 11 s.

1. Results
----------

The figures of the run are listed below.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Cells after synthesis
     - 13,884, of them 2,976 registers, 2,297.2 um2
   * - Scan flops after the swap
     - 2,976 on two chains of 1,488
   * - Die and core
     - 95.418 x 48.600 um, core 93.366 x 46.440 um
   * - Utilization at floorplan, global placement, placed
     - 58.0 %, 60.6 %, 62.1 %
   * - Placed cells
     - 16,636, 2,693.9 um2
   * - Worst slack clk_dac, clk_half, clk_qtr
     - +91.3, +70.3, +123.3 ps
   * - Global placement overflow
     - 0.0997
   * - Global route trial on M2 to M5
     - 1 overflow (M4), 29.4 % of the resources, 108,587 um of wire
   * - Equivalence of the CI netlist with the RTL
     - equivalent (mode replace, scan_en held at 0)

The worst clk_dac path runs from the window register ``u_fir.window[5][1]``
through a Booth digit select (AO32, a fan-out of 36), a partial-product XOR
and three full adders into ``u_fir.g_phase[0].stage1[2][4]``, 821.5 ps
against 912.8 ps required. The worst clk_half path runs from ``rep_phase[1]``
(1,000 ps input delay) into ``u_correlator.accumulator[0][6][22]``.

2. Diagnosis
------------

826 of the 2,976 lane registers have their D input tied to 0. They are bits
of the FIR's first compressor stage that the text keeps at 32 bits for every
row: rows 18 to 22 of ``u_fir.g_phase[p].stage1`` are constant in full, and
most other rows have constant low and high bits (for example ``stage1[15]``
bits 0 to 13 and 16 to 31). Synthesis keeps them, because registers are kept
by name, and the floorplan's tie repair then gives each one a tie cell (822
TIELO cells in the placed lane). They make up 28 % of the flops and most of
the growth from 58.0 % to 62.1 % utilization, since the core is sized before
the tie cells, port buffers and repair buffers are added.

3. Follow-up
------------

The constant compressor bits belong in the RTL, which should size each row
of ``stage1`` to the bits that can change. The utilization of the placed lane
lies 1.1 points above the floorplan check's band of 58 +/- 3 %, while the
globally placed DEF that CI checks lies within it. The global route trial
was a separate session on the placed database, outside make, with the
platform's 0.25 layer adjustment; its tightest spot reached 98 % of what
detailed routing can fill. The clock tree, detailed routing and hold were not
run.
