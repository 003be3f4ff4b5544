lane-routed-1: clock trees, routing and views of the lane
=========================================================

The lane of run lane-placed-1 was taken through clock tree synthesis,
global and detailed routing and the finish stage with ``make final-lane
abstract-lane``, on the same RTL (commit 3432c9a). The stages from the
netlist to the GDS took 83 s together on 4 threads.

1. Results
----------

The figures below are at the slow corner on extracted wires, unless a row
names the fast corner.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Placed cells after routing
     - 18,348, 2,844.0 um2, utilization 65.6 %
   * - Hold buffers
     - 1,431 at the clock tree, 191 after global routing, 154 after detailed routing
   * - Worst setup slack clk_dac, clk_half, clk_qtr
     - +173.3, +65.5, +85.8 ps
   * - Worst hold slack clk_dac, clk_half, clk_qtr
     - -2.2, +18.7, +19.7 ps
   * - Worst hold slack at the fast corner
     - +1.2 ps (``u_fir.window[0][2]``, from ``win_data``)
   * - Clock latency and skew clk_dac
     - 154 to 223 ps, 69 ps with the 5 % derates
   * - Clock latency and skew clk_half, clk_qtr
     - 95 to 121 ps (26 ps), 102 to 127 ps (25 ps)
   * - Router violations
     - 0 after 7 passes
   * - Antenna violations
     - 0

The only hold miss at the slow corner is ``scan_en`` into the SE pins of the
active coefficient flops, -2.2 ps in a session that loads the slow corner
alone; the repair session, which loads both corners, measured -0.22 ps
before it repaired to +12.6 ps. Both sign-off modes hold ``scan_en``
constant, so that path is not timed there.

2. Diagnosis
------------

Of the 1,431 hold buffers placed with the tree, 321 chains end at D pins and
110 at SI pins. The D pins are the port registers: every input of the lane
has a minimum input delay of 0 from the mean clock arrival, so each port
register whose clock comes later than the mean needs the difference as hold
padding. The SI pins are chain neighbours under different leaf buffers.

The divided clocks reach the lane's flops 60 to 100 ps before clk_dac does,
because clk_dac drives 2,388 sinks behind two gates and the divided clocks
only 364 and 224. The top sees that difference in the lane's timing views.

3. Follow-up
------------

A minimum input delay that counts the top's own clock-to-output would
remove most of the port hold padding. The inter-clock difference inside the
lane is left to the top's tree, which sees it in the views, and was not
balanced here. Sign-off was not run on the routed lane.
