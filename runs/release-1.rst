release-1: release 1.0, clean rebuild with the release bars and the hand-off
============================================================================

A fresh clone of commit f9e375e, with ``build/`` linked to an empty folder, ran

::

    make signoff THREADS=8 RELEASE=1 RUN=release-1
    make handoff RUN=release-1

``make signoff`` rebuilt both levels from the RTL to GDS and views, ran the sign-off command with
``--release`` on the lane and then on the top, ran the project's own checks and wrote the
cross-ratio and idle report, in 51 minutes. ``make handoff`` then collected the views, constraints
and reports into one folder. Both levels gave the release verdict, and the record check found every
main figure within 2 % of ``runs/signoff.csv``, so the rebuild reproduced signoff-lane-3 and
signoff-timc-5:

::

    PASS  record       25 of 25 items passed
    SIGNOFF PASS lane: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
    PASS  record       26 of 26 items passed
    SIGNOFF PASS timc: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The lock check had nothing to compare in the clone, which has no copy of the locked limits beside
it; it passed in signoff-lane-3 and signoff-timc-5 on the same files. The own checks gave the result
of checks-3, figure for figure:

::

    PASS  floorplan
    PASS  slvt
    PASS  clocks
    PASS  flat
    FAIL  lane-model  (build/checks/lane-model.log)
    FAIL  lane-model/func/slow/setup     u_lane0/rep_residual[24]: the view gives 35.78 ps more slack
          than flat timing (flat 888.05, view 923.83), more than the least slack at a lane pin, 26.58 ps
    PASS  scan-lane
    PASS  scan-timc
    PASS  reset-lane
    PASS  reset-timc
    PASS  power
    9 passed, 1 failed

The lane timing model check is the one item left open, listed in ``signoff/pending``, so release
1.0 is not signed off in full: the sign-off command passes at both levels with the release bars,
and one of the project's own checks does not. ``doc/cross_ratio.rst`` is the report of this run; its
figures equal those of checks-3.

The hand-off folder holds 31 files, listed in its manifest with checksums:

::

    PASS  handoff  31 files in build/handoff, listed in MANIFEST.tsv
    lane/   lane.gds lane.lef lane.v lane_{slow,typical,fast}.lib lane_{SS,TT,FF}.spef
    timc/   timc.gds timc.lef timc.v timc_{slow,typical,fast}.lib timc_{SS,TT,FF}.spef
            timc_func_case.sdc timc_func.sdc timc_shift.sdc
            timc_{func,shift}_{SS,TT,FF}_timed.sdc
    report/ signoff_lane.txt signoff_timc.txt cross_ratio.rst checks.txt

The SPEF of each corner is the sign-off's extraction, one rule set at every corner (the manifest
says so). The netlists and DEFs were checked against the flow's last finish and every file against
what the sign-off runs read. CI ran ``bash .ci/run`` with an empty HOME on a clean clone of commit
ab1470d, which differs from f9e375e in run records only: 9 passed, 0 failed.
