release-4: clean rebuild of release 1.1 at its commit
=====================================================

A fresh clone of commit 6f161b4, with ``build/`` linked to an empty folder, ran

::

    make signoff THREADS=8 RELEASE=1 RUN=release-4
    make handoff RUN=release-4

as release-3 did for f7e50af, whose report step 6f161b4 fixes. ``make signoff`` ended with exit 0
after 72 minutes. The 1.0 DEFs of both levels and the ECO's final DEF are byte-identical to those of
release-3 and of the main build (timc-eco1-1).

::

    PASS  record       25 of 25 items passed
    SIGNOFF PASS lane: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
    PASS  record       26 of 26 items passed
    SIGNOFF PASS timc: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    PASS  frozen       6 of 6 items passed
    PASS  goals        8 of 8 items passed
    PASS  record       26 of 26 items passed
    SIGNOFF PASS timc_eco1: 30 passed; not applicable: lock, antenna, rebuilt, faults

The lock check had nothing to compare in the clone, as in the earlier clean runs. The own checks, on
the ECO's top:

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
    PASS  report  doc/cross_ratio.rst written for release-4
    PASS  handoff  32 files in build/handoff, listed in MANIFEST.tsv

The manifest names "release 1.1, commit 6f161b4, run release-4". ``doc/cross_ratio.rst`` is
committed from this run; its figures equal release-3's.

This run gives SIGNOFF PASS at every level from a clean checkout of 6f161b4, with every own check
passing, so release 1.1, commit 6f161b4, is signed off.
