signoff-timc-3: top sign-off, SIGNOFF PASS
==========================================

The top was rebuilt from its clock-tree stage with a ``BUFx24`` on each leaf that takes an SRAM
clock pin (``make final-timc``, 8 threads), and the sign-off command was run in full on it
(``signoff run signoff/timc.toml -j 12 --record``, about 20 minutes). The lane's run
signoff-lane-2 stood for the lanes. The run ended as below, and its figures are the top's rows of
``runs/signoff.csv``.

::

    SIGNOFF PASS timc: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

``record`` is not applicable because the run wrote the figures. The main figures are compared below
with signoff-timc-1. The SRAM views are typical only, so figures on paths that touch them are
estimates.

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-timc-1
     - signoff-timc-3
   * - Setup slack, func at SS, FF and TT
     - +69.6, +211.8 ps, not recorded
     - +92.1, +228.3, +183.0 ps
   * - Setup slack, shift at SS and FF
     - +4,963.3 ps, not recorded
     - +5,019.5, +5,323.2 ps
   * - Hold slack, func at SS and FF
     - +33.3, +12.1 ps
     - +37.9, +10.4 ps
   * - Hold slack, shift at SS and FF
     - -52.2, -60.8 ps
     - +13.4, +2.4 ps
   * - Clock latency, skew, port skew, clock slew at TT (sign-off's own, over the top's registers
       and the lanes' clock pins)
     - 484.9, 176.4, 121.6 ps, 59.5 ps
     - 593.4 (scan_clk in shift), 161.9, 139.5 ps, 58.8 ps (limit 60)
   * - Mean clock arrival at SS, clk_dac, clk_half, clk_qtr
     - not recorded
     - 261.7, 265.0, 265.9 ps
   * - Power on the workload (TT), of which SRAMs, clock, leakage
     - 43.0 mW
     - 42.9 mW, 40.4, 0.79, 1.08 mW
   * - Static drop
     - 1.44 %
     - 1.44 % (10.1 mV, limit 2.5 %)
   * - Router and DRC violations
     - 0 and 0
     - 0 and 0 (107,459 markers in 16 rules that stock blocks break too)
   * - Coverage, lines and branches
     - 98.5 %, 98.3 %
     - 98.5 %, 98.3 %
   * - Mutants, all and control
     - 93.3 %, 95.0 %
     - 93.3 %, 95.0 %
   * - Cells of every level, placed cells of the top, top's registers, utilization
     - 70,871, 37,342, not recorded, 54.8 %
     - 70,828, 38,337, 4,501, 55.2 %
   * - Crossings found and listed
     - 3,926 unlisted
     - 3,959, all listed

Hold in shift at FF is the narrowest margin, 2.4 ps from the input port ``in_data[6]`` to its
input register, whose budget counts from the mean arrival of scan_clk. The flow's hold ECO aims at
10 ps at each corner with both modes loaded and did not list this input, so its session and
sign-off's differ here by at least 7.6 ps; the cause was not traced. Clock slew at TT is 1.2 ps inside its limit. The DRC deck ran on
106 of the die's 528 windows, as the command draws them. The three surviving mutants (two of all
modules, one of control logic) are those of signoff-timc-1, explained in ``tb/README.rst``.
