lane-route-1: lane congestion at global route and clock-tree hold buffers
=========================================================================

Both lanes were built with ``make final-lane`` (2 threads) from an export of commit 482c263. The
lane after has the changes of ``flow/lane/config.mk`` and the new hook
``flow/lane/clock_delay.tcl``. The Makefile's input list of the clock-tree stage does not name the
hook yet, so the list was given on make's command line with the hook added. The lane before has the
committed lane settings, given again on make's command line. Builds of both settings from the work
tree at 4 threads gave the same databases up to global routing, and a build of the final files
at 4 threads gave the same routed lane. The sign-off command was run on both
routed lanes with ``--only slack,electrical,routing`` (2 jobs). Its setup slack before equals that
of signoff-lane-2 (+79.9 ps), and its hold at FF in shift is 2.0 ps better (+13.2 against +11.2 ps).

1. Congestion at global route
-----------------------------

The first global route of the lane left 30 edges over the router's adjusted capacity, all of them
horizontal, and the repair of the global-route stage left 18 for detailed routing:

::

    M2               82501         24568           29.78%             1 /  0 / 10
    M4               98844         44545           45.07%             1 /  0 / 19
    [INFO GRT-9010] 30 gcell edges exceed the adjusted capacity by 30 tracks; all have free tracks.
    [INFO GRT-9011] Tightest area (27.4, 23.9) (29.6, 26.2) um: 106% of what detailed routing can
    fill; 0.9% of the die is above 100%.

Every one of the 30 edges lies between x = 22 and 42 um, in the FIR datapath, which carries the
samples from the west pins towards the east ones on the two horizontal layers. Of the 404 net
crossings that the report lists there, 390 belong to datapath nets, seven to clock nets and one to a
hold buffer's net. The east-edge pins lie 45 um away. A global route of the placed lane, before the
clock tree, already left 27 edges over in the same place, and the flow with the clock-tree stage as
it was before timc-shift-1 (RVT gates, root buffers kept, functional mode only) left 46. None of the
changes of timc-shift-1 adds the overflow, and the 0 recorded before that run could not be
reproduced.

The placement is the cause. At a density of 0.66, with the placer aiming its routes at the full
capacity, the datapath was packed to the limit of the horizontal layers:

::

    [INFO GPL-0047] Routing estimate: top 1% at 1.056 of the target, top 5% 1.012 horizontal,
    0.708 vertical, wire 69702 um.

The edges that overflow stand in or beside the gcell columns of the M5 supply strap pairs at x =
23.9, 28.2, 32.5 and 41.1 um, where each strap's via stack down to every M2 rail takes M2 and M4
tracks. A trial route of the same database with the straps and their vias taken out still left 4
edges over (107% at the tightest area), and one with every other strap pair taken out left 18, so
the straps only mark where the packed datapath first runs out of tracks.

The lane is now placed at a density of 0.60 (its movable cells fill 54.7% of the core) and the
placer aims its routes at 85% of the capacity. Each setting was judged at global route, those after
the first with the clock chains of section 2 in place:

.. list-table::
   :header-rows: 1

   * - Placement
     - First route, edges over
     - Tightest area
     - Left for detailed routing
   * - Density 0.66, aim 100% (before)
     - 30
     - 106%
     - 18
   * - Density 0.66, aim 90%
     - 13
     - 100%
     - 5
   * - Density 0.60, aim 90%
     - 13
     - 98%
     - 13
   * - Density 0.60, aim 85%
     - 3
     - 94%
     - 0
   * - Density 0.60, aim 85%, setup aim 60 ps (final)
     - 2
     - 96%
     - 0

The route that detailed routing takes is now free of overflow:

::

    [WARNING GRT-1279] This global route stored no congestion markers. The 2 markers in category
    "Global route" are from an earlier global route; ...

The stage's first full route still leaves two M2 edges beside the strap pair at x = 28.2 um, and a
fresh full route of the finished stage leaves one. A lower reserve on M4 (20% in place of 25%) was
tried on one run and not kept, because it hides the shortage rather than removing it.

2. Hold buffers of the clock-tree stage
---------------------------------------

The clock-tree stage found 352 ends short of its hold aim and inserted 455 buffers:

::

    [INFO RSZ-0046] Found 352 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 455 hold buffers.

The stage's database was timed again with the 455 buffers taken out, on placement estimates. The
ends that miss the aim of 10 ps are listed below by their paths.

.. list-table::
   :header-rows: 1

   * - Paths
     - Ends
     - Worst hold, FF, func and shift
   * - ``win_data`` and ``win_valid`` into the window registers (clk_dac)
     - 114
     - -19.5 ps, -20.3 ps
   * - Coefficient shadow registers (clk_qtr) into the active ones (clk_dac)
     - 217
     - -1.1 ps, -1.1 ps
   * - ``coef_data`` into the shadow registers (clk_qtr)
     - 18
     - +7.2 ps, above +10 ps
   * - Other
     - 1
     - +7.4 ps, +7.4 ps

The shift mode adds no other paths in the lane, since those that its one test clock makes
synchronous are already timed between the three functional clocks. Since their root buffers were
taken out, clk_half and clk_qtr reach the lane's registers 57 and 38 ps (SS) before clk_dac, while
the lane's constraints in both modes have the three ports switch together. The coefficient swap then
launches from the early clk_qtr tree into the late clk_dac one:

::

    Startpoint: u_coefficients.shadow[1][6][7]$_SDFFE_PP0P_
    Endpoint: u_coefficients.active[7]$_SDFF_PP0_
    Mode: func
    Corner: fast
              0.8   60.1 ^ u_coefficients.shadow[1][6][7]$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_R)
              2.9  102.5 ^ u_coefficients.active[7]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_R)
                    -1.1   slack (VIOLATED)

A chain of SLVT buffers behind the clk_half and clk_qtr ports now brings both trees to clk_dac's
mean arrival (``flow/lane/clock_delay.tcl``, called from the clock-tree hook):

::

    [INFO FLW-0871] clock delay: clk_half at slow from 88.5 to 160.6 ps with 5 buffers (clk_dac 155.2 ps)
    [INFO FLW-0871] clock delay: clk_half at fast from 54.0 to 97.8 ps with 5 buffers (clk_dac 97.7 ps)
    [INFO FLW-0871] clock delay: clk_qtr at slow from 111.1 to 154.3 ps with 3 buffers (clk_dac 155.2 ps)
    [INFO FLW-0871] clock delay: clk_qtr at fast from 69.6 to 95.8 ps with 3 buffers (clk_dac 97.7 ps)

The clock-tree stage now inserts 257 hold buffers. The 114 window inputs take most of them, as
before. Their minimum input delay of 0 counts from the mean clock arrival, the window registers lie
at the late end of the tree, and the derate gives no credit for the common path from the port's
reference register. At FF the reference register's early arrival is 89 ps and a window register's
late arrival 105 ps. That budget is the specification's, so these buffers stay. The hold aim of 10
ps stays too, since the lane's sign-off hold is only 13 ps above zero.

The routed hold rounds gain as well. In shift the port budgets count from scan_clk's mean arrival
over all three trees, which the early clk_half and clk_qtr trees had put 15 ps ahead of clk_dac's,
so the window inputs came closer to their hold limit in shift than in function. Before, the round at
FF in shift added 233 buffers:

::

    fast_shift: [INFO ECO-0002] 233 hold buffers on 120 inputs, overflow 0.0 edges 0 violations 0
    setup 1497.1484375 hold 13.444572448730469 tns 0.0

After, every round added none.

The lane's clk_half and clk_qtr insertion rises by about 70 and 45 ps at SS, to that of clk_dac. The
top's tree, which had delayed the lane's clk_half and clk_qtr pins to match clk_dac, needs that much
less delay ahead of them. The views and the top were not rebuilt in this run.

3. Setup aim
------------

With the first two changes the sign-off setup slack fell from +79.9 to +50.7 ps, on ``rep_sign[11]``
into ``u_correlator.accumulator[0][4][18]``. That input's budget counts from the mean arrival of
clk_half, and the longer clk_half tree adds derate between the reference register and the capture.
The repairs aimed at a setup slack of 0, so what was left above it depended on the build. The lane's
repairs now aim at 60 ps (``LEVEL_SETUP_MARGIN``), which brought the slack to +94.2 ps at no cost in
cell area (2,129.1 um2 routed, against 2,133.1 um2 for the build that aimed at 0).

4. Results
----------

The figures of the two builds are compared below. Flow figures come from the routed report of
``flow/common/placed.tcl``, at SS as the flow runs it and at FF from the same script run on the fast
libraries.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Global route, first route, edges over
     - 30
     - 2
   * - Global route, left for detailed routing
     - 18
     - 0
   * - Hold buffers, clock-tree stage and global-route stage
     - 455 and 121
     - 257 and 21
   * - Hold buffers of the routed hold rounds
     - 233
     - 0
   * - Hold buffers in the routed lane, all stages
     - 990
     - 426
   * - Cells and cell area, routed
     - 14,622, 2,179.5 um2
     - 14,090, 2,129.1 um2
   * - Utilization, placed and routed
     - 57.7 %, 60.1 %
     - 57.7 %, 58.7 %
   * - Flow setup slack at SS, clk_dac, clk_half, clk_qtr
     - +100.4, +73.1, +82.5 ps
     - +110.9, +87.1, +108.1 ps
   * - Flow hold slack at SS and at FF, worst
     - +40.0 ps, +13.5 ps
     - +36.0 ps, +14.0 ps
   * - Early clock arrival at SS, clk_dac, clk_half, clk_qtr
     - 133.2, 76.0, 94.9 ps
     - 136.0, 145.8, 139.5 ps
   * - Sign-off setup slack, func at SS
     - +79.9 ps
     - +94.2 ps
   * - Sign-off hold slack at FF, func and shift
     - +13.2 ps, +13.2 ps
     - +13.6 ps, +13.6 ps
   * - Sign-off routing and electrical checks
     - pass, 0 router violations
     - pass, 0 router violations

The die stays at 87.048 x 44.820 um (3,901.5 um2).

5. Not run
----------

The full sign-off was not run on the new lane, so DRC, LVS, antennas, the power grid and static
drop, the clocks' slew and skew checks and equivalence are unchecked. The lane's views and the top
were not rebuilt, and the top's clock insertion with the new lane is not known. Each figure comes
from one build, and the routed repairs vary from build to build by some tens of picoseconds.
