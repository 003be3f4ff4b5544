release-7: clean rebuild of release 1.3 at commit 735888e
=========================================================

A fresh clone of commit 735888e, with ``build/`` linked to an empty folder, ran

::

    make signoff THREADS=8 RELEASE=1 RUN=release-7
    make handoff RUN=release-7

``make signoff`` built release 1.0 and applied the release 1.1 ECO, and it built the grade's two
levels. It applied the bench patches (``make bench-src``). It then ran the sign-off command with the
release bars on all five levels, one at a time, the own checks on both tops and both reports. It
took 210 minutes and ended with exit status 2. All five sign-off runs passed and every own check
passed. The failure came from the last step, release 1.1's cross-ratio and idle report (section 4).
``make handoff`` then passed.

1. Sign-off
-----------

::

    PASS  record       25 of 25 items passed
    SIGNOFF PASS lane: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
    PASS  record       26 of 26 items passed
    SIGNOFF PASS timc: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    PASS  frozen       6 of 6 items passed
    PASS  goals        8 of 8 items passed
    PASS  faults       1 of 1 items passed
    PASS  record       26 of 26 items passed
    SIGNOFF PASS timc_eco1: 31 passed; not applicable: lock, antenna, rebuilt

    PASS  frozen       3 of 3 items passed
    PASS  faults       1 of 1 items passed
    PASS  record       25 of 25 items passed
    SIGNOFF PASS lane_9gs: 29 passed; not applicable: lock, macros, antenna, rebuilt, levels
    PASS  frozen       3 of 3 items passed
    PASS  levels       1 of 1 items passed
    PASS  faults       1 of 1 items passed
    PASS  record       26 of 26 items passed
    SIGNOFF PASS timc_9gs: 31 passed; not applicable: lock, antenna, rebuilt

Every level gives SIGNOFF PASS with the release bars, and ``signoff/pending`` has no rows. The
faults check ran the other-phase lag fault at the three levels that build the corrected bench, and
each was caught by the sweep run. The lock check had nothing to compare in the clone, as in the
earlier clean runs.

The record checks passed at every level on the records of commit 735888e, which answers review
point R12-2. Compared with release-6, the figures below moved. All of them are within the record
check's 2 %, and all come from the bench's reset release, which now comes after a fixed 129 clk_dac
edges:

- the bench's time marks at the grade, 9.7 to 9.8 ns later (22,597.8 to 22,607.6 ns at the
  workload's start), and at ``timc_eco1``, 21 ns later (22,781 to 22,802 ns), with the adaptation run's starting
  mismatch at -31.1 dB against -31.0 dB;
- the lane's power at full load, 7.859 to 7.888 mW (0.4 %);
- the grade top's, 75.356 to 75.469 mW (0.15 %);
- at ``timc_eco1``, 68.876 to 68.879 mW.

The slack of every mode and corner, the areas, DRC, LVS, IR drop and the clock figures are equal to
release-6's at all five levels.

2. Slack by mode and corner
---------------------------

Worst setup and hold slack in ps, from each level's sign-off report. They are equal to release-6's.

.. list-table::
   :header-rows: 1

   * - Level
     - func SS
     - func TT
     - func FF
     - shift SS
     - shift TT
     - shift FF
   * - lane
     - +94.2 / +35.1
     - +255.6 / +20.3
     - +296.6 / +13.6
     - +1,382.1 / +35.1
     - +1,475.6 / +20.3
     - +1,516.6 / +13.6
   * - lane_9gs
     - +95.0 / +37.8
     - +207.3 / +20.9
     - +237.0 / +12.7
     - +1,438.4 / +37.8
     - +1,511.3 / +20.9
     - +1,548.3 / +12.7
   * - timc_eco1
     - +54.0 / +29.3
     - +166.0 / +16.5
     - +232.7 / +10.2
     - +5,144.3 / +29.2
     - +5,343.7 / +16.5
     - +5,424.0 / +10.2
   * - timc_9gs
     - +51.2 / +32.4
     - +149.1 / +19.1
     - +188.0 / +12.0
     - +5,049.5 / +18.4
     - +5,282.5 / +14.8
     - +5,413.0 / +12.0

The 1.0 top (``timc``) gives +54.0 / +29.3 at func SS and +233.0 / +10.2 at func FF.

3. Coverage and mutants
-----------------------

.. list-table::
   :header-rows: 1

   * - Level
     - Bench
     - Lines, branches
     - Mutants, all and control
   * - ``lane``
     - release 1.0's
     - 100 %, 95.5 %
     - 93.3 %, 80.0 %
   * - ``timc``
     - release 1.0's
     - 98.5 %, 98.0 %
     - 93.3 %, 95.0 %
   * - ``timc_eco1``
     - release 1.3's
     - 98.5 %, 98.1 %
     - 93.3 %, 95.0 %
   * - ``lane_9gs``
     - release 1.3's
     - 100 %, 95.5 %
     - 93.3 %, 80.0 % by the top bench alone, which binds at a release
   * - ``timc_9gs``
     - release 1.3's
     - 98.5 %, 98.1 %
     - 93.3 %, 95.0 %

Release 1.1's bench gave 98.5 %, 98.1 % and 93.3 %, 95 % at ``timc_eco1`` (signoff-eco1-1). The
grade had no figure in release-6. The survivors are those that bench-phase-1 lists.

4. Own checks and reports
-------------------------

On release 1.1's top (``make checks ECO=1``), floorplan, slvt, clocks, flat, lane-model, scan-lane,
scan-timc, reset-lane, reset-timc and power passed: ``10 passed, 0 failed``. On the grade's top
(``make checks GRADE=1``), the same ten and drop-in passed: ``11 passed, 0 failed``.

The grade's figures are those of release-6, apart from the standard cells' power at full load
(39.35 mW against 39.24 mW, since the bench's window moved):

::

    PASS  flat/func/slow/setup         WNS 27.31 ps, TNS 0.00 ps, 0 of 25468 endpoints failing
    PASS  flat/func/fast/hold          WNS 8.96 ps, TNS 0.00 ps, 0 of 25175 endpoints failing
    PASS  flat/shift/slow/setup        WNS 4989.66 ps, TNS 0.00 ps, 0 of 25187 endpoints failing
    PASS  flat/shift/slow/hold         WNS 17.60 ps, TNS 0.00 ps, 0 of 25177 endpoints failing
    PASS  flat/shift/fast/hold         WNS 8.97 ps, TNS 0.00 ps, 0 of 25177 endpoints failing
    PASS  clocks/timc/slow/clk_dac/insertion_signoff_rc insertion at the top's flops on sign-off's extraction 326.05 ps limit 340 ps, 326.15 ps on the router's
    PASS  slvt/design  13.32% SLVT (12324 of 92504 cells, 4 lanes and the top) limit 28%
    PASS  power/design  muted 1.8054 mW of full 39.3500 mW is 4.6% limit 15%  (the top and four times lane 0)
    INFO  power/timc_9gs  muted 1.5104 mW of full 7.7970 mW is 19.4% limit 15%  (windows of 2664.0 and 4466.6 ns)
    PASS  utilization            58.0% of 3625.9 um2, setting 58, target 58 +/- 3
    INFO  utilization_final      59.6% of 3625.9 um2 after hold repair (2161.0 um2 of cells, +57.7 um2 since placement)
    PASS  scan/timc/registers  0 of 12169 registers on no chain (limit 0)
    PASS  drop-in/timc_9gs/grid          1638 wires and vias of the special nets on M8 and M9, as the reference's

The grade's report passed (``PASS  report  doc/cross_ratio_9gs.rst written for release-7``).
Release 1.1's report failed:

::

    FAIL  report  the timc workload window differs from the lane's
    FAIL  report  the timc mute window differs from the lane's
    FAIL  report  doc/cross_ratio.rst written for release-7

**This is a miss of release 1.3, and it made ``make signoff`` exit 2.** The report's idle ratio adds
the top's power to four times the lane's, and it requires both to come from the same bench windows.
Release 1.3 gives ``timc_eco1`` the corrected bench, but ``lane`` keeps release 1.0's bench. The
windows therefore have the same length, 5,030 ns for the workload and 3,000 ns for the mute, but
start 21 ns apart: 22,781 ns for the lane against 22,802 ns for the top, since the corrected bench
releases ``rst_dac_n`` after a fixed 129 clk_dac edges. The own power check, which makes the same
sum, passed: muted 4.0 % of the whole design.

The change that would close it has not been made or run. One way is to take the release 1.1
report's lane power from a run of the lane under the corrected bench. The other is to compare the
windows by their test, marks and length rather than by their start times, and to state the offset
in the report. Both reports are committed from this run, and release 1.1's lists the two misses in
its own text.

5. Hand-off
-----------

::

    PASS  handoff  32 files in build/handoff/8gs, listed in MANIFEST.tsv
    PASS  handoff  32 files in build/handoff/9gs, listed in MANIFEST.tsv

The manifests name "release 1.3, 8 GS/s product (the layouts of release 1.1), commit 735888e, run
release-7" and "release 1.3, 9 GS/s grade (the layouts of release 1.2), commit 735888e, run
release-7".

6. Outcome
----------

The sign-off command gives SIGNOFF PASS at all five levels of commit 735888e with the release
bars. Every own check passes on both tops, and the record check passes on the commit's own
records. Both products are therefore signed off. The grade's sign-off passes with the corrected
bench, and release 1.1's levels pass again.

``make signoff`` did not end cleanly. Release 1.1's generated report failed its window comparison,
as section 4 describes, and that stays open. No clean rebuild of a later commit was made.
