=============================
Wollongong-TIMC Release Notes
=============================

1. Releases
===========

Wollongong-TIMC is the mismatch precorrector of one transmitter, placed between the digital
upconverter and an eight-way time-interleaved DAC and delivered as one hard block in ASAP7. A
release is a commit from which a clean clone, with an empty build folder, rebuilds every level to
GDS and views and passes the sign-off command with the release bars and every own check. The
releases are listed below.

.. list-table::
   :header-rows: 1

   * - Release
     - Commit
     - Clean rebuild
     - clk_dac
     - DAC rate
     - State
   * - 1.0
     - 9042445
     - release-2
     - 1.0 ns
     - 8 GS/s
     - signed off
   * - 1.1
     - 6f161b4
     - release-4
     - 1.0 ns
     - 8 GS/s
     - signed off
   * - 1.2
     - 39968e7
     - release-6
     - 1.0 ns (release 1.1) and 0.888 ns (9 GS/s grade)
     - 8 GS/s and 9 GS/s
     - release 1.1 signed off again; the 9 GS/s grade not signed off (section 4.2)
   * - 1.3
     - 735888e
     - release-7
     - 1.0 ns (8 GS/s product) and 0.888 ns (9 GS/s grade)
     - 8 GS/s and 9 GS/s
     - both products signed off; release 1.1's generated report fails (section 5.3)
   * - 1.4
     - f52319f
     - release-8
     - 1.0 ns (8 GS/s product) and 0.888 ns (9 GS/s grade)
     - 8 GS/s and 9 GS/s
     - both products signed off, ``make signoff`` exits 0

Each release stays buildable from its own commit.

2. Release 1.0
==============

Release 1.0 is commit 9042445. Its clean rebuild, run release-2, gave SIGNOFF PASS with the release
bars at both levels (``lane`` and ``timc``) and passed all ten own checks. Its hand-off is described
in that run's record.

3. Release 1.1
==============

Release 1.1 is commit 6f161b4. A clean clone of it rebuilt release 1.0 to GDS and views, applied the
release 1.1 ECO to the routed 1.0 top, and ran the sign-off command with the release bars at all
three levels (``lane``, ``timc`` and the ECO's top, ``timc_eco1``), the ten own checks on the ECO's
top and the report, and then collected the hand-off (``make signoff THREADS=8 RELEASE=1
RUN=release-4`` and ``make handoff RUN=release-4``, run release-4). Every level gave SIGNOFF PASS and
all ten own checks passed. The earlier clean run of f7e50af (release-3) passed every sign-off and
check too and stopped at the report, whose fix is 6f161b4.

3.1 Changes
-----------

The changes from release 1.0 are described below.

The coefficient swap can be held to a muted slot. ``MODE`` bit 1, ``SWAP_IN_MUTE`` (reset 0), holds
every swap until no capture, replay or update runs and then pulses it in the first clk_dac cycle
after ten cycles of ``in_valid`` low, so that a TDD burst is corrected with one set throughout. While
a swap is held, captures are ignored and counted, commits and loads wait behind it without blocking
stores, and the swap clears the sweep as it takes effect. ``STATUS`` bit 3 shows a swap waiting, and
``ID`` reads 0x7C02. With the bit clear the block behaves exactly as 1.0. The rules are given in the
Wollongong-TIMC Specification, section 4.6, and in the Wollongong-TIMC Interface and Register Map,
sections 7 to 10.

The change is a functional ECO, not a new layout. The RTL and testbench changes are patches in
``eco/`` on the frozen 1.0 sources. The patched top is synthesized, its changed cones are patched
into the routed 1.0 netlist, and only the new cells are placed and routed (run timc-eco1-1): 192
cells added, 96 removed, none moved, 608 nets rerouted. The lanes, SRAMs, outline, pins, power grid
and clock trees are 1.0's, and the level ``timc_eco1`` checks that against the 1.0 database.

For integration the boundary is unchanged and the register map changed, as the Wollongong-TIMC
Integration Notes, section 12, describe.

3.2 Sources
-----------

The 1.0 RTL (``rtl/``, with the SRAM models in ``macros/``) was frozen in run rtl-freeze-1 and is
locked. Release 1.1 changes it only through the patches in ``eco/``. One change was made to it
before 1.0, with a report as its reason: clock gates on the capture's control and on the register
file, which the muted-power breakdown of run timc-mute-1 found clocked in mute for no functional
reason.

3.3 Closed and open
-------------------

Release 1.1 closed the held swap and its review findings (ECO-1 to ECO-7 of the Wollongong-TIMC
Design Review) and the release 1.0 review's points RR-1 to RR-5: DRC coverage stated, cell counts
defined, unannotated drivers failing the clock check, the insertion rise traced, and the swap group
timed before and after the ECO.

The points left open on release 1.1 are listed below.

.. list-table::
   :header-rows: 1

   * - Point
     - Figure
     - Run
   * - top's clk_dac insertion at SS
     - 344.0 ps with the flow's extraction and 349.97 ps with sign-off's, against 350 ps. The lanes'
       views account for it, and recovery needs a new layout.
     - checks-eco1-1, timc-insertion-1
   * - flat hold inside the lanes at the coefficient swap
     - +6.7 ps at FF, on the lanes' shadow-to-active paths, where the top brings clk_qtr to the
       lanes' pins 12 to 13 ps before clk_dac
     - checks-eco1-1
   * - lane's global route
     - two edges over the adjusted capacity
     - signoff-lane-3
   * - size of the netlist patch
     - 192 cells against the plan's estimate of under a hundred, because the read-data mux is
       copied rather than corrected
     - timc-eco1-1
   * - scan of the ECO's registers
     - the 12 new registers are on no chain, and the stuck-at faults that only they control or
       observe are neither covered nor counted
     - checks-eco1-1

The narrowest margins of release 1.1 are the top's clk_dac insertion at SS, hold at FF at the top
(+10.2 ps, on a scan input of the register file) and hold inside the lanes in flat timing (+6.7 ps
at FF). The ECO changed none of them (checks-eco1-1). The registers that the test program does not
reach are listed in the Wollongong-TIMC Integration Notes, section 12.

4. Release 1.2
==============

Release 1.2 adds a second product, a 9 GS/s speed grade of the same block, for a transmitter whose
DAC runs at 9 GS/s. clk_dac runs at 0.888 ns and each cycle still carries eight samples. The grade
is a new implementation of release 1.1's RTL and testbench (the 1.0 sources with the patches in
``eco/``), with its own synthesis and layout, and its constraints are those of release 1.1 at the
grade's period. It is a drop-in replacement for the release 1.1 block: the lane and the top keep the
1.0 outlines, the pins in the same places and order, the SRAM placement and the power grid. Release
1.1 stays as it is and is still built and signed off. The grade is defined in the Wollongong-TIMC
Specification, section 10, and its views in the Wollongong-TIMC Integration Notes, section 13.

The grade is judged by sign-off at two levels of its own, listed below with their build and hand-off
folders.

.. list-table::
   :header-rows: 1

   * - Level
     - Design
     - Build folder
     - Hand-off folder
   * - ``lane_9gs``
     - ``timc_lane`` at the grade's period
     - ``build/lane_9gs``
     - ``build/handoff/9gs``
   * - ``timc_9gs``
     - ``timc`` with the release 1.1 function, on the views of ``lane_9gs``
     - ``build/timc_9gs``
     - ``build/handoff/9gs``

Release 1.1's views are collected in ``build/handoff/8gs``. Each hand-off folder has its own
manifest naming the release and the commit.

Release 1.2 is commit 39968e7. A clean clone of it ran ``make signoff THREADS=8 RELEASE=1
RUN=release-6`` and ``make handoff RUN=release-6`` (run release-6, 159 minutes). ``lane``, ``timc``
and ``timc_eco1`` gave SIGNOFF PASS with the release bars, and the ten own checks passed on release
1.1's top. ``lane_9gs`` and ``timc_9gs`` gave SIGNOFF FAIL, on the items of section 4.2, and the
eleven own checks passed on the grade's top. Both reports were written and both hand-off folders
collected. The grade is therefore not signed off, and release 1.1 stays the signed-off product.

4.1 Results
-----------

The figures of the grade's layouts are listed below against release 1.1. The grade's lane is run
lane9gs-2 and its top run timc9gs-4.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - 9 GS/s grade
     - Run
   * - setup and hold of the lane
     - +94.2 ps setup (func, SS), +13.6 ps hold (FF)
     - +95.0 ps setup (func, SS), +12.7 ps hold (FF)
     - signoff-lane-3, signoff-lane9gs-1
   * - setup and hold of the top on the lanes' views
     - +54.0 ps setup (func, SS), +10.2 ps hold (FF)
     - +51.2 ps setup (func, SS), +12.0 ps hold (FF)
     - signoff-eco1-1, signoff-timc9gs-2
   * - flat setup and hold, both modes at SS and FF
     - +27.5 ps setup (func, SS), +6.7 ps hold (FF)
     - +27.3 ps setup (func, SS), +9.0 ps hold (FF)
     - checks-eco1-1, checks-9gs-3
   * - a level's slack over flat slack at the same endpoints, largest
     - not measured endpoint by endpoint
     - lane 19.9 ps setup and 14.9 ps hold; top 41.7 ps setup at the scan-out ports
     - grade-levels-1
   * - worst deficit of the release 1.1 layouts at 0.888 ns
     -
     - lane -17.8 ps (``rep_*``), top -2.0 ps (chain port), flat -28.5 ps (chain port)
     - grade-first-1
   * - top's clk_dac insertion, flow's and sign-off's extraction
     - 344.0 ps, 349.97 ps
     - 326.1 ps, 326.05 ps
     - checks-eco1-1, checks-9gs-3
   * - lane utilization, placed and after hold repair
     - 57.7 %, 58.7 %
     - 58.0 %, 59.6 %
     - checks-3, signoff-lane-3, checks-9gs-3
   * - SLVT share of cells
     - 3.86 % of the whole design
     - 13.32 % of the whole design (lane 16.73 %, top 8.22 %)
     - checks-eco1-1, checks-9gs-3
   * - muted standard-cell power
     - 4.0 % of the whole design
     - 4.6 % of the whole design (top's own 19.4 %)
     - checks-eco1-1, checks-9gs-3
   * - power at full load (TT)
     - 68.9 mW with lanes and SRAMs
     - lane 7.86 mW, top 75.4 mW with lanes and SRAMs, standard cells of the whole design 39.2 mW
     - signoff-eco1-1, signoff-lane9gs-1, release-6, checks-9gs-3
   * - static IR drop, lane and top
     - 0.132 %, 1.46 %
     - 0.163 %, 1.54 % (the top with the lanes' power)
     - signoff-lane-3, signoff-eco1-1, signoff-lane9gs-1, release-6
   * - drop-in against release 1.1 (outline, pins and their order, SRAM placement, supply pins)
     -
     - equal at both levels
     - checks-9gs-3, signoff-lane9gs-1, signoff-timc9gs-2
   * - registers on the scan chains
     - every register but the 12 of the ECO and the 20 reset synchronizer flops
     - every register but the 20 reset synchronizer flops, which have no scan twin
     - checks-eco1-1, checks-9gs-3
   * - CI time
     - 1,202 s
     - 964 s with the grade's steps, in three streams
     - ci-8

4.2 Open items of the grade
---------------------------

This section describes release 1.2 as it was. Release 1.3 closes its sweep items and the record
item with a corrected bench and a clean rebuild (section 5).

In release 1.2 the grade is not signed off. The locked testbench's sweep test expects ``LAST_RESULT`` to read
0x0000 after its second block, an accepted block at lag 0, and at 0.888 ns it reads 0x00e0, an
accepted block at lag -2, which the bench's own block check allows. The lag follows the phase of
the clock dividers at the bench's reset release, which is timed on clk_ring, and the same bench
passes at 1.0 and 0.9 ns and fails at 0.888 and 0.95 ns (grade-bench-1). A probe above the bench
traced it to the number of clk_dac edges before the bench releases ``rst_dac_n``, which sets whether
clk_half rises in the high or the low phase of clk_obs (grade-bench-2). The change that would close
the item is in the bench, not the RTL. The bench and the RTL are
locked, so the run is listed in ``signoff/pending`` at both grade levels, with the gate-level runs
of the same test and the coverage and mutant checks, which need every run to pass and give no
figure at the grade.

Because the lane's own sign-off does not pass, the top's check of hardened levels fails. The top's
power and IR drop checks count each lane with the 7.86 mW of the lane's own run and pass: 75.4 mW
and 1.54 % (release-6). The top's run in timc9gs-4 had counted the lanes only by their Liberty
views, 43.9 mW, and that was the recorded figure at commit 39968e7, so release-6's record check at
the top failed on it. Commit b57df16 renews it from release-6's build.

Sign-off reads the top's scan-out ports on the lanes' views up to 41.7 ps kinder than flat timing,
because the timers place the port budget's reference apart there; flat timing closes them at
+27.3 ps. Inside the lanes, the lane alone reads at most 19.9 ps (setup) and 14.9 ps (hold) kinder
than flat timing (grade-levels-1).

4.3 Release 1.1 review
----------------------

The review of release 1.1 found four points (R11-1 to R11-4 of the Wollongong-TIMC Design Review).
Their outcome is given there.

5. Release 1.3
==============

Release 1.3 corrects release 1.1's testbench in one place and the Wollongong-TIMC Specification,
section 4.1, in one place. It signs off both products with the corrected bench and changes no RTL
and no layout. The layouts are release 1.2's, rebuilt from the same committed files.

5.1 The bench correction
------------------------

Release 1.1's bench released ``rst_dac_n`` after a fixed number of clk_ring cycles. clk_ring does
not scale with ``+period_ns``, so the parity of the clk_dac edges before the release changed with
the period. That parity sets the phase of clk_half against the bench's free-running clk_obs.

The sweep test checked ``LAST_RESULT`` against 0x0000 (accepted at lag 0) after its second block.
That holds at one phase only: at 0.888 ns the design reported lag -2, which is right for the
grade's phase (runs grade-bench-1 and grade-bench-2). Every other lag check in the bench accepted
any lag from -2 to 2, so a lag wrong by one or two steps would have passed. Release 1.1's bench also
ran clk_obs at one phase against clk_dac only, so the capture crossing and its trigger synchronizer
were tried at one phase of an asynchronous clock.

Section 4.1 gave the residue of the lag modulo 4 as set by the observation path's delay alone. It
missed the divider phase.

The locked files stay as they are: ``tb/``, ``tests/cases/`` and the two patches of ``eco/``. The
correction is the bench patch ``patches/30-tb-phase-exact-lag.patch``, applied after release 1.1's
(``patches/README.rst``). Its changes:

- ``rst_dac_n`` rises after a fixed number of clk_dac cycles. ``+divider_parity`` and
  ``+obs_offset`` set the divider phase and clk_obs's offset; their defaults give release 1.1's
  phase at 1.0 ns. An offset within 10 % of a period of a clk_dac edge fails the run.
- Every lag check is exact. The bench derives each block's lag from its plant's delay, ``DELAY``
  and the phase it set, never from the design's answer.
- The sweep test runs at four phases, 0.5 clk_dac periods apart over one clk_half period, in one
  run, since the bench already has sign-off's limit of twelve runs.
- Three blocks were added to answer mutants that release 1.1's runs had caught at 1.0 ns only by
  chance of data:
  - a silent block;
  - a shorter tone in the sweep test;
  - a clean sweep at ``MU`` 0 in the resets test.
- A fault patch (``patches/faults/other-phase-lag.patch``) makes the bench expect the other
  phase's lag. It is a ``[[fault]]`` of the three levels, and the sweep run fails on it.

Section 4.1 now derives a block's lag as ``k = 4 DELAY + 2 floor(x - tau)``:

- ``x`` is the time from the trigger's clk_half edge to the next rising edge of clk_obs;
- ``tau`` is the observation path's delay.

For a given path the lag takes one of three values two steps apart, and one ``DELAY`` setting
keeps them off the search's edges for every residue.

The sweep found every lag of the formula at both periods: 0, -2, -4 and -2 at the four phases
(bench-phase-1). The old constant check fails at three of the four phases, and the exact check
passes at all four. No phase showed a fault of the design, so no item was raised against the RTL.

``timc_eco1``, ``lane_9gs`` and ``timc_9gs`` build the corrected bench. Release 1.0's levels
``lane`` and ``timc`` keep their released bench in ``tb/``, so their sign-off is that of release 1.0.

5.2 Sign-off and release
------------------------

Release 1.3 is commit 735888e. A clean clone of it, with an empty build folder, ran ``make signoff
THREADS=8 RELEASE=1 RUN=release-7`` and ``make handoff RUN=release-7`` (run release-7). The sign-off
command gave SIGNOFF PASS with the release bars at ``lane``, ``timc``, ``timc_eco1``, ``lane_9gs``
and ``timc_9gs``, the faults check caught the other-phase fault at the three levels that build the
corrected bench, the own checks passed on both tops (10 and 11), the record checks passed on the
commit's own records, and both hand-off folders were collected. ``make signoff`` nevertheless
exited 2: release 1.1's cross-ratio and idle report failed its comparison of the power windows,
because the top runs the corrected bench and the lane release 1.0's, whose windows start 21 ns
apart (run record release-7, section 4). That item stays open. The slack, area, DRC, LVS, IR-drop
and clock figures equal release-6's at all five levels; the bench's time marks and the power
figures moved by under 0.5 %. CI took 1,149 s (ci-9).

``signoff/pending`` has no rows. Coverage and mutants were measured for both products with the
corrected bench and are listed below beside release 1.1's (release-7, and release-4 for release
1.1's bench).

.. list-table::
   :header-rows: 1

   * - Level
     - Bench
     - Lines, branches
     - Mutants, all and control
     - Run
   * - ``lane`` (8 GS/s product)
     - release 1.0's
     - 100 %, 95.5 %
     - 93.3 %, 80.0 %
     - release-7
   * - ``timc_eco1`` (8 GS/s product)
     - release 1.1's
     - 98.5 %, 98.1 %
     - 93.3 %, 95.0 %
     - signoff-eco1-1
   * - ``timc_eco1`` (8 GS/s product)
     - release 1.3's
     - 98.5 %, 98.1 %
     - 93.3 %, 95.0 %
     - release-7
   * - ``lane_9gs`` (9 GS/s grade)
     - release 1.3's
     - 100 %, 95.5 %
     - 93.3 %, 80.0 % by the top bench alone, which binds at a release (100 %, 95.0 % with the
       lane's bench, cm3-lane_9gs)
     - release-7
   * - ``timc_9gs`` (9 GS/s grade)
     - release 1.3's
     - 98.5 %, 98.1 %
     - 93.3 %, 95.0 %
     - release-7

Release 1.2 gave no coverage or mutant figure for the grade. The survivors are the mutants that the
testbench's notes trace as unable to change an output. At the lanes there are also the clock-gate
enables that only the lane's own bench shows, as on release 1.1's lane. Three mutants that release
1.1's runs had caught at 1.0 ns only by the data were answered with the new blocks of section 5.1
(bench-phase-1).

5.3 Open items
--------------

Release 1.3 closes the grade's open items of release 1.2 (section 4.2) and review points R12-1 and
R12-2 of the Wollongong-TIMC Design Review. The points below stay open.

- Release 1.1's cross-ratio and idle report fails on power windows that start 21 ns apart between
  the top (corrected bench) and the lane (release 1.0's bench), so ``make signoff`` exits 2
  (release-7).

- The grade's lane has an SLVT share of 16.73 % with +95.0 ps of setup slack, against the repair
  aim of 60 ps (R12-3). This is noted for a later release, since release 1.3 changes no layout.
- Weakness G-1 stays as it is: sign-off's top figure reads the scan-out ports up to 41.7 ps kinder
  than flat timing, and flat timing closes at +27.3 ps (grade-levels-1).
- The bench's twelve runs take 58 to 66 s together, against sign-off's guidance of 40 s
  (bench-phase-1).
- Four mutants survive that the testbench's notes trace as unable to change an output
  (bench-phase-1).
- Release 1.1's open points of section 3.3 stay with the 8 GS/s product, and the grade's layout
  points of section 4.2 stay with the grade.

6. Release 1.4
==============

Release 1.4 recovers the 9 GS/s grade's standard-cell leakage on its routed layouts and closes
the one miss of release 1.3. The 8 GS/s product's layouts, RTL and bench are release 1.3's, and so
are the grade's function, outline, pins, placement, routing and clock network. The testbench is
release 1.3's, locked, with the bench patch and its fault.

6.1 Changes
-----------

- The leakage recovery of the Wollongong-TIMC Specification, section 10.10: a scripted stage on the
  grade's routed lane and then its top swaps cell masters from SLVT to LVT and from LVT to RVT
  within timing guards, and writes the recovered database, netlist, extraction, GDS and views
  beside the flow's (``tools/recovery.mk``, ``scripts/recovery.py``). Sign-off, the own checks and
  the hand-off of the grade read the recovered files.
- Each grade level's ``[frozen]`` table now starts at its release 1.3 database and keeps outline,
  pins, pin order, placement, clock tree, logic and every metal and via layer, with goals of no
  cell added, removed or moved and no net rerouted. The drop-in against release 1.1 is the own
  check ``drop-in``, as before.
- Release 1.1's cross-ratio and idle report compares the power windows of the top and the lane by
  test, figure names and length, and states their offset (run report-window-1).
- Bench patch ``patches/31-tb-readme-lag.patch`` corrects the lag formula in the bench's README.
- The records of ``lane_9gs``, ``timc_9gs`` and ``timc_eco1`` are renewed.

6.2 Results
-----------

The figures before and after the recovery are given below. They come from run recovery-1, on
release-7's layouts, and the clean rebuild release-8 gave the same layouts. The first two leakage
rows are the kit's Liberty summed over the placed cells, each at the mean of its leakage states, and
the next two sign-off's power analysis of the final netlists with their parasitics. SS at 0.63 V
and 100 C is the kit's only hot Liberty and slow silicon, so its figures are a lower bound of hot
leakage.

.. list-table::
   :header-rows: 1

   * - Figure
     - lane_9gs before
     - lane_9gs after
     - timc_9gs before
     - timc_9gs after
     - design before
     - design after
   * - RVT, LVT, SLVT share (%)
     - 61.0, 22.3, 16.7
     - 85.9, 10.5, 3.6
     - 85.3, 6.4, 8.2
     - 95.2, 3.1, 1.7
     - 70.8, 15.9, 13.3
     - 89.6, 7.6, 2.8
   * - standard-cell leakage at TT, Liberty (uW)
     - 44.7
     - 15.3
     - 92.1
     - 31.2
     - 271.0
     - 92.3
   * - standard-cell leakage at SS, Liberty (uW)
     - 299.0
     - 116.4
     - 613.3
     - 243.1
     - 1,809.4
     - 708.7
   * - leakage in the muted window at TT, sign-off's power analysis (mW)
     - 0.043
     - 0.015
     - 0.089
     - 0.029
     - 0.261
     - 0.087
   * - the same at SS (mW)
     - 0.304
     - 0.118
     - 0.630
     - 0.239
     - 1.845
     - 0.710
   * - muted ratio at TT and SS
     -
     -
     -
     -
     - 4.6 %, 9.5 %
     - 4.2 %, 6.4 %
   * - standard-cell power at full load, TT (mW)
     -
     -
     -
     -
     - 39.35
     - 38.67
   * - sign-off setup, func, SS (ps)
     - +95.0
     - +64.5
     - +51.2
     - +51.1
     -
     -
   * - sign-off hold, FF (ps)
     - +12.7
     - +12.7
     - +12.0
     - +12.0
     -
     -

The grade's whole design now leaks less than the 8 GS/s product's (761.0 uW at SS and 102.5 uW at
TT on release 1.1's layouts). Insertion delay, skew and the offsets between the synchronous clocks
read as in release 1.3. The stage's passes, the cells it kept at their threshold by group, the
slack of each timing view and group in the router's timer and the probe of its final check are in
run recovery-1.

6.3 Sign-off and release
------------------------

A fresh clone of commit f52319f rebuilt every level and recovered the grade's leakage in 175
minutes (run release-8). Its sign-off gave SIGNOFF PASS at all five levels with the release bars,
the lock check passing at each, and the record checks passed on the commit's records. Every own
check passed (10 on the 8 GS/s product, 11 on the grade), both reports passed, and ``make signoff``
and ``make handoff`` exited 0. The recovered DEFs are identical to those of recovery-1. The stage
took 571 s at the lane and 1,163 s at the top. The grade's frozen checks found 4,293 and 4,462
cells resized, and none added, removed or moved, and no net rerouted.

6.4 Open items
--------------

Release 1.4 closes review points R13-1, R13-2 and R13-4 and L-1 to L-6 of the Wollongong-TIMC
Design Review, and R12-3 with the recovery of the lane's SLVT cells. The points below stay open.

- The top's third pass of the recovery still left paths of the tap update under their 45 ps
  lane-pin guard after its tenth round and was given back whole, so the top's stage stopped after
  three passes with 626 SLVT cells left (recovery-1).
- The bench's twelve runs take 58 to 66 s together, against sign-off's guidance of 40 s (R13-3).
- Weakness G-1 stays as it is.
- Release 1.1's open points of section 3.3 stay with the 8 GS/s product, and the grade's layout
  points of section 4.2 stay with the grade.

7. DRC coverage
===============

DRC was run on part of each die. The sign-off command checks a die of more than 36 windows of about
10 um on a share of them that its seed draws. In signoff-lane-3 the lane's deck ran on 36 of its 45
windows (80 % of its area, leaving out nine windows on its north and south edges), and in
signoff-timc-5 the top's on 106 of its 528 (20 %), which cover 32 % of the area of the top's own
cells, 4 % of the placed lanes and 8 % of the SRAMs, of which only the pins are drawn. With the top's
windows over the four lanes, 85 % of the lane's layout was checked in at least one copy. No marker
lies outside the rules that stock blocks break, and markers in those rules are not judged
(release-review-1). On release 1.1's top the deck found 107,282 markers in those rules, against
107,166 on 1.0, and no other violation (timc-eco1-1).

8. Cell counts
==============

The plan expected about 26,000 cells a lane (Wollongong-TIMC Specification, section 1). Synthesis
gave 10,447 cells at six taps and 11,893 at seven (run lane-taps-1), so ``TAPS`` is 7, the nearest
within the accepted 4 to 7, and the lane is less than half the planned size. The specification's
planned size for sign-off is 24,000 cells a lane and 30,000 for the top's own logic. The lane
synthesizes to 11,790 cells and the top's own logic to 22,647 (signoff-lane-3, signoff-timc-5).

Sign-off's count for all levels, 69,789 cells, is that of the synthesized netlists less buffers and
ties, 22,641 of the top's own and 11,787 in each of the four lanes, and holds no cell that the layout
adds. Placed, a lane holds 13,534 cells and the top 36,190 of its own, so the whole design holds
90,326 placed cells with its clock trees and its hold and repair buffers, and 235,983 with the fill,
decap and tap cells as well, against the requirements' figure of about 119,000 placed cells
(release-review-1).
