ci-8: CI in three streams
=========================

Three CI runs were made in this work, each from a clean clone with ``bash .ci/run``, an empty HOME
and the build folder inside the clone:

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Streams
     - Result
     - Time
   * - ci-6
     - fa94ebd
     - sign-off design checks in one stream, the flow in another
     - 18 passed, 0 failed
     - 1,355 s, its first 8 minutes beside the end of release-6
   * - ci-7
     - fa94ebd
     - the same, alone on the machine but for a short simulation in its last minutes
     - 18 passed, 0 failed
     - 1,385 s
   * - ci-8
     - acac69a
     - the 1.0 top's and the ECO top's design checks in separate streams, beside the flow
     - 18 passed, 0 failed
     - 964 s

ci-7 took 1,385 s against ci-5's 914 s on the same steps. Its time was all in the stream of sign-off
design checks: the 1.0 top's took 512 s (396 s in ci-5) and the ECO top's 583 s (310 s), while the
grade's two steps took 28 and 15 s. The grade's own steps therefore add under a minute to that
stream; the rest is the longer bench, coverage and mutant runs of the release 1.1 levels on this
machine. Commit acac69a splits the design checks into two streams, the 1.0 top's with the lane's
and the grade lane's, the ECO top's with the grade top's, beside the flow, at 6, 6 and 4 threads.

ci-8's steps, in seconds:

.. list-table::
   :header-rows: 1

   * - Stream
     - Steps and seconds
     - Total
   * - first
     - eco-sources 0
     - 0
   * - design checks
     - design-lane 331, design-timc 597, design-lane_9gs 35
     - 963
   * - ECO and grade top design checks
     - design-timc_eco1 691, design-timc_9gs 18
     - 709
   * - flow
     - model 30, flow-lane 47, equivalence-lane 9, floorplan-lane 1, early-lane 57, synth-timc 363,
       early-timc 103, flow-lane_9gs 47, floorplan-lane_9gs 1, early-lane_9gs 69, synth-timc_9gs 11,
       early-timc_9gs 134
     - 872

::

    18 passed, 0 failed
    exit 0 after 964 s

The later commits change only run records and documents, which CI does not read.
