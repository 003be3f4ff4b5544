lane9gs-2: the grade's lane closed by threshold voltage
=======================================================

The grade's lane was built with ``make final-lane_9gs abstract-lane_9gs THREADS=8`` from the work
tree of commit 5858fa8. Its synthesis is release 1.1's netlist, byte for byte, on the 1.0 outline of
1,574 sites by 158 rows. Setup repair changes threshold voltages first, and then sizes and
buffers. Sign-off's slack and clock checks were run on it with ``--only slack,clocks`` (run
so-lane9gs-2, 4 jobs). This layout is the grade's lane.

1. Timing
---------

Sign-off's figures at the grade's period are compared below with release 1.1's lane at 1.0 ns
(signoff-lane-3).

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.1 lane at 1000 ps
     - grade lane at 888 ps
   * - Setup, func, SS
     - +94.2 ps
     - +95.0 ps
   * - Hold, FF
     - +13.6 ps
     - +12.7 ps
   * - Clock check
     - passed
     - passed (16 of 16 items)

The hold rounds after routing found nothing to do, and the last timing of each round gave:

::

    slow_func: [INFO ECO-0007] worst setup 91.5 ps at u_fir.g_phase[0].rounded[16]$_DFF_P_/D
    fast_func: [INFO ECO-0007] worst hold 12.7 ps at u_fir.window[1][3]$_DFF_P_/SI

2. Area by stage
----------------

The lane's cell area after each stage is compared below with release 1.1's (the flow's reports,
``build/lane/*.rpt`` and ``build/lane_9gs/*.rpt``).

.. list-table::
   :header-rows: 1

   * - Stage
     - 1.1 cell area (utilization)
     - grade cell area (utilization)
   * - Synthesis
     - 1,807.4 um2
     - 1,807.4 um2
   * - Placed
     - 2,090.4 um2 (57.7 %)
     - 2,103.4 um2 (58.0 %)
   * - Clock tree and its repair
     - 2,122.5 um2 (58.5 %)
     - 2,146.1 um2 (59.2 %)
   * - Routed, after the hold rounds
     - 2,129.1 um2 (58.7 %)
     - 2,161.0 um2 (59.6 %)

The placed lane meets the floorplan's 58 % as the floorplan check measures it. After hold repair
it stands at 59.6 %, 0.9 points above 1.1. The layout holds 449 hold buffers against 1.1's 426
(5 % more) and 769 repair buffers against 602. SLVT cells make up 16.73 % of the lane's cells
(2,319 of 13,859) against 3.65 % in 1.1, within the specification's 28 % (checks-9gs-1). Global
routing left 3 edges over the adjusted capacity, all with free tracks (1.1: 2), and detailed
routing ended with no violation.

3. What is open
---------------

The setup margin that repair aims at is 1.1's 60 ps, close to the 66.7 ps by which 1.1's flat
timing fell short of the lane's own, the margin that the plan asks of each level's boundary paths.
A trial with an aim of 40 ps (same commit, 4 threads, in a scratch build folder) saved nothing: it
placed at 58.3 %, came to 59.7 % after hold repair with 498 hold buffers, and left +75.5 ps of setup
at the check round. The lane keeps the aim of 60 ps.
