release-2: clean rebuild of the release with the views' derate
==============================================================

A fresh clone of commit 9042445, with ``build/`` linked to an empty folder, ran

::

    make signoff THREADS=8 RELEASE=1 RUN=release-2
    make handoff RUN=release-2

as release-1 did for f9e375e. The commit adds the lanes' view derate (checks-4) and changes no layout.
Both levels gave the release verdict, and the record check found every main figure within 2 % of
``runs/signoff.csv``:

::

    PASS  record       25 of 25 items passed
    SIGNOFF PASS lane: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
    PASS  record       26 of 26 items passed
    SIGNOFF PASS timc: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The lock check had nothing to compare in the clone, as in release-1. The own checks:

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

``make signoff`` ended with exit 0 and wrote ``doc/cross_ratio.rst`` for this run, whose figures equal
those of checks-3. ``make handoff`` collected 32 files, release-1's and ``constraints/timc_views.sdc``:

::

    PASS  handoff  32 files in build/handoff, listed in MANIFEST.tsv

This run gives SIGNOFF PASS at every level from a clean checkout with every own check passing, so
release 1.0, commit 9042445, is signed off.
