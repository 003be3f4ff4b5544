timc-shift-1: hold repair in shift mode and shorter clock roots
===============================================================

Both levels were rebuilt with ``make final-lane abstract-lane`` and ``make final-timc`` (8 threads)
from the commit that adds this record, after a rebuild of the unchanged design had given the same
figures as timc-routed-1 and checks-1. Two faults of signoff-timc-1 and checks-1 were taken on.

1. Shift-mode hold
------------------

signoff-timc-1 missed hold in shift by 60.8 ps at FF on 183 functional inputs of the register file,
fed from the ring bridge. In shift one test clock drives every tree, so these paths, which the
functional constraints leave asynchronous, get a hold check, and the short clk_ring tree (early
arrival about 85 ps) launches into registers of the long clk_qtr tree (about 236 ps). The flow
repaired hold with the functional constraints alone and never saw them.

The clock-tree stage now reads the shift constraints as a second timing mode, with a scene at each
corner (``flow/common/test_mode.tcl``), and its hold repair meets both modes at once. On the placed
top of the unchanged design a trial of this repair cleared every shift miss with 386 buffers in
26 s. The routed hold ECO reads both modes as well. The router's own repair on the extracted route
stopped with an internal error when both modes were loaded at the top, so it keeps to the
functional mode, as ``tools/README.rst`` notes. The flat check (``make check-flat``) was run on both
layouts:

.. list-table::
   :header-rows: 1

   * - Flat hold, shift, worst between registers
     - Before
     - After
   * - SS
     - -52.8 ps, 119 endpoints (ring bridge into the register file)
     - +38.2 ps
   * - FF
     - -60.9 ps, 173 endpoints
     - +12.7 ps

2. Clock roots
--------------

clk_dac reached the top's flops 16 ps beyond the specification's 350 ps at SS (checks-1). The path
to a lane's clock pin spent 118 ps before the tree began, in a root buffer that the tree builder put
on the port (27 ps), the RVT test mux (43 ps) and the RVT root gate (35 ps), and each lane added a
root buffer and RVT gates of its own. Two changes were made at both levels:

- The clock gates and test muxes, which the RTL instantiates as RVT cells, are swapped to their
  SLVT twins of the same footprint before the tree (``flow/common/clock_cells.tcl``).
- A root buffer that the tree builder puts on a clock port whose only loads are gates or muxes is
  taken out again after the tree (``flow/common/clock_roots.tcl``). At the top this removed the
  buffers on clk_dac and clk_obs, and in the lane those on clk_half and clk_qtr. The lane's clk_dac
  buffer also drives a tree buffer and stays.

Two wider settings of the lane's tree builder were tried first and dropped (sink clusters of 64 at
most 40 um across with a 50 ps slew aim, and a 60 ps slew aim alone). Both left the lane's clk_dac
arrival at its flops within 5 ps of the stock setting at the clock-tree stage.

The figures are the own clock check's (``make check-clocks``, late arrivals at SS with the SDC's
derate) and the flow's routed report (early arrivals):

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Top's flops, clk_dac, clk_half, clk_qtr insertion at SS (limits 350, 420, 420 ps)
     - 366.4, 347.9, 364.1 ps
     - 308.6, 288.2, 308.6 ps
   * - Top's flops at FF
     - 225.5, 215.9, 216.9 ps
     - 200.5, 187.2, 200.5 ps
   * - Skew at the top's flops, clk_dac at SS
     - 40.2 ps
     - 38.4 ps
   * - Lane insertion from its own pins at SS
     - 174.7, 120.7, 140.4 ps
     - 163.3, 95.5, 117.1 ps
   * - Lane 0 flops from the top's port at SS
     - 392.0, 365.0, 383.9 ps
     - 304.0, 287.5, 299.1 ps
   * - Largest offset between the synchronous clocks in a lane, SS
     - 22.0 to 32.6 ps
     - 11.0 to 13.4 ps
   * - Top setup slack, routed, clk_dac, clk_half, clk_qtr, clk_obs, clk_ring
     - +150.7, +259.0, +169.9, +240.1, +260.5 ps
     - +142.8, +220.8, +192.6, +222.8, +270.7 ps
   * - Hold buffers added by the clock-tree stage, top and lane
     - 1,089 (timc-clocks-1)
     - 1,999 and 455
   * - Cells and cell area, top routed
     - 41,305, 4,996.3 um2
     - 42,291, 5,192.8 um2

3. Sign-off
-----------

The lane's full sign-off on these layouts passed (run signoff-lane-2). The top's first run on them
(signoff-timc-2) failed only on items that the fixes had closed and whose pending rows were still
listed, on the chain end's crossing entry (the stitcher now ends the chain on another observation
register), and on clock slew: four register clock pins on one leaf of the engine's tree reached
67.7 ps at TT against the specification's 60 ps. That leaf also carries tap bank 0's clock pin
(25 fF, as much as fifty flops), which ``flow/timc/cts_post.tcl`` hangs on the nearest leaf after the
tree. Each leaf that takes an SRAM clock pin now gets a ``BUFx24`` driver.
