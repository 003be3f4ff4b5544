signoff-lane-1: first full sign-off of the lane
===============================================

The sign-off command was run in full on the routed lane of lane-clocks-1 (``signoff run
signoff/lane.toml``). A first run failed two checks, and a second gave SIGNOFF PASS.

1. First run
------------

The first run failed ``crossings`` and ``record``:

::

    FAIL  crossings    1 of 2 items passed, 99 s
            fail unlisted/func: 589 crossings with no [[crossing]] entry: u_coefficients.shadow[1][6][9]
            (clk_qtr) to u_coefficients.active[9] (clk_dac), u_correlator.accumulator[1][6][25]
            (clk_half) to acc_data[51] (clk_qtr).
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for lane: run once with --record, and commit it

clk_dac, clk_half and clk_qtr enter the lane on three ports, and the command takes clocks on
separate ports as unrelated unless told. They are divided from one root by clock gates with their
rising edges aligned, and the constraints time them together, so both configurations now declare
them related (``related_clocks``). The second run was made with ``--record``.

2. Second run
-------------

The second run ended as below.

::

    SIGNOFF PASS lane: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals,
    faults, record

Its main figures are listed below.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, func at SS and FF, shift at SS
     - +21.8, +278.3, +1,348.6 ps
   * - Hold slack, func and shift at SS and at FF
     - +36.8 and +12.5 ps
   * - Clock latency and skew at the lane's registers, port skew
     - 155.8 ps, 53.6 ps, 36.7 ps
   * - Clock slew at the typical corner
     - 27.7 ps (limit 60)
   * - Utilization, placed cells, logic cells
     - 59.8 %, 13,795, 11,787
   * - Power on the workload (TT), static drop
     - 1.334 mW, 0.093 % (limit 0.5 %)
   * - Router violations, DRC violations
     - 0, 0 (14,260 markers in 8 rules that stock blocks break too)
   * - Coverage, lines and branches
     - 100 %, 95.5 %
   * - Mutants, all and control
     - 93.3 %, 80.0 %

The DRC deck ran on 36 of the die's 45 windows. The static drop uses ideal supplies at the lane's
M5 pins, so the drop of the top's grid above it is judged at the top.
