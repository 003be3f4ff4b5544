signoff-clean-1: make signoff from a clean checkout
===================================================

A fresh clone of commit 27ecea6, with ``build/`` linked to an empty folder, ran ``make signoff
THREADS=8`` (sign-off runs at 12 cores) in 46 minutes 33 s. It synthesized and laid out both
levels to GDS, wrote the lane's and the top's views, ran the sign-off command in full on the lane
and then on the top, and ran the own checks. The lines that close each part are below.

::

    SIGNOFF PASS lane: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels,
    goals, faults
    SIGNOFF PASS timc: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    9 passed, 0 failed

Both ``record`` checks passed (25 and 26 items), so the rebuilt layouts gave the figures of
signoff-lane-2 and signoff-timc-3 within the command's 2 %. ``lock`` was not applicable because the
clone stood outside the project's folder tree, where the locked copies are not found; it passed in
both runs in the project itself.
