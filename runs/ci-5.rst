ci-5: CI with the grade's steps
===============================

A clean clone of commit 1a66525 ran ``bash .ci/run`` with an empty HOME, with its build folder a
link to an empty folder, while the sign-off command ran on the grade's top in another build:

::

    18 passed, 0 failed
    rc=0 seconds=914

Release 1.1's CI (a clean clone of 433b0cd, 11 steps one after another) took 1,202 s. The grade
adds seven steps: the lock and design checks of ``lane_9gs`` and ``timc_9gs``, the grade lane's flow
through global placement with the floorplan and scan checker, the early checks of both grade levels,
and the synthesis of the grade's top against the 1.1 lane's view for its early check. The sign-off
command's design checks now run in one stream and the flow in another, side by side, with the
sign-off steps at 8 jobs and the flow at 4 threads. Each step's time, in seconds, is listed below.

.. list-table::
   :header-rows: 1

   * - Stream
     - Steps and seconds
     - Total
   * - first
     - eco-sources 0
     - 0
   * - sign-off design checks
     - design-lane 190, design-timc 396, design-timc_eco1 310, design-lane_9gs 12, design-timc_9gs 6
     - 914
   * - flow
     - model 17, flow-lane 33, equivalence-lane 6, floorplan-lane 1, early-lane 41, synth-timc 227,
       early-timc 64, flow-lane_9gs 44, floorplan-lane_9gs 0, early-lane_9gs 42, synth-timc_9gs 6,
       early-timc_9gs 64
     - 545

The run's time is that of the design stream. Two earlier tries of this run in the same session
were stopped or spoiled by the leftovers of the first one (a sign-off step's output folder held
another run's files), and are not counted. The commits after 1a66525 change the make include of the
stock flow's stages, the final stage's outputs and the documents, and were not run in CI here.
