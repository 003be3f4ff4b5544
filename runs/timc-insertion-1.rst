timc-insertion-1: the top's clk_dac insertion traced by stage
==============================================================

The top's clk_dac insertion at SS rose from 307.0 ps (checks-2) to 344.0 ps (checks-3), against the
specification's 350 ps. The rise comes from the lanes' timing views. The top's tree builder balances
its own flops against the lanes' flops, with each lane's tree delay read from its view. Between
the two layouts the lane's views gained 31, 96 and 78 ps of tree delay on clk_dac, clk_half and
clk_qtr. The builder answered by moving the divider gates onto the root mux, putting a buffer ahead
of the clk_dac root gate and deepening the trunks of all three trees. The top's own changes
(the ring's delay chain, the tap banks' buffers, the two new clock gates and the setup margin) did
not raise the insertion. Recovering the margin needs a new layout of the lane, the top or both, and
is left to a later run.

1. Databases and method
-----------------------

Both layouts were timed in the same way, one session at SS in functional mode with
``timc_func_case.sdc`` and ``timc_func.sdc``, as the clock check times the top. The parasitics were
extracted from each final DEF as sign-off extracts them (``scripts/routed_extract.tcl``). The
sessions were run with ``make check-clock-stages`` (``scripts/clock_stages.mk`` and
``scripts/clock_stages.tcl``), which walks the tree from the clk_dac port through every buffer and
clock gate, classifies each cell by stage, and splits each register's arrival into the delays of the
stages on its path. The sinks are the 4,324 standard-cell registers that the clock check counts for
clk_dac: 921 on clk_dac itself, 949 on clk_half and 2,454 on clk_qtr.

The two databases are listed below.

.. list-table::
   :header-rows: 1

   * - Database
     - Source
     - Lane views
   * - checks-2
     - the clean rebuild of signoff-clean-1 (commit 27ecea6, whose RTL, constraints, flow and tools
       files equal those of c39965c, the commit of timc-shift-1's records). Its clock check gave
       checks-2's figures exactly (307.0 ps, skew 36.4 ps).
     - the lane of signoff-lane-2
   * - checks-3
     - the rebuild of release 1.0 from e7065f0 (flow and constraints as 9042445). Its final DEF is
       identical to release-2's. Timed with the flow's SPEF, as the clock check times it, its
       latest register arrives at 343.98 ps, checks-3's 344.0 ps.
     - the lane of signoff-lane-3

With the flow's SPEF in place of sign-off's extraction, the same target gives 306.99 and 343.98 ps,
the clock check's figures. With sign-off's extraction the checks-3 layout reads 349.98 ps, 0.02 ps
inside the limit. The two extractions differ by 4.7 ps on the 192 um trunk net that feeds the
latest register's leaf.

2. Arrival at each stage
------------------------

Late arrivals at SS with the SDC's derates, in ps, are listed below. The divider gates start
clk_half and clk_qtr on the clk_dac root.

.. list-table::
   :header-rows: 1

   * - Point
     - checks-2
     - checks-3
     - Change
   * - Root mux output
     - 32.4
     - 37.6
     - +5.2
   * - Buffer ahead of the clk_dac root gate
     - none
     - 65.9 (``BUFx8``)
     -
   * - clk_dac root gate output
     - 59.0
     - 89.9
     - +31.0
   * - clk_half divider gate output
     - 89.9, behind two root buffers
     - 68.1, on the mux
     - -21.8
   * - clk_qtr divider gate output
     - 105.6, behind three root buffers
     - 72.5, on the mux
     - -33.0
   * - First trunk level (``BUFx24``), clk_dac, clk_half, clk_qtr
     - 91.2, 115.9, 134.1
     - 119.9, 102.3, 112.2
     - +28.7, -13.6, -21.9
   * - Trunk levels below the gates, clk_dac, clk_half, clk_qtr
     - 6, 6, 5
     - 7, 8, 8
     - +1, +2, +3
   * - Leaf buffer outputs, mean, clk_dac, clk_half, clk_qtr
     - 278.9, 284.5, 284.8
     - 325.0, 320.1, 326.8
     - +46.1, +35.6, +42.0
   * - Tap banks' leaf buffer outputs
     - 290.5 to 293.6
     - 322.3 to 334.8
     - +31.8 to +41.1
   * - Tap banks' clock pins
     - 301.7 to 311.6
     - 326.8 to 339.2
     - +25.1 to +27.6
   * - Ring's delay chain (clk_ring, not in the clk_dac tree)
     - none
     - 126.1 to 273.1
     -
   * - Lanes' pins, clk_dac
     - 138.6 to 140.0
     - 162.1 to 163.0
     - +23.0 to +23.5
   * - Lanes' pins, clk_half and clk_qtr
     - 193.4 to 196.4, 173.0 to 182.1
     - 142.9 to 145.1, 147.6 to 150.1
     - -50.5 to -51.3, -25.5 to -32.0
   * - Sinks, min, mean and max (4,324 registers)
     - 271.0, 286.9, 307.1
     - 313.0, 327.7, 350.0
     - +42.0, +40.9, +42.9

The mean arrival of each clock's registers is split by stage in the next table. Each figure is the
delay of that stage's cells with the wires into them, averaged over the registers, so a column adds
up to its mean arrival.

.. list-table::
   :header-rows: 1

   * - Stage
     - clk_dac, checks-2
     - clk_dac, checks-3
     - clk_half, checks-2
     - clk_half, checks-3
     - clk_qtr, checks-2
     - clk_qtr, checks-3
   * - Root mux
     - 32.4
     - 37.6
     - 32.4
     - 37.6
     - 32.4
     - 37.6
   * - Root buffers
     - 0.3
     - 28.6
     - 37.2
     - 0.0
     - 53.7
     - 0.0
   * - Root gate or divider gate
     - 26.5
     - 24.0
     - 20.3
     - 30.5
     - 19.4
     - 34.9
   * - Trunk
     - 161.4
     - 172.3
     - 140.3
     - 187.5
     - 128.8
     - 197.2
   * - Clock gates of the design
     - 25.9
     - 26.7
     - 15.5
     - 24.4
     - 16.5
     - 23.4
   * - Tap banks' leaf buffers
     - 0.0
     - 0.0
     - 0.0
     - 0.0
     - 3.4
     - 0.0
   * - Leaf buffers
     - 34.1
     - 37.6
     - 39.1
     - 39.7
     - 31.5
     - 34.1
   * - Hold buffers and delay chains
     - 0.0
     - 0.0
     - 0.0
     - 0.0
     - 0.0
     - 0.0
   * - Leaf nets
     - 1.7
     - 1.1
     - 2.2
     - 2.3
     - 2.8
     - 2.7
   * - Mean arrival
     - 282.2
     - 327.9
     - 287.1
     - 322.0
     - 288.5
     - 329.9

The latest register of each layout is traced below in both. checks-3's latest,
``u_distributor.window_data[131]``, sits behind the distributor's history gate. checks-2's latest,
``u_engine.engine_done_toggle``, shared tap bank 0's leaf, where the bank's 25 fF clock pin added
16.7 ps of leaf net.

.. list-table::
   :header-rows: 1

   * - Point on the path
     - ``window_data[131]``, checks-2
     - ``window_data[131]``, checks-3
     - ``engine_done_toggle``, checks-2
     - ``engine_done_toggle``, checks-3
   * - Root mux
     - 32.4
     - 37.6
     - 32.4
     - 37.6
   * - Root or divider gate
     - 59.0
     - 89.9 (after a ``BUFx8``)
     - 105.6 (after three buffers)
     - 72.5
   * - Design gate (history gate, engine gate)
     - 182.2
     - 221.8
     - 189.3
     - 228.7
   * - Leaf buffer
     - 273.7 (``BUFx12f``)
     - 348.3 (``BUFx4f``)
     - 290.5 (``BUFx24``, tap bank leaf)
     - 331.9 (``BUFx12f``)
   * - Register
     - 275.6
     - 350.0
     - 307.1
     - 337.1

3. Cells, wires and loads
-------------------------

The cells of each stage are compared below. Wire is the routed length of the stage's output nets,
and load the mean capacitance that one cell of the stage drives.

.. list-table::
   :header-rows: 1

   * - Stage
     - checks-2
     - checks-3
   * - Root mux output net
     - 2 loads, 0.4 um, 3.25 fF
     - 3 loads, 3.1 um, 5.60 fF
   * - Root buffers (all clocks), including the chain to the divider enable register
     - 12: 7 ``BUFx8``, 4 ``BUFx4f``, 1 ``BUFx12f``
     - 13: 12 ``BUFx8``, 1 ``BUFx4f``
   * - Divider gates' output nets, clk_half and clk_qtr
     - 6.6 and 7.1 um, 3.1 and 3.2 fF
     - 33.6 and 58.3 um, 7.0 and 9.4 fF
   * - Trunk, clk_dac
     - 18 buffers, 1,764 um, 19.1 fF
     - 21 buffers, 1,699 um, 15.6 fF
   * - Trunk, clk_half
     - 14 buffers, 1,028 um, 22.2 fF
     - 23 buffers, 1,045 um, 13.3 fF
   * - Trunk, clk_qtr
     - 16 buffers, 889 um, 16.3 fF
     - 18 buffers, 1,040 um, 16.8 fF
   * - Clock gates of the design
     - 4
     - 6 (the capture control gate and the register file gate added)
   * - Leaf buffers, clk_dac
     - 48 (21 ``BUFx4f``, 22 ``BUFx12f``, 5 ``BUFx8``), 1,275 um, 12.0 fF
     - 54 (45 ``BUFx4f``, 6 ``BUFx12f``, 3 ``BUFx8``), 1,165 um, 10.5 fF
   * - Leaf buffers, clk_half
     - 26, 1,208 um, 22.3 fF
     - 26, 1,204 um, 22.3 fF
   * - Leaf buffers, clk_qtr
     - 47, 2,545 um, 28.6 fF
     - 50, 2,903 um, 29.8 fF
   * - Tap banks' leaf buffers
     - 4 ``BUFx24`` leaves with 208 registers and the bank, 294 um, 58.4 fF
     - 4 ``BUFx12f`` for the banks alone, 16 um, 25.5 fF
   * - Ring's delay chain
     - none
     - 9 ``BUFx2`` (SLVT) on clk_ring
   * - Hold buffers on a clock net
     - none of 2,670 repair and 18 ECO buffers
     - none of 1,327 repair and 226 ECO buffers

The tree builder's report gives the same picture (``4_1_cts.log``):

::

    checks-2:  Latency 165.1 - 318.9 ps, skew 153.9 ps, largest slew at a register 44.1 ps, wire 8573 um
    checks-3:  Latency 172.1 - 361.2 ps, skew 189.1 ps, largest slew at a register 44.6 ps, wire 8644 um

4. Cause
--------

The top's tree balances its own flops against the lanes' flops, counting each lane pin's tree delay
from the lane's view (timc-clocks-1). The views' clock-tree delay at SS, at the smallest input slew,
is listed below. The middle row is a view of the checks-2 lane written again with the current
``flow/common/abstract.tcl``.

.. list-table::
   :header-rows: 1

   * - Lane view
     - clk_dac
     - clk_half
     - clk_qtr
   * - checks-2 lane, view without wire parasitics
     - 112.8
     - 61.0
     - 69.9
   * - checks-2 lane, view with extracted wires
     - 138.8
     - 76.5
     - 96.8
   * - checks-3 lane (release 1.0)
     - 143.9
     - 157.3
     - 147.9

To separate the lanes' part from the top's own, the top's clock-tree stage was run again on a copy
of each top's placed database with each set of views (the stock flow's clock-tree step with
``LANE_BUILD`` pointed at the views, 4 threads). Arrivals were timed at SS on the placement estimate
with M5 clock wires, as the clock check times an unrouted level, in ps (max and mean over the 4,324
registers). The run on the checks-2 top with its own views gave its database's figures exactly.

.. list-table::
   :header-rows: 1

   * - Lane views
     - checks-2 top (c39965c)
     - checks-3 top (release 1.0)
   * - checks-2 lane, view without wires
     - 318.9, 293.5
     - 303.1, 286.2
   * - checks-2 lane, view with extracted wires
     - 323.9, 300.2
     - 321.0, 305.1
   * - checks-3 lane
     - 341.4, 328.9
     - 352.3, 339.6

On the checks-2 top the checks-3 views alone put the dac root gate behind a buffer and the clk_half
divider gate on the mux, as in checks-3, and add 22.5 ps to the latest register. On the checks-3 top
the checks-2 views give back checks-2's order, with the dac root gate on the mux and both divider
gates behind buffers, and the checks-3 views add 49.2 ps. The top's own changes, taken together,
lowered the latest register from 318.9 to 303.1 ps on the checks-2 views.

Each change between c39965c and 9042445 is tied to its effect below.

.. list-table::
   :header-rows: 1

   * - Commit and file
     - Change
     - Effect on the top's clk_dac insertion
   * - 8a50ba6, ``flow/lane/clock_delay.tcl`` and ``flow/lane/config.mk``
     - chains of SLVT buffers behind the lane's clk_half and clk_qtr ports, density 0.60, setup
       margin 60 ps
     - the views' clk_half and clk_qtr tree delay rose by 81 and 51 ps, the lane's own check from
       95.5 and 117.1 to 174.8 and 166.7 ps. This is the largest part, +17.5 to +31.3 ps at the
       latest register in the trials.
   * - 2b022cd, ``flow/common/abstract.tcl``
     - the views are timed with extracted wires
     - the views' tree delay rose by 26, 16 and 27 ps, +5.0 to +17.9 ps at the latest register
   * - 6c2c255, ``flow/timc/cts_post.tcl``
     - each tap bank's pin on a ``BUFx12f`` of its own, no ``BUFx24`` leaf
     - checks-2's latest register lost its loaded leaf (16.7 ps of leaf net). No increase.
   * - 6c2c255, ``flow/timc/clock_delay.tcl``
     - 9 ``BUFx2`` after the ring's test mux
     - on clk_ring only, 0 ps on clk_dac
   * - 6c2c255, ``flow/timc/config.mk``
     - setup repaired to a 20 ps margin
     - data paths only, within the top's own changes of the trials
   * - acf5410, ``rtl/top/timc_capture.sv`` and ``rtl/top/timc_regs.sv``
     - two clock gates, on clk_half and clk_qtr
     - about 19 ps more on the gated registers' paths (gate share +8.9 and +6.9 ps), balanced within
       the tree, no increase of the latest register in the trials
   * - 3f55856, 9937c6c and 482c263, the hold ECO
     - rounds of one mode and one corner, 226 buffers
     - no buffer on a clock net, 0 ps
   * - constraints
     - tap-update multicycle named from the lanes' clock pins, views' derate
     - no clock, latency or derate of the top changed, 0 ps

5. Open items
-------------

- The margin is 6.0 ps by the clock check and 0.02 ps with sign-off's extraction. A recovery
  needs a new layout and is left to a later run. Each picosecond of the lanes' divided-clock trees
  now reaches the top's flops, so the candidates are shorter lane trees for clk_half and clk_qtr
  (for instance their offset to clk_dac taken at the top's pins instead of by the lane's chains,
  with the lane's hold repair checked again) or a smaller lane clk_dac tree.
- Only SS in functional mode was traced. FF and shift mode were not.
- The trials time the clock-tree stage on the placement estimate. They split the rise between the
  lanes' views and the top's own changes, but not among the top's own changes.
