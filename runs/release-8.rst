release-8: clean rebuild of release 1.4 at commit f52319f
=========================================================

A fresh clone of commit f52319f, with ``build/`` linked to an empty folder and the locked limits
beside it, ran

::

    make signoff THREADS=8 RELEASE=1 RUN=release-8
    make handoff RUN=release-8

``make signoff`` built release 1.0, applied the release 1.1 ECO and the bench patches, built the
grade's two levels and recovered their leakage (``make recovery``). It then ran the sign-off command
with the release bars on all five levels, one at a time, the own checks on both tops and both
reports. It ran from 23:09:50 to 02:05:10 (175 minutes) and exited 0. ``make handoff`` exited 0 six
seconds later.

1. Sign-off
-----------

::

    PASS  record       25 of 25 items passed
    SIGNOFF PASS lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    PASS  record       26 of 26 items passed
    SIGNOFF PASS timc: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    PASS  frozen       25 of 25 items passed
    PASS  goals        5 of 5 items passed
    PASS  faults       1 of 1 items passed
    PASS  record       25 of 25 items passed
    SIGNOFF PASS lane_9gs: 30 passed; not applicable: macros, antenna, rebuilt, levels
    PASS  frozen       6 of 6 items passed
    PASS  goals        8 of 8 items passed
    PASS  faults       1 of 1 items passed
    PASS  record       26 of 26 items passed
    SIGNOFF PASS timc_eco1: 32 passed; not applicable: antenna, rebuilt
    PASS  frozen       25 of 25 items passed
    PASS  levels       1 of 1 items passed
    PASS  goals        7 of 7 items passed
    PASS  faults       1 of 1 items passed
    PASS  record       26 of 26 items passed
    SIGNOFF PASS timc_9gs: 32 passed; not applicable: antenna, rebuilt

Every level gives SIGNOFF PASS with the release bars, and ``signoff/pending`` has no rows. The lock
check compared the project's limits with the locked ones at every level and passed (3 of 3 items),
where release-7's clone had nothing to compare. The record checks passed on the records of commit
f52319f. The grade's frozen checks found no cell added, removed or moved and no net rerouted, with
4,293 cells resized in the lane and 4,462 in the top, and outline, pins, pin order, placement, clock
tree, logic and every metal and via layer unchanged from release 1.3's databases.

2. Recovery
-----------

The lane's stage took 571 s and the top's 1,163 s, with the passes of run recovery-1: 3,832, 1,153,
243, 33, 4 and 0 swaps kept at the lane and 4,410, 1,666 and 0 at the top, whose third pass was given
back after ten rounds. The final checks passed::

    PASS  141038 guards in 8 sessions, 0 broken
    PASS  176696 guards in 8 sessions, 0 broken

The flow's layouts of release 1.3 and the recovered DEFs of both levels are identical to those of
recovery-1 (the same SHA-256), so every figure of that record holds for release 1.4. The top's flow
stages ran once in the log, before the lane's recovery, and no stage of the flow ran after it.

3. Slack by mode and corner
---------------------------

Worst setup and hold slack in ps, from each level's sign-off report. Where a figure moved from
release-7's, that figure is given in brackets. The 8 GS/s product's figures equal release-7's.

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
     - +1382.1 / +35.1
     - +1475.6 / +20.3
     - +1516.6 / +13.6
   * - timc
     - +54.0 / +29.3
     - +166.0 / +16.6
     - +233.0 / +10.2
     - +5145.0 / +27.1
     - +5343.5 / +16.6
     - +5424.5 / +10.2
   * - timc_eco1
     - +54.0 / +29.3
     - +166.0 / +16.5
     - +232.7 / +10.2
     - +5144.3 / +29.2
     - +5343.7 / +16.5
     - +5424.0 / +10.2
   * - lane_9gs
     - +64.5 / +37.8 (+95.0)
     - +178.2 / +20.9 (+207.3)
     - +233.7 / +12.7 (+237.0)
     - +1383.3 / +37.8 (+1438.4)
     - +1478.1 / +20.9 (+1511.3)
     - +1529.6 / +12.7 (+1548.3)
   * - timc_9gs
     - +51.1 / +32.4 (+51.2)
     - +135.4 / +19.1 (+149.1)
     - +176.3 / +12.0 (+188.0)
     - +5049.5 / +18.4
     - +5282.5 / +14.8
     - +5413.0 / +12.0

Hold did not move at any level, mode or corner. Power at full load (TT) is 7.764 mW at ``lane_9gs``
and 74.794 mW at ``timc_9gs``, IR drop 0.163 % and 1.544 %, and DRC found no violation, with
13,724 and 107,702 markers in the stock rules, as in release 1.3.

4. Own checks, reports and hand-off
-----------------------------------

::

    10 passed, 0 failed                                      (make checks ECO=1)
    PASS  report  doc/cross_ratio.rst written for release-8
    11 passed, 0 failed                                      (make checks GRADE=1)
    PASS  report  doc/cross_ratio_9gs.rst written for release-8
    PASS  handoff  32 files in build/handoff/8gs, listed in MANIFEST.tsv
    PASS  handoff  34 files in build/handoff/9gs, listed in MANIFEST.tsv

Release 1.1's report now passes its window comparison: the top's windows start 21.0 ns after the
lane's, with the same test, figures and length, and the idle ratio is 4.0 %. The grade's report
gives 4.2 % on the recovered layouts, and every group of paths between the synchronous clocks keeps
positive slack at both corners, the least setup slack at SS being +38.6 ps (the top's one path
from clk_half to clk_dac) and the least hold slack at FF +9.0 ps (clk_qtr to clk_dac in the flat
design). The grade's own checks
read the recovered layouts, views and extractions: the lane-model check on the recovered lane's
views, flat timing at +27.3 ps setup and +9.0 ps hold, and the clock check with release 1.3's
insertion, skew and offsets. The grade's manifest names "release 1.4, 9 GS/s grade (the layouts of
release 1.2 after leakage recovery), commit f52319f, run release-8", and it adds the two recovery
checks to the hand-off (34 files against release 1.3's 32).

The reports of this run are committed as ``doc/cross_ratio.rst`` and ``doc/cross_ratio_9gs.rst``.
Not run in release-8: the power runs at SS and the group tables of recovery-1 (``make
recovery-power`` and ``make grade-levels``), which are not part of ``make signoff``.
