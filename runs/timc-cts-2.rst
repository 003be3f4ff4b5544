timc-cts-2: top clock trees on the lane of lane-placed-2
========================================================

The top was synthesized, placed and given its clock trees again with ``make
cts-timc``, on the views of lane-placed-2 and with the settings of
timc-cts-1, including the same copy of the grid script. The figures rest on
the lane's views and typical-only SRAM views, so they are estimates.

1. Results
----------

The top's figures at the slow corner after the clock tree are compared
below with those of timc-cts-1, with the test inputs cut as there.

.. list-table::
   :header-rows: 1

   * - Figure
     - timc-cts-1
     - timc-cts-2
   * - Top cells after synthesis
     - 22,050
     - 23,410
   * - Die
     - 163.296 x 337.500 um
     - 151.632 x 315.900 um
   * - Utilization at placement
     - 54.3 %
     - 54.0 %
   * - Setup clk_dac, clk_half, clk_qtr
     - +16.8, +174.3, +45.4 ps
     - +30.4, +181.9, +55.2 ps
   * - Setup clk_obs, clk_ring
     - +738.0, +3,740.5 ps
     - +685.8, +870.9 ps
   * - Worst hold
     - +21.4 ps
     - +21.1 ps
   * - clk_dac latency at the top's sinks
     - 190 to 448 ps
     - 139 to 333 ps

With the flow's SDC as written, the test inputs still fail as in timc-cts-1
(worst -278.5 ps on clk_ring, -261.4 ps at the clk_dac test mux).

2. Diagnosis
------------

The smaller lanes shorten the column by 22 um and the die by as much, and
the west strip's registers now lie within 333 ps of the clk_dac port, inside
the specification's 350 ps. The worst clk_ring endpoint is now the release
of the ring link's reset synchronizer under its delay limit (+870.9 ps),
where timc-cts-1 had the response path from the register file.

3. Follow-up
------------

The floorplan and scan check passes on this placement (11 of 11, all 342
signal pins on their edges), with the top's floorplan script as it stood in
the working tree for this run. The grid still comes from a copy of its
script without the last ``pdngen``. Routing and sign-off of the top were not
run.
