release-3: clean rebuild of release 1.1
=======================================

A fresh clone of commit f7e50af, with ``build/`` linked to an empty folder, ran

::

    make signoff THREADS=8 RELEASE=1 RUN=release-3

which rebuilds release 1.0 (lane and top to GDS and views), signs off the lane and the 1.0 top,
applies the release 1.1 ECO to the routed top (patched sources, their synthesis, the netlist patch,
the layout stage, its views and report), signs off the ECO's top, and runs the ten own checks on
the ECO's top, all with the release bars. It took 81 minutes. The 1.0 DEFs of both levels, the
patched synthesis and the ECO's final DEF came out byte-identical to the main build's (timc-eco1-1),
and the generated frozen table of the ECO's level was written again unchanged.

Every level gave the release verdict, and the record check found every main figure within 2 % of
``runs/signoff.csv``:

::

    PASS  record       25 of 25 items passed
    SIGNOFF PASS lane: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
    PASS  record       26 of 26 items passed
    SIGNOFF PASS timc: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    PASS  frozen       6 of 6 items passed
    PASS  goals        8 of 8 items passed
    PASS  record       26 of 26 items passed
    SIGNOFF PASS timc_eco1: 30 passed; not applicable: lock, antenna, rebuilt, faults

The lock check had nothing to compare in the clone, as in release-1 and release-2. The own checks,
on the ECO's top:

::

    PASS  floorplan
    PASS  slvt
    PASS  clocks
    PASS  flat
    PASS  lane-model
    PASS  scan-lane
    PASS  scan-timc
    PASS  reset-lane
    PASS  reset-timc
    PASS  power
    10 passed, 0 failed

The last step, the cross-ratio report, then failed, and ``make signoff`` ended with exit 2:

::

    FAIL  report  build/checks-eco1/power/timc_workload/report.json: [Errno 2] No such file or directory

The report read the top's power runs under the name ``timc``, where the checks of the ECO's top had
written them under ``timc_eco1``; ``make handoff`` then refused the report of release-2. Commit
6f161b4 passes the level's name to the report and changes nothing else that any step reads. In the
same clone, moved to 6f161b4, ``make report ECO=1 RUN=release-3`` wrote ``doc/cross_ratio.rst`` for
this run (committed from it), and ``make handoff RUN=release-3`` collected the hand-off:

::

    PASS  report  doc/cross_ratio.rst written for release-3
    PASS  handoff  32 files in build/handoff, listed in MANIFEST.tsv

The manifest names "release 1.1, commit 6f161b4, run release-3". The hand-off holds the ECO's top
(GDS, LEF, Liberty at SS, TT and FF, netlist, sign-off's SPEF of each corner, the SDCs of both modes
and as sign-off timed them), the 1.0 lane's views, the sign-off summaries of the lane and of the
ECO's top, the report and the own checks.

Every sign-off and every own check of release 1.1 passed from a clean checkout; only the report
step ran from the fixed commit in the same build. The full clean rebuild of 6f161b4 is release-4,
which passed every step.
