timc-placed-1: first placement of the top
=========================================

The top was synthesized with the four lanes as the placed lane's abstract and
timing views (run lane-placed-1) and the eight SRAMs as the kit's macros,
then floorplanned with the top's floorplan script, given its power grid,
placed, stitched and repaired for setup with ``make place-timc``. Its figures
rest on the lane's abstract at placement and on typical-only SRAM views, so
they are estimates.

1. Results
----------

The figures of the run are listed below.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Cells after synthesis
     - 22,256 cells of the top, 4,443 registers, 3,145.5 um2, with 4 lanes and 8 SRAMs
   * - Die and core
     - 163.296 x 337.500 um, core 161.136 x 335.340 um
   * - Placed cells
     - 37,323 cells, 4,599.2 um2, with 24,729.0 um2 of macros
   * - Utilization
     - 54.3 %
   * - Scan chains at the top
     - 4 chains of 1,105 or 1,106 flops
   * - Worst slack clk_dac, clk_half, clk_qtr, clk_obs, clk_ring
     - +37.7, +36.2, -13.5, +105.5, -24.4 ps
   * - Global placement overflow
     - 0.0983
   * - Global route trial on M2 to M7
     - no overflow, 10.2 % of the resources, 362,442 um of wire

Every failing endpoint is reached from ``scan_en``, which the functional SDC
times against clk_dac with a 500 ps input delay. Three are the lanes'
``scan_en`` pins on clk_qtr (worst -13.5 ps at ``u_lane1/scan_en``) and 28
are SE pins of ``u_ring`` flops on clk_ring (worst -24.4 ps at
``u_ring.request_address[1]``). With the scan inputs cut, every clock meets
with at least 37 ps (clk_dac, at ``scan_out[8]``), and the worst functional
clk_half endpoint is the write data of the odd reference SRAM (+317 ps).

2. Diagnosis
------------

The scan enable fans out to 4,423 SE pins across five clocks, and the
crossings from clk_dac to the slower clocks leave it one clk_dac cycle less
the input delay, as on clk_dac itself. In sign-off's func mode the enable is
held at 0, so these paths are not functional.

The top's power grid script calls ``pdngen`` at its end, and the stock flow
calls it again after sourcing the script. The second call fails (PDN-0179,
unable to repair all channels). This run used a copy of the script without
the last line, in the build folder, passed as
``timc_ORFS_OVERRIDES=PDN_TCL=...``.

The top's pins are placed with ``place_pin -placed_status``, which lets the
flow's pin placement move them, and it did: the floorplan check finds 72
pins off their edges (``clk_obs`` and ``clk_ring`` on the east edge,
``dac_data[100]`` and others on the south edge).

3. Follow-up
------------

The power grid script should leave ``pdngen`` to the flow, and the pins
should be placed as fixed. The scan enable needs either a multicycle path to
the slower clocks or a pipeline stage per domain. The global route trial was
a separate session on the placed database, outside make, with a 0.25 layer
adjustment; its tightest spot, in the east strip, reached 96 %. The clock
tree, detailed routing and hold were not run.
