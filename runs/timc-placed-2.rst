timc-placed-2: top placement on the routed lane's views
=======================================================

The top was synthesized and placed again with ``make place-timc`` once the
lane's abstract and timing views were taken from the routed, extracted lane
(run lane-routed-1) instead of the placed one. The settings were those of
timc-placed-1, with the same copy of the power grid script. The figures rest
on the lane's views and on typical-only SRAM views, so they are estimates.

1. Results
----------

The figures of the two runs are compared below.

.. list-table::
   :header-rows: 1

   * - Figure
     - timc-placed-1
     - timc-placed-2
   * - Top cells after synthesis (without macros)
     - 22,256, 3,145.5 um2
     - 22,050, 3,125.1 um2
   * - Placed cells and area
     - 37,323, 4,599.2 um2
     - 37,211, 4,631.9 um2
   * - Utilization with the macros
     - 54.3 %
     - 54.3 %
   * - Worst slack clk_dac
     - +37.7 ps
     - +49.6 ps
   * - Worst slack clk_half
     - +36.2 ps
     - +89.0 ps
   * - Worst slack clk_qtr
     - -13.5 ps (3 endpoints)
     - +16.4 ps
   * - Worst slack clk_obs
     - +105.5 ps
     - +114.3 ps
   * - Worst slack clk_ring
     - -24.4 ps (28 endpoints)
     - +12.6 ps
   * - Global placement overflow
     - 0.0983
     - 0.0992

Every clock now meets at the slow corner with ideal clocks. The tightest
endpoints are still on ``scan_en``: the lanes' ``scan_en`` pins on clk_dac
and clk_qtr and the SE pins of ``u_ring`` on clk_ring.

2. Diagnosis
------------

The routed lane's views give the lane's inputs a smaller setup requirement
than the placed lane's, whose ideal-clock arcs counted no tree, so the paths
into the lanes' ``scan_en`` pins gained the most. The pin placement and the
power grid faults of timc-placed-1 remain: 72 pins off their edges, and the
grid built from a copy of the script without its last ``pdngen``.

3. Follow-up
------------

The clock tree, routing and hold of the top were not run. The top's figures
should be taken again once the pins stay on their edges.
