signoff-lane-3: full sign-off of the rebuilt lane under the new limits
======================================================================

The sign-off command was run in full on the lane rebuilt from commit 482c263 on
(``make signoff THREADS=8 RECORD=1``, 12 jobs). The lane now places at a density of 0.60 with a
routability aim (lane-route-1), balances clk_half and clk_qtr to clk_dac with delay chains behind
their ports, repairs setup to 60 ps, takes the hold ECO rounds of timc-hold-1, and is judged under
the new limits (die area at most 4,000 um2, planned size 24,000 cells) with power in the sustained
window (power-load-1). The lane's own bench counts for mutants and coverage (lane-mutants-3). The run
ended as below, and its figures replace the lane's rows of ``runs/signoff.csv``.

::

    SIGNOFF PASS lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults,
    record

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-lane-2
     - signoff-lane-3
   * - Setup slack, func at SS and FF, shift at SS and FF
     - +79.9, +293.2, +1,355.0, +1,513.2 ps
     - +94.2, +296.6, +1,382.1, +1,516.6 ps
   * - Hold slack, func and shift, at SS and FF
     - +38.9 and +11.2 ps (func at FF +13.1 ps)
     - +35.1 and +13.6 ps in both modes
   * - Clock latency and skew at the lane's registers, port skew
     - 145.3 ps, 66.8 ps, 46.0 ps
     - 158.5 ps, 14.1 ps, 9.3 ps
   * - Clock slew at the typical corner
     - 27.9 ps (limit 60)
     - 28.8 ps
   * - Die area, utilization, placed cells, logic cells
     - 3,901.5 um2, 59.6 %, 13,833, 11,787
     - 3,901.5 um2 (limit 4,000), 58.7 %, 13,534, 11,787
   * - Power (TT) and static drop
     - 1.310 mW over the whole run, 0.066 %
     - 6.781 mW in the sustained window, 0.132 % (limit 0.5 %)
   * - Global route overflow left for detailed routing
     - 30 edges
     - 2 edges over the adjusted capacity, both with free tracks
   * - Router violations, DRC violations
     - 0, 0
     - 0, 0
   * - Coverage, lines and branches
     - 100 %, 95.5 %
     - 100 %, 95.5 % (the top's bench alone, as binds at a release)
   * - Mutants, all and control
     - 93.3 %, 80 %
     - 100 %, 95 % with the lane's bench; 93.3 %, 80 % by the top's bench alone

The hold at FF stands on the scan input of ``u_fir.window[3][7]`` in both modes, and the flow's
check rounds gave the same figure (+13.6 ps). The lane's DRC deck ran on 36 of its 45 windows;
13,843 markers lie in rules that stock blocks break too. The survivor left is control mutant 97
(``coef_write`` of word 2's shadow), which no input can show, as ``tb/README.rst`` explains.
