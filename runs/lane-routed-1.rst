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

4. Rebuild with chains ordered by clock
---------------------------------------

The lane was built again from the same RTL once the chains were ordered by
clock (commit d780088). The router again finished with no violation, and
the figures moved as listed below.

.. list-table::
   :header-rows: 1

   * - Figure
     - First build
     - Rebuild
   * - Placed cells after routing
     - 18,348, 2,844.0 um2
     - 17,979, 2,825.0 um2
   * - Hold buffers at the tree, after global and detailed routing
     - 1,431, 191, 154
     - 1,115, 125, 0
   * - Worst setup slack clk_dac, clk_half, clk_qtr
     - +173.3, +65.5, +85.8 ps
     - +180.5, +93.9, +89.3 ps
   * - Worst hold slack at the slow corner
     - -2.2 ps (``scan_en``)
     - -22.6 ps (``scan_in`` to the first flop of a chain)
   * - Worst hold slack at the fast corner
     - +1.2 ps
     - -18.1 ps (the same path)

The rebuild's hold miss is the path from a ``scan_in`` port into the SI pin
of ``u_fir.g_phase[0].stage3[0][10]``, the first flop of a chain, whose
clock comes about 30 ps after the mean arrival from which the port's budget
counts. The routed repair, in a session with both corners loaded, measured
+10.3 ps on the same layout and changed nothing, while a session with one
corner, as sign-off runs, measures -22.6 ps at the slow corner and -18.1 ps
at the fast one. The two sessions choose different reference registers for
the port budgets. This miss stays open: the hold repair has to be judged in
sessions of one corner each, or the chains have to start at a register whose
clock comes no later than the mean.
