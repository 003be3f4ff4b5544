report-window-1: the idle report's windows compared by test, marks and length
=============================================================================

1. Cause and change
-------------------

In release-7, release 1.1's cross-ratio and idle report failed with two misses, "the timc workload
window differs from the lane's" and the same for the mute window. The generator compared the marks
of the top's windows with the lane's, start times included. ``timc_eco1`` runs release 1.3's
corrected bench, which releases ``rst_dac_n`` after 129 clk_dac edges, while ``lane`` keeps release
1.0's bench. Both windows therefore have the same length at both levels (5,030 ns and 3,000 ns) but
start 21 ns apart. The own power check, which makes the same sum, reads only each window's length and
passed at 4.0 %.

``scripts/cross_report.py`` now takes each power run's test from the ``workload`` line of its
configuration and stops (exit 2) when the power check names another run. Each of the top's windows
must be of the lane's test, between the same marks, and of the same length within 1 ns. Start times
are not compared. The report lists the four windows and states the top's offset against the lane
for each, with its reason. Any other test, marks or length is a miss, and the generator exits 1.

2. Runs
-------

The ``report`` target was not used, because it depends on ``cross-paths``, which starts six timing
sessions. The generator was run alone with the recipe's arguments, on release-7's tables and power
runs. The two committed reports were written from the release-7 clone's folder, so that section 1
gives the paths relative to it, as before:

::

    CLK_DAC_PERIOD=1000 POWER_LANE=lane POWER_TOP=timc_eco1 python3 /work/main/scripts/cross_report.py \
      release-7 build/checks-eco1/clocks build/checks-eco1/cross build/checks-eco1/power \
      /work/main/doc/cross_ratio.rst
    CLK_DAC_PERIOD=888 POWER_LANE=lane_9gs POWER_TOP=timc_9gs python3 /work/main/scripts/cross_report.py \
      --grade release-7 build/checks-9gs/clocks build/checks-9gs/cross build/checks-9gs/power \
      /work/main/doc/cross_ratio_9gs.rst

Three probes used copies of the four release 1.1 power runs in ``/var/cache/probe-window/PROBE/power``.
Only the files that the generator reads were copied (``report.json``, the configuration and
``activity/run.log`` of each run), and one copy was edited in each probe:

- ``length``: ``FIGURE workload_end_ns`` of ``timc_eco1_workload`` moved from 27832.0 to 27932.0, a
  window of 5,130 ns.
- ``test``: ``timc_eco1_mute`` made a run of ``test=bursts`` in its configuration and in its power
  check's text.
- ``config``: ``test=bursts`` in the configuration of ``timc_eco1_mute`` only.

Each probe ran as the first command above with the probe's power folder and an output file in the
scratch folder. The outcomes are listed below, against release-7's run of the old generator.

.. list-table::
   :header-rows: 1

   * - Input
     - Before (release-7)
     - After
   * - release 1.1, release-7's power runs
     - 2 misses, exit 1
     - passed, exit 0
   * - grade, release-7's power runs
     - passed, exit 0
     - passed, exit 0
   * - top's workload window 100 ns longer
     - not run
     - 1 miss, exit 1
   * - top's mute run of another test
     - not run
     - 1 miss, exit 1
   * - configuration and power check name different tests
     - not run
     - no report, exit 2

The lines printed are below.

::

    PASS  report  /work/main/doc/cross_ratio.rst written for release-7
    PASS  report  /work/main/doc/cross_ratio_9gs.rst written for release-7

    FAIL  report  the top's workload window is 5130.0 ns long, the lane's 5030.0 ns, more than 1 ns apart
    FAIL  report  /var/cache/probe-window/length.rst written for release-7

    FAIL  report  the top's mute window is of test=bursts, the lane's of test=mute
    FAIL  report  /var/cache/probe-window/test.rst written for release-7

    FAIL  report  /var/cache/probe-window/config/power/timc_eco1_mute/report.json: the power check ran test=mute, the configuration names test=bursts

3. Offsets
----------

The windows of release-7 are listed below, times in ns.

.. list-table::
   :header-rows: 1

   * - Product
     - Window
     - Lane's start
     - Top's start
     - Length at both levels
     - Offset
   * - release 1.1
     - workload
     - 22,781.0
     - 22,802.0
     - 5,030.0
     - +21.0
   * - release 1.1
     - mute
     - 25,811.0
     - 25,832.0
     - 3,000.0
     - +21.0
   * - grade
     - workload
     - 22,607.6
     - 22,607.6
     - 4,466.6
     - 0.0
   * - grade
     - mute
     - 25,298.2
     - 25,298.2
     - 2,664.0
     - 0.0

The ratios are unchanged: 4.0 % for release 1.1's whole design and 4.6 % for the grade's, limit
15 %.

4. Not run
----------

No timing session, power run or sign-off was run. The path and clock tables are release-7's as they
stand. The reports' first line still names ``make report``, whose recipe gives the generator these
arguments.
