signoff-lane-2: full sign-off of the lane with SLVT clock roots
==============================================================

The sign-off command was run in full on the routed lane of timc-shift-1 (``signoff run
signoff/lane.toml --record``, 6 jobs, 12 minutes 50 s). The lane's clock gates are SLVT, the root
buffers of clk_half and clk_qtr are gone, and its clock-tree stage repairs hold in shift mode too.
The run ended as below, and its figures replace the lane's rows of ``runs/signoff.csv``.

::

    SIGNOFF PASS lane: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals,
    faults, record

The main figures are compared below with signoff-lane-1.

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-lane-1
     - signoff-lane-2
   * - Setup slack, func at SS and FF, shift at SS
     - +21.8, +278.3, +1,348.6 ps
     - +79.9, +293.2, +1,355.0 ps
   * - Hold slack at SS and at FF, worst of func and shift
     - +36.8 and +12.5 ps
     - +38.9 and +11.2 ps (shift; func at FF +13.1 ps)
   * - Clock latency and skew at the lane's registers, port skew
     - 155.8 ps, 53.6 ps, 36.7 ps
     - 145.3 ps, 66.8 ps, 46.0 ps
   * - Clock slew at the typical corner
     - 27.7 ps (limit 60)
     - 27.9 ps
   * - Utilization, placed cells, logic cells
     - 59.8 %, 13,795, 11,787
     - 59.6 %, 13,833, 11,787
   * - Power on the workload (TT), static drop
     - 1.334 mW, 0.093 %
     - 1.310 mW, 0.066 % (0.46 mV)
   * - Router violations, DRC violations
     - 0, 0
     - 0, 0 (14,559 markers in rules that stock blocks break too)
   * - Coverage, lines and branches
     - 100 %, 95.5 %
     - 100 %, 95.5 %
   * - Mutants, all and control
     - 93.3 %, 80 %
     - 93.3 %, 80 %

The latency and skew figures are the command's own, over all three clocks of the lane. Within
clk_dac the own clock check gives 7.5 ps of skew at SS (timc-shift-1). The skew grew because
clk_half and clk_qtr lost their root buffers and now arrive about 40 ps before clk_dac in the lane;
the top's tree delays their pins to match (section 2 of timc-shift-1). Four control mutants
survive, as in signoff-lane-1, and are listed in ``tb/README.rst``.
