timc9gs-4: the grade's top
==========================

The grade's top was built with ``make final-timc_9gs abstract-timc_9gs THREADS=8`` from commit
1162d92, with clk_ring's chain links bounded as crossings (run timc9gs-3). Sign-off was run on it
in full with ``--record`` (run signoff-timc9gs-2, 8 jobs), and the own checks with ``make checks
GRADE=1`` (checks-9gs-3). This layout is the grade's top.

1. Timing
---------

The hold rounds put 211 buffers on the 86 ``obs_data`` inputs in shift at SS, and the check rounds
left nothing under the aim. Sign-off's figures of each mode and corner are compared below with
release 1.1's top at 1.0 ns (signoff-eco1-1).

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Setup, 1.1
     - Setup, grade
     - Hold, 1.1
     - Hold, grade
   * - func SS
     - +54.0 ps
     - +51.2 ps
     - +29.3 ps
     - +32.4 ps
   * - func TT
     - +166.0 ps
     - +149.1 ps
     - +16.5 ps
     - +19.1 ps
   * - func FF
     - +232.7 ps
     - +188.0 ps
     - +10.2 ps
     - +12.0 ps
   * - shift SS
     - +5,144.3 ps
     - +5,049.5 ps
     - +29.2 ps
     - +18.4 ps
   * - shift TT
     - +5,343.7 ps
     - +5,282.5 ps
     - +16.5 ps
     - +14.8 ps
   * - shift FF
     - +5,424.0 ps
     - +5,413.0 ps
     - +10.2 ps
     - +12.0 ps

Flat timing of the grade, the top's netlist with the lane's netlist and SPEF in each lane, gave
the figures below (checks-9gs-3). The worst setup path at SS runs from a lane's FIR stage to the
chain port ``scan_out[2]``, and the worst hold path at FF from a lane's shadow to its active
coefficients.

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup at SS
     - Hold at SS
     - Setup at FF
     - Hold at FF
   * - func
     - +27.3 ps
     - +34.3 ps
     - +186.7 ps
     - +9.0 ps
   * - shift
     - +4,989.7 ps
     - +17.6 ps
     - +5,380.2 ps
     - +9.0 ps

2. Clocks, area and power
-------------------------

The top's clk_dac insertion at SS is 326.1 ps with the flow's extraction and 326.05 ps with
sign-off's, 14 ps under the grade's 340 ps and 24 ps under release 1.1's 349.97 ps. Skew at the
top's flops is 27.6 ps, and the offsets between the synchronous clocks at the lanes' flops are at
most 14.1 ps at SS and 17.2 ps at FF (checks-9gs-3). The top places 37,068 cells in 4,924.4 um2,
54.9 % of its core (release 1.1: 36,286 cells, 4,841.3 um2). SLVT cells are 8.22 % of the top's and
13.32 % of the whole design's. Global routing left 2 edges over the adjusted capacity, all with free
tracks, and detailed routing ended with no violation.

The muted power of the whole design's standard cells is 4.6 % of full load, and the top's own 19.4 %
(release 1.1: 4.0 % and 18.1 %). Sign-off's power and IR drop checks passed, but they count each
lane only by its Liberty view, because the lane's own run did not pass (run grade-bench-1), so their
figures for the top, 43.9 mW and 1.54 %, leave the lanes' power out.

3. What was not met
-------------------

Sign-off's verdict was FAIL, on the levels check, because the lane's own run had failed before its
sweep rows were listed; the bench, gate-level, coverage and mutant items of the sweep run stand
open. Every other check passed: slack, clocks, electrical, constraints, exceptions, crossings,
frozen outline and pins against the release 1.1 top, placement, grid, routing, DRC, LVS, power and
IR drop.
