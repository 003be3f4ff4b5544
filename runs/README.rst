Runs
====

Each run below was made with ``make`` from the commit named in its record,
with 4 threads up to signoff-timc-1 and 8 from timc-shift-1 on. A rebuild of
the lane of lane-clocks-1 at 8 threads gave the same layout figures. Timing is at the slow corner (SS, 0.63 V, 100 C) with ideal
clocks and wires estimated from the placement, unless a record says
otherwise. Figures of the top rest on the lane's abstract and on the SRAMs'
typical-only models, so they are estimates. Up to the clock tree the
overflow column gives global placement's final overflow, with a global
route trial where one was made. For a routed run it gives the overflow left
after global routing, and the DRC column the violations left by the router.

1. Run table
------------

The runs are listed below in the order in which they were made.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - lane-taps-1
     - lane
     - synthesis at 4 to 7 taps
     - +97.6 to +118.9 (clk_dac, ideal clocks)
     - 0
     - not run
     - not run
     - not run
     - 1,243.8 to 1,837.0
     - lane-taps-1.rst
   * - lane-placed-1
     - lane
     - detailed placement
     - 0 (worst slack +70.3, clk_half)
     - 0
     - not run
     - 0.0997 (global route trial: 1)
     - not run
     - 2,693.9
     - lane-placed-1.rst
   * - lane-ci-1
     - lane
     - global placement and proof
     - 0 (worst slack positive on every clock)
     - 0
     - not run
     - 0.0997
     - not run
     - 2,631.7
     - lane-placed-1.rst
   * - timc-placed-1
     - timc
     - detailed placement
     - -24.4 (clk_ring, scan enable only)
     - -148.7
     - not run
     - 0.0983 (global route trial: 0)
     - not run
     - 4,599.2 and 24,729.0 of macros
     - timc-placed-1.rst
   * - lane-routed-1
     - lane
     - finish (GDS)
     - 0 (worst slack +65.5, clk_half)
     - 0
     - -2.2 ps slow (scan_en only), +1.2 ps fast
     - global route repaired, 0 left
     - 0
     - 2,844.0
     - lane-routed-1.rst
   * - lane-routed-1, rebuilt
     - lane
     - finish (GDS)
     - 0 (worst slack +89.3, clk_qtr)
     - 0
     - -22.6 ps slow, -18.1 ps fast (``scan_in`` only)
     - global route repaired, 0 left
     - 0
     - 2,825.0
     - lane-routed-1.rst
   * - timc-placed-2
     - timc
     - detailed placement
     - 0 (worst slack +12.6, clk_ring)
     - 0
     - not run
     - 0.0992
     - not run
     - 4,631.9 and 24,729.0 of macros
     - timc-placed-2.rst
   * - timc-cts-1
     - timc
     - clock tree
     - -286.1 (test inputs only; +16.8 without them)
     - -40,076.5
     - +21.4 without the test inputs
     - not run
     - not run
     - 4,819.7 and 24,729.0 of macros
     - timc-cts-1.rst
   * - lane-placed-2
     - lane
     - finish (GDS)
     - 0 (worst slack +94.5, clk_qtr)
     - 0
     - +8.9 ps slow, -2.9 ps fast (ports only)
     - 0.0990
     - 0
     - 2,178.1
     - lane-placed-2.rst
   * - timc-cts-2
     - timc
     - clock tree
     - -278.5 (test inputs only; +30.4 without them)
     - -68,491.1
     - +21.1 without the test inputs
     - 0.0987
     - not run
     - 4,720.3 and 20,671.1 of macros
     - timc-cts-2.rst
   * - lane-placed-3
     - lane
     - finish (GDS)
     - 0 (worst slack +99.7, clk_qtr)
     - 0
     - +9.4 ps slow
     - 0
     - 0
     - 2,179.5
     - lane-placed-3.rst
   * - timc-cts-3
     - timc
     - clock tree
     - 0 (worst slack +3.3, clk_obs)
     - 0
     - -4,598.0 ps (shift paths of mixed-clock chains)
     - not run
     - not run
     - 4,810.7 and 21,785.7 of macros
     - timc-cts-3.rst
   * - lane-clocks-1
     - lane
     - finish (GDS)
     - 0 (worst slack +62.9, clk_half)
     - 0
     - +15.3 ps slow (clk_qtr)
     - 0
     - 0
     - 2,168.0
     - lane-clocks-1.rst
   * - timc-clocks-1
     - timc
     - clock tree
     - 0 (worst slack +6.3, clk_obs)
     - 0
     - +31.6 ps at registers (root mux selects excluded)
     - not run
     - not run
     - 4,853.9 and 21,785.7 of macros
     - timc-clocks-1.rst
   * - timc-routed-1
     - timc
     - finish (GDS)
     - 0 (worst slack +150.7, clk_dac)
     - 0
     - +28.4 ps slow, +7.0 ps fast at registers after the hold ECO (-9.1 slow before), root mux selects excluded
     - 0
     - 0
     - 4,996.3 and 21,785.7 of macros
     - timc-routed-1.rst
   * - checks-1
     - both
     - own checks on the routed levels
     - not judged
     - not judged
     - not judged
     - not judged
     - not judged
     - not judged
     - checks-1.rst
   * - signoff-lane-1
     - lane
     - full sign-off, SIGNOFF PASS
     - 0 (worst slack +21.8, func at SS)
     - 0
     - +12.5 ps (FF)
     - 0
     - 0
     - 2,151.8
     - signoff-lane-1.rst
   * - signoff-timc-1
     - timc
     - full sign-off, SIGNOFF FAIL (6 checks)
     - 0 (worst slack +69.6, func at SS)
     - 0
     - -60.8 ps (shift, FF)
     - 0
     - 0
     - 4,880.8 and 21,785.7 of macros
     - signoff-timc-1.rst
   * - timc-shift-1
     - lane
     - finish (GDS)
     - 0 (worst slack +124.1, clk_half)
     - 0
     - +16.0 ps slow (clk_dac)
     - 30
     - 0
     - 2,162.6
     - timc-shift-1.rst
   * - signoff-lane-2
     - lane
     - full sign-off, SIGNOFF PASS
     - 0 (worst slack +79.9, func at SS)
     - 0
     - +11.2 ps (shift, FF)
     - 30
     - 0
     - 2,146.4
     - signoff-lane-2.rst
   * - timc-shift-1
     - timc
     - finish (GDS), first layout
     - 0 (worst slack +142.8, clk_dac)
     - 0
     - +7.8 ps slow, +10.2 ps fast at registers after the hold ECO, both modes
     - 0 (hold ECO's incremental route: 19)
     - 0
     - 5,192.8 and 21,785.7 of macros
     - timc-shift-1.rst
   * - signoff-timc-2
     - timc
     - full sign-off, SIGNOFF FAIL (crossings, clock slew, stale pending rows)
     - 0 (worst slack +80.3, func at SS)
     - 0
     - +2.3 ps (shift, FF)
     - 0
     - 0
     - 5,077.2 and 21,785.7 of macros
     - signoff-timc-2.rst
   * - timc-shift-1
     - timc
     - finish (GDS), leaf fix
     - 0 (worst slack +152.3, clk_dac)
     - 0
     - +7.5 ps slow, +11.4 ps fast at registers after the hold ECO, both modes
     - 0 (hold ECO's incremental route: 15)
     - 0
     - 5,170.9 and 21,785.7 of macros
     - timc-shift-1.rst
   * - signoff-timc-3
     - timc
     - full sign-off, SIGNOFF PASS
     - 0 (worst slack +92.1, func at SS)
     - 0
     - +2.4 ps (shift, FF)
     - 0
     - 0
     - 5,055.4 and 21,785.7 of macros
     - signoff-timc-3.rst
   * - flat-1
     - both, flat
     - own flat timing on the routed levels
     - 0 (worst slack +48.2 between registers, func at SS)
     - 0
     - +12.7 ps (FF)
     - not judged
     - not judged
     - not judged
     - flat-1.rst
   * - checks-2
     - both
     - own checks on the signed-off layouts, 8 passed
     - not judged
     - not judged
     - not judged
     - not judged
     - not judged
     - not judged
     - checks-2.rst
   * - rtl-freeze-1
     - both
     - RTL freeze
     - not judged
     - not judged
     - not judged
     - not judged
     - not judged
     - not judged
     - rtl-freeze-1.rst
   * - signoff-clean-1
     - both
     - make signoff from a clean checkout, SIGNOFF PASS at both levels, own checks 9 passed
     - as signoff-lane-2 and signoff-timc-3 (record check passed)
     - 0
     - as signoff-lane-2 and signoff-timc-3
     - 0
     - 0
     - as signoff-lane-2 and signoff-timc-3
     - signoff-clean-1.rst
   * - power-load-1
     - both
     - power and static drop on the signed-off layouts, sustained window
     - not judged
     - not judged
     - not judged
     - not judged
     - not judged
     - not judged
     - power-load-1.rst
   * - timc-mute-1
     - timc
     - muted power breakdown of checks-2, RTL gates added, function checks pass
     - not judged
     - not judged
     - not judged
     - not judged
     - not judged
     - not judged
     - timc-mute-1.rst
   * - lane-mutants-3
     - lane
     - mutant and coverage checks with the lane's own bench, 100 % and 95 %
     - not judged
     - not judged
     - not judged
     - not judged
     - not judged
     - not judged
     - lane-mutants-3.rst
   * - flat-2
     - both, flat
     - own flat timing judging every endpoint, on signoff-lane-2 and signoff-timc-3
     - 0 (worst port path +21.5, func at SS)
     - 0
     - +3.3 ps (port path, shift, FF)
     - not judged
     - not judged
     - not judged
     - flat-2.rst
   * - lane-model-1
     - both
     - lane views against flat timing, FAIL (rep inputs 63.7 ps optimistic at SS)
     - not judged
     - not judged
     - not judged
     - not judged
     - not judged
     - not judged
     - lane-model-1.rst
   * - timc-hold-1
     - timc
     - hold ECO timed on the sign-off's extraction, one mode a round
     - not judged
     - not judged
     - +10.0 ps flow, +10.04 ps sign-off (FF, trial B of timc-clocks-2)
     - not judged
     - not judged
     - not judged
     - timc-hold-1.rst
   * - timc-clocks-2
     - timc
     - two trial builds to GDS, ring delay chain and tap-bank clock buffers
     - 0 (worst +67.8 ps sign-off, func at SS, trial B)
     - 0
     - +10.04 ps (FF, trial B)
     - not recorded
     - 0
     - 4,882.2 and 21,785.7 of macros (trial B)
     - timc-clocks-2.rst
   * - lane-route-1
     - lane
     - trial builds to GDS, density 0.60, balanced divided clocks
     - 0 (worst +94.2 ps sign-off, func at SS)
     - 0
     - +13.6 ps (FF)
     - 2 after the first pass, 0 for detailed routing
     - 0
     - 2,129.1
     - lane-route-1.rst
   * - signoff-lane-3
     - lane
     - full sign-off under the new limits, SIGNOFF PASS
     - 0 (worst slack +94.2, func at SS)
     - 0
     - +13.6 ps (FF)
     - 2 edges over the adjusted capacity, with free tracks
     - 0
     - 2,112.9
     - signoff-lane-3.rst
   * - signoff-timc-4
     - timc
     - full sign-off, SIGNOFF FAIL (the tap-update multicycle matched no path)
     - 0 (worst slack +54.0, func at SS)
     - 0
     - +10.2 ps (FF)
     - 1 edge over the adjusted capacity, with free tracks
     - 0
     - 4,830.9 and 21,785.7 of macros
     - signoff-timc-5.rst
   * - signoff-timc-5
     - timc
     - full sign-off under the new limits, SIGNOFF PASS
     - 0 (worst slack +54.0, func at SS)
     - 0
     - +10.2 ps (FF)
     - 1 edge over the adjusted capacity, with free tracks
     - 0
     - 4,830.9 and 21,785.7 of macros
     - signoff-timc-5.rst
   * - checks-3
     - both
     - own checks on signoff-lane-3 and signoff-timc-5, 9 passed, 1 failed (lane-model)
     - 0 (flat, worst +27.4 ps, func at SS)
     - 0
     - +6.8 ps (flat, FF, inside a lane)
     - not judged
     - not judged
     - not judged
     - checks-3.rst
   * - release-1
     - both
     - make signoff RELEASE=1 and make handoff from a clean clone of f9e375e, SIGNOFF PASS at both levels, own checks 9 passed, 1 failed (lane-model)
     - as signoff-lane-3 and signoff-timc-5 (record check passed)
     - 0
     - as signoff-lane-3 and signoff-timc-5
     - as signoff-lane-3 and signoff-timc-5
     - 0
     - as signoff-lane-3 and signoff-timc-5
     - release-1.rst
   * - checks-4
     - both
     - views' derate; top sign-off again (signoff-timc-6, SIGNOFF PASS) and own checks, 10 passed
     - 0 (worst slack +54.0, func at SS)
     - 0
     - +10.2 ps (FF)
     - as signoff-timc-5
     - 0
     - as signoff-timc-5
     - checks-4.rst
   * - release-2
     - both
     - make signoff RELEASE=1 and make handoff from a clean clone of 9042445, SIGNOFF PASS at both levels, own checks 10 passed
     - as signoff-lane-3 and signoff-timc-6 (record check passed)
     - 0
     - as signoff-lane-3 and signoff-timc-6
     - as signoff-lane-3 and signoff-timc-6
     - 0
     - as signoff-lane-3 and signoff-timc-6
     - release-2.rst
   * - timc-insertion-1
     - timc
     - clk_dac insertion traced by stage on the checks-2 and checks-3 layouts, clock-tree trials with swapped lane views
     - not judged
     - not judged
     - not judged
     - not judged
     - not judged
     - not judged
     - timc-insertion-1.rst
   * - release-review-1
     - both
     - review of release 1.0 without new layout: DRC coverage and cell counts, clock check fails on drivers without parasitics (passes), swap paths in flat timing (passes)
     - not judged
     - not judged
     - +6.76 ps (flat, FF, shadow to active coefficients in lane 0)
     - not judged
     - as signoff-lane-3 and signoff-timc-5 (deck on 36 of 45 and 106 of 528 windows)
     - not judged
     - release-review-1.rst
   * - timc-eco1-1
     - timc_eco1
     - release 1.1 functional ECO on the routed 1.0 top: 192 cells added, 96 removed, 0 moved, 608 nets rerouted; sign-off signoff-eco1-1, SIGNOFF PASS (lane signed off again as signoff-lane-4, PASS)
     - 0 (worst slack +54.0, func at SS)
     - 0
     - +10.2 ps (FF)
     - 0 (incremental route)
     - 0
     - 4,841.3 and 21,785.7 of macros
     - timc-eco1-1.rst
   * - checks-eco1-1
     - both, ECO's top
     - own checks on the ECO's top, 8 passed and 2 failed on the make include, both passed again after its fix; swap group and clock stages after the ECO
     - 0 (flat, worst slack +27.5, func at SS)
     - 0
     - +6.7 ps (flat, FF, inside lane 0)
     - not judged
     - not judged
     - not judged
     - checks-eco1-1.rst
   * - release-3
     - all three
     - make signoff RELEASE=1 from a clean clone of f7e50af: SIGNOFF PASS at lane, timc and timc_eco1, own checks 10 passed on the ECO's top; the report failed on the power runs' name, fixed in 6f161b4, then report and hand-off (32 files) in the same build
     - as signoff-lane-3, signoff-timc-6 and signoff-eco1-1 (record check passed)
     - 0
     - as signoff-eco1-1
     - as timc-eco1-1
     - 0
     - as signoff-eco1-1
     - release-3.rst
   * - release-4
     - all three
     - make signoff RELEASE=1 and make handoff from a clean clone of 6f161b4: SIGNOFF PASS at lane, timc and timc_eco1, own checks 10 passed on the ECO's top, report and hand-off (32 files)
     - as signoff-lane-3, signoff-timc-6 and signoff-eco1-1 (record check passed)
     - 0
     - as signoff-eco1-1
     - as timc-eco1-1
     - 0
     - as signoff-eco1-1
     - release-4.rst
   * - grade-first-1
     - all three
     - release 1.1's lane, ECO top and flat design timed at 888 ps per path group, and at 1000 ps as the check
     - -17.8 ps lane (rep_*), -2.0 ps top, -28.5 ps flat (func, SS)
     - 52, 1 and 9 failing endpoints
     - unchanged from 1.1
     - not judged
     - not judged
     - as 1.1
     - grade-first-1.rst
   * - lane9gs-1
     - lane_9gs
     - grade lane synthesized at 888 ps, stopped after the clock tree
     - -165.0 ps (clk_qtr, acc_tap to acc_data)
     - -8,309.3 ps
     - +16.7 ps (SS, flow)
     - not run
     - not run
     - 2,178.2 (60.1 %)
     - lane9gs-1.rst
   * - lane9gs-2
     - lane_9gs
     - grade lane with 1.1's netlist, threshold voltage first; sign-off signoff-lane9gs-1 (open only on the bench's sweep run)
     - 0 (worst slack +95.0, func at SS)
     - 0
     - +12.7 ps (FF)
     - 3 edges, free tracks
     - 0
     - 2,161.0 (59.6 %)
     - lane9gs-2.rst
   * - timc9gs-1
     - timc_9gs
     - grade top; clk_ring's chain links timed against edges a few ps apart; slow exception form; hold rounds lost
     - 0 (+29.6, func at SS)
     - 0
     - -38.1 ps (shift, SS)
     - not judged
     - not judged
     - not judged
     - timc9gs-1.rst
   * - timc9gs-2
     - timc_9gs
     - grade top with its hold rounds; chain's first link 0.3 ps short after shift hold buffers
     - -0.3 ps (check round, func at SS)
     - not judged
     - +12.6 ps (FF)
     - not judged
     - not judged
     - not judged
     - timc9gs-2.rst
   * - timc9gs-3
     - timc_9gs
     - chain ports at half the period; sign-off's constrained check failed clk_ring's cut chain links; own checks checks-9gs-2, 11 passed
     - 0 (slack check passed)
     - 0
     - passed
     - not judged
     - not judged
     - not judged
     - timc9gs-3.rst
   * - timc9gs-4
     - timc_9gs
     - grade top with clk_ring's chain links bounded; sign-off signoff-timc9gs-2 (open only on the sweep run, levels failed on the lane's run), own checks checks-9gs-3, 11 passed
     - 0 (worst slack +51.2, func at SS)
     - 0
     - +12.0 ps (FF)
     - 2 edges, free tracks
     - 0
     - 4,924.4
     - timc9gs-4.rst
   * - grade-bench-1
     - both grade levels
     - the locked bench's sweep run at 1.0, 0.95, 0.9 and 0.888 ns
     - not judged
     - not judged
     - not judged
     - not judged
     - not judged
     - not judged
     - grade-bench-1.rst
   * - grade-dropin-1
     - both grade levels
     - sign-off's frozen check and the own drop-in check on a copy of the grade lane's DEF with win_data[0] moved one track: both failed, and both passed on the real layouts
     - not judged
     - not judged
     - not judged
     - not judged
     - not judged
     - not judged
     - grade-dropin-1.rst
   * - ci-5
     - all five
     - make ci from a clean clone of 1a66525, with the grade's steps, 914 s
     - not judged
     - not judged
     - not judged
     - not judged
     - not judged
     - not judged
     - ci-5.rst
   * - release-5
     - all five
     - make signoff RELEASE=1 from a clean clone of f6aab04: cut off when its machine stopped, no result
     - not judged
     - not judged
     - not judged
     - not judged
     - not judged
     - not judged
     - none
   * - release-6
     - all five
     - make signoff RELEASE=1 and make handoff from a clean clone of 39968e7, 159 minutes: SIGNOFF PASS at lane, timc and timc_eco1, own checks 10 passed on the ECO's top; SIGNOFF FAIL at lane_9gs and timc_9gs (sweep run and what needs it, the top's levels and power record), own checks 11 passed on the grade's top; both reports and hand-offs (32 files each)
     - +94.2 lane, +54.0 timc_eco1, +95.0 lane_9gs, +51.2 timc_9gs (func, SS)
     - 0
     - +13.6, +10.2, +12.7, +12.0 (FF)
     - as lane9gs-2 and timc9gs-4
     - 0
     - as signoff-lane-3, timc-eco1-1, lane9gs-2, timc9gs-4
     - release-6.rst
   * - so-timc9gs-record
     - timc_9gs
     - sign-off's power check with --record on release-6's build: 75.356 mW with each lane at its own run's 7.859 mW, written to runs/signoff.csv; so-timc9gs-record2, --only power,record with the renewed file: record 2 of 2 passed
     - not judged
     - not judged
     - not judged
     - not judged
     - not judged
     - not judged
     - release-6.rst
   * - grade-levels-1
     - both grade levels and flat
     - make grade-levels on release-6's layouts: each level against flat timing on the same endpoints, both modes at SS and FF
     - +95.0 lane, +51.2 top, +27.3 flat (func, SS)
     - 0
     - +12.7 lane, +12.0 top, +9.0 flat (FF)
     - not judged
     - not judged
     - as release-6
     - grade-levels-1.rst
   * - grade-bench-2
     - timc_9gs's bench
     - a probe above the locked bench, the sweep test at 1.0, 0.95, 0.9 and 0.888 ns: clk_half rises in clk_obs's high phase where it passes and its low phase where it fails
     - not judged
     - not judged
     - not judged
     - not judged
     - not judged
     - not judged
     - grade-bench-2.rst
   * - ci-6
     - all five
     - make ci from a clean clone of fa94ebd, one stream of sign-off design checks beside the flow: 18 passed, 1,355 s, partly beside release-6
     - not judged
     - not judged
     - not judged
     - not judged
     - not judged
     - not judged
     - ci-8.rst
   * - ci-7
     - all five
     - the same run alone: 18 passed, 1,385 s, all in the design stream
     - not judged
     - not judged
     - not judged
     - not judged
     - not judged
     - not judged
     - ci-8.rst
   * - ci-8
     - all five
     - make ci from a clean clone of acac69a, the design checks in two streams beside the flow: 18 passed, 0 failed, 964 s
     - not judged
     - not judged
     - not judged
     - not judged
     - not judged
     - not judged
     - ci-8.rst
   * - bench-phase-1
     - timc_eco1, lane_9gs, timc_9gs
     - sign-off's bench, coverage, mutant, gate-level and fault checks of the corrected bench (three versions) on release-6's build: lags 0, -2, -4, -2 at the four phases at 1.0 and 0.888 ns; fault caught at all three levels; mutants 26, 100 and 3 answered with new blocks
     - as release-6
     - as release-6
     - as release-6
     - not judged
     - not judged
     - not judged
     - bench-phase-1.rst
   * - release-7
     - all five
     - clean rebuild of 735888e with the release bars: SIGNOFF PASS at lane, timc, timc_eco1, lane_9gs and timc_9gs; own checks 10 and 11 passed; grade report passed, release 1.1 report failed (power windows 21 ns apart), make signoff exit 2; hand-off 32 and 32 files
     - +54.0 (timc_eco1), +51.2 (timc_9gs)
     - 0
     - +10.2 (timc_eco1, FF), +12.0 (timc_9gs, FF)
     - as release-6
     - 0
     - as release-6
     - release-7.rst
   * - ci-9
     - all five
     - make ci from a clean clone of 735888e, the corrected bench on timc_eco1: 19 passed, 0 failed, 1,149 s, partly beside release-7's last checks
     - not judged
     - not judged
     - not judged
     - not judged
     - not judged
     - not judged
     - ci-9.rst
   * - report-window-1
     - timc_eco1 and lane (report)
     - the cross-ratio and idle report's window comparison by test, figure names and length, on release-7's tables and on copies with a window of another length and another test: passes, fails, fails
     - not judged
     - not judged
     - not judged
     - not judged
     - not judged
     - not judged
     - report-window-1.rst
   * - recovery-1
     - lane_9gs, timc_9gs
     - leakage recovery on release-7's layouts: 4,293 lane and 4,462 top swaps, every guard held (141,038 and 176,696), probe failed as it must; lane_9gs SIGNOFF PASS, top's slack, power, bench and frozen passed; records renewed; grade SS leakage 1,809 to 709 uW
     - +64.5 (lane_9gs), +51.1 (timc_9gs)
     - 0
     - +12.7 (lane_9gs, FF), +12.0 (timc_9gs, FF)
     - as release-6
     - 0 (lane_9gs)
     - as release-6
     - recovery-1.rst
   * - release-8
     - all five
     - clean rebuild of f52319f with the release bars and the lock compared: recovery of the grade (571 s lane, 1,163 s top, the layouts of recovery-1), SIGNOFF PASS at lane, timc, timc_eco1, lane_9gs and timc_9gs; own checks 10 and 11 passed; both reports passed; make signoff and make handoff exit 0, 175 minutes; hand-off 32 and 34 files
     - +54.0 (timc_eco1), +51.1 (timc_9gs)
     - 0
     - +10.2 (timc_eco1, FF), +12.0 (timc_9gs, FF)
     - as release-6
     - 0
     - as release-6
     - release-8.rst
   * - ci-10
     - all five
     - make ci from a clean clone of 41c08f7 (the code of f52319f): 19 passed, 0 failed, 931 s
     - not judged
     - not judged
     - not judged
     - not judged
     - not judged
     - not judged
     - ci-10.rst
