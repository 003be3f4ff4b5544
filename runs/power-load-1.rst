power-load-1: power and static IR drop at full load
===================================================

Sign-off's power check took the whole ``test=workload`` run, most of which is reset and coefficient
loading over the 100 MHz ring, so power and the static drop were judged well below full load. The
window of both levels is now the sustained traffic between the testbench's marks
``workload_start_ns`` and ``workload_end_ns`` (22,781 to 27,811 ns of the run, 5,030 ns), set as
``from_ns`` and ``to_ns`` under ``[power]`` in ``signoff/lane.toml`` and ``signoff/timc.toml``.

The window was first tried on the signed-off layouts of signoff-lane-2 and signoff-timc-3 with
``signoff run --only power,ir``. The top's run names the lane's power of the new window (6.83 mW)
as its ``macro_mw``, in a copy of its configuration, because a run with ``--only`` reads the lane's
power from the lane's last whole run, which had the old window.

.. list-table::
   :header-rows: 1

   * - Level
     - Power, whole run
     - Power, sustained window
     - Static drop, whole run
     - Static drop, sustained window
     - Share of the drop
   * - lane
     - 1.31 mW (signoff-lane-2)
     - 6.83 mW
     - 0.066 %
     - 0.157 %
     - 0.5 %
   * - top, with four lanes and eight SRAMs
     - 42.9 mW (signoff-timc-3)
     - 69.3 mW
     - 1.44 %
     - 1.46 %
     - 2.5 %

Both drops stay inside their shares, so neither the grid nor the bumps were changed. The top's drop
barely moves although its power rises by 26 mW, most of it in the lanes; how the analysis spreads a
hard block's power over its supply pins was not traced, and sign-off notes that the power of the
lanes and SRAMs at the top is only what their views and ``macro_mw`` state, so power and drop are
estimates there. Of the top's
69.3 mW, 62.4 mW is macro power: the lanes at their own run's figure and the SRAMs at the
specification's estimates of 6, 3 and 2 mW each, as the typical-only SRAM views give no power. The
figures of the rebuilt layouts are those of the release run.
