release-6: clean rebuild of both products at commit 39968e7
===========================================================

A fresh clone of commit 39968e7, with ``build/`` linked to an empty folder, ran

::

    make signoff THREADS=8 RELEASE=1 RUN=release-6
    make handoff RUN=release-6

``make signoff`` built release 1.0, applied the release 1.1 ECO and built the grade's two levels,
then ran the sign-off command with the release bars on all five levels, one at a time, the own
checks on both tops and both reports. It took 159 minutes and ended with exit status 2, because the
grade's sign-off runs failed, as listed below. ``make handoff`` then passed. An earlier clean run of
f6aab04 (release-5) was cut off when its machine stopped, and gave no result.

1. Sign-off
-----------

::

    PASS  record       25 of 25 items passed
    SIGNOFF PASS lane: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
    PASS  record       26 of 26 items passed
    SIGNOFF PASS timc: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    PASS  frozen       6 of 6 items passed
    PASS  goals        8 of 8 items passed
    PASS  record       26 of 26 items passed
    SIGNOFF PASS timc_eco1: 30 passed; not applicable: lock, antenna, rebuilt, faults

    PASS  frozen       3 of 3 items passed
    PASS  record       25 of 25 items passed
    SIGNOFF FAIL lane_9gs (not signed off): 24 passed; failed: bench, coverage, mutants, gatesim; not applicable: lock, macros, antenna, rebuilt, levels, faults
    PASS  frozen       3 of 3 items passed
    FAIL  record       25 of 26 items passed
            fail power_mw: 75.356, recorded as 43.919 (within 0.878)
    SIGNOFF FAIL timc_9gs (not signed off): 24 passed; failed: bench, coverage, mutants, gatesim, levels, record; not applicable: lock, antenna, rebuilt, faults

Release 1.1 (``lane``, ``timc``, ``timc_eco1``) passes again with the release bars.

The grade fails at both levels on the locked testbench's sweep test, which reads ``LAST_RESULT``
0x00e0 (an accepted block at lag -2) where the bench expects 0x0000 (grade-bench-1). It fails the
bench run, the gate-level runs of the same test on the synthesized and final netlists, and the
coverage and mutant checks, which need that run to pass. Those items are listed in
``signoff/pending``, and ``--release`` lets nothing stay open. The top's check of hardened levels
fails because the lane's run did not pass.

The top's record check failed on its power. This run counted each lane with the 7.859 mW of the
lane's own run, 75.356 mW in all, against the 43.919 mW recorded from timc9gs-4, where the lanes had
counted by their Liberty views alone. The figure was renewed on this run's build with ``signoff run
signoff/timc_9gs.toml --only power --record`` (run so-timc9gs-record, 75.356 mW), in commit b57df16.
No other figure moved: the remaining 25 record items passed. With the renewed file, ``--only
power,record`` on the same build (run so-timc9gs-record2, from the work tree of 2bd02a4) gave
``PASS  record  2 of 2 items passed``. No clean rebuild of a commit after 39968e7 was made.

The lock check had nothing to compare in the clone, as in the earlier clean runs.

2. Slack by mode and corner
---------------------------

Worst setup and hold slack in ps, over register and port paths, from each level's sign-off report:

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

The 1.0 top (``timc``) gives +54.0 / +29.3 at func SS and +233.0 / +10.2 at func FF. Each of these
figures that an earlier record gives for the same level (signoff-lane-3, signoff-timc-6,
signoff-eco1-1, lane9gs-2, timc9gs-4) is equal here, and the record checks, which compare the main
figures with ``runs/signoff.csv``, passed at every level but for the top's power above.

3. Own checks and reports
-------------------------

On the release 1.1 top (``make checks ECO=1``): floorplan, slvt, clocks, flat, lane-model,
scan-lane, scan-timc, reset-lane, reset-timc and power passed, ``10 passed, 0 failed``. On the
grade's top (``make checks GRADE=1``) the same ten and drop-in passed, ``11 passed, 0 failed``. The
grade's figures:

::

    PASS  flat/func/slow/setup    WNS 27.31 ps, 0 of 25468 endpoints failing
    PASS  flat/func/fast/hold     WNS 8.96 ps, 0 of 25175 endpoints failing
    PASS  flat/shift/slow/setup   WNS 4989.66 ps, 0 of 25187 endpoints failing
    PASS  flat/shift/slow/hold    WNS 17.60 ps
    PASS  flat/shift/fast/hold    WNS 8.97 ps
    PASS  clocks/timc/slow/clk_dac/insertion_signoff_rc  326.05 ps limit 340 ps, 326.15 ps on the router's
    PASS  slvt/design             13.32% SLVT (12324 of 92504 cells, 4 lanes and the top) limit 28%
    PASS  power/design            muted 1.8053 mW of full 39.2370 mW is 4.6% limit 15%
    INFO  power/timc_9gs          muted 1.5103 mW of full 7.7995 mW is 19.4% limit 15%
    PASS  utilization             58.0% of 3625.9 um2
    INFO  utilization_final       59.6% of 3625.9 um2 after hold repair
    PASS  scan/timc/registers     0 of 12169 registers on no chain (limit 0)
    PASS  drop-in/timc_9gs/grid   1638 wires and vias of the special nets on M8 and M9, as the reference's

Both reports passed (``PASS  report  doc/cross_ratio.rst written for release-6`` and the same for
``doc/cross_ratio_9gs.rst``), and both are committed from this run. The release 1.1 report differs
from release-4's only in run name, dates and the line numbers of the constraints it cites.

4. Hand-off
-----------

::

    PASS  handoff  32 files in build/handoff/8gs, listed in MANIFEST.tsv
    PASS  handoff  32 files in build/handoff/9gs, listed in MANIFEST.tsv

The manifests name "release 1.1, commit 39968e7, run release-6" and "release 1.2, 9 GS/s grade,
commit 39968e7, run release-6".

5. Outcome
----------

Release 1.1 stays signed off, rebuilt from commit 39968e7. The grade is not signed off: its sign-off
fails at both levels on the locked bench's sweep test and what depends on it, and at the top on the
stale power record, which b57df16 renews. All own checks pass on both products.
