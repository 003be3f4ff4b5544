ci-9: CI of release 1.3
=======================

A clean clone of commit 735888e ran ``bash .ci/run`` with an empty HOME and the build folder inside
the clone. It ran from 17:51 to 18:10, partly beside the end of release-7 (the own checks of release
1.1's top). The run ended with ``19 passed, 0 failed`` and exit 0, after 1,149 s. That is within the
aim of about 20 minutes, against ci-8's 964 s with 18 steps.

CI runs release 1.3's corrected bench where it already ran the bench. ``timc_eco1`` runs it with
its bench, coverage and mutant checks, including the sweep run's four phases. ``lane`` and ``timc``
keep release 1.0's bench. The new step ``bench-sources`` applies the bench patch.

ci-9's steps, in seconds:

.. list-table::
   :header-rows: 1

   * - Stream
     - Steps and seconds
     - Total
   * - first
     - eco-sources 0, bench-sources 0
     - 0
   * - design checks
     - design-lane 416, design-timc 695, design-lane_9gs 37
     - 1,148
   * - ECO and grade top design checks
     - design-timc_eco1 898, design-timc_9gs 21
     - 919
   * - flow
     - model 34, flow-lane 68, equivalence-lane 12, floorplan-lane 2, early-lane 70, synth-timc 494,
       early-timc 133, flow-lane_9gs 66, floorplan-lane_9gs 1, early-lane_9gs 80, synth-timc_9gs 14,
       early-timc_9gs 143
     - 1,117

The corrected bench raised ``design-timc_eco1`` from 691 s (ci-8) to 898 s, mostly in its mutant
check, since the sweep run now covers four phases. The longest stream is that of release 1.0's
levels, whose bench did not change. It took 1,148 s against 963 s in ci-8, with the end of
release-7 running beside it.

::

    19 passed, 0 failed
    exit 0 after 1149 s
