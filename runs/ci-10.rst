ci-10: CI of release 1.4
========================

A clean clone of commit 41c08f7, whose code and configuration are those of the release commit
f52319f (the commits between them hold records and documents only), ran ``bash .ci/run`` with an
empty HOME and the build folder inside the clone. It ran from 02:05 to 02:21, beside the hand-off of
release-8 only. The run ended with ``19 passed, 0 failed`` and exit 0, after 931 s, within the aim
of about 20 minutes (ci-9: 1,149 s, partly beside release-7).

CI has the same steps as release 1.3's. The recovery is not among them, since CI builds no routed
layout. The design checks of ``lane_9gs`` and ``timc_9gs`` read the new configurations, whose
frozen tables name release 1.3's databases, and pass without a build, since they run only the lock
and design checks.

ci-10's steps, in seconds:

.. list-table::
   :header-rows: 1

   * - Stream
     - Steps and seconds
     - Total
   * - first
     - eco-sources 0, bench-sources 0
     - 0
   * - design checks
     - design-lane 392, design-timc 515, design-lane_9gs 23
     - 930
   * - ECO and grade top design checks
     - design-timc_eco1 730, design-timc_9gs 12
     - 742
   * - flow
     - model 30, flow-lane 64, equivalence-lane 10, floorplan-lane 1, early-lane 66, synth-timc 383,
       early-timc 87, flow-lane_9gs 39, floorplan-lane_9gs 1, early-lane_9gs 44, synth-timc_9gs 8,
       early-timc_9gs 85
     - 818

The design-check stream of ``lane`` and ``timc`` sets the run's length.
