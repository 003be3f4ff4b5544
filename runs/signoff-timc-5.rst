signoff-timc-5: full sign-off of the rebuilt top under the new limits
=====================================================================

The top was rebuilt on the lane of signoff-lane-3 with the closure changes: the capture control
and register-file clock gates of timc-mute-1, the ring's delay chain and the tap banks' own clock
buffers of timc-clocks-2, a 20 ps setup repair margin, and the hold ECO of timc-hold-1. The power
window is the sustained traffic (power-load-1), and the die area is held to at most 50,000 um2.

The first full run on this layout (signoff-timc-4, from ``make signoff THREADS=8 RECORD=1``) failed
on one item:

::

    FAIL  exceptions   2 of 3 items passed
            fail paths: 2 of 20 exceptions match no path in any mode: set_multicycle_path at
            constraints/timc_func.sdc:134, set_multicycle_path at constraints/timc_func.sdc:135

The tap-update multicycle had been rewritten from clk_half through the lanes' ``acc_data`` pins
(flat-2). The timer applied that form, but the check found no path for it. Two forms were tried with
``--only exceptions,slack`` on the same layout, from the lanes' clk_half pins through ``acc_data``
and through ``acc_data`` alone, and both passed. The first, the narrower one, was kept, the top was
rebuilt (the flow's figures did not change) and the run was repeated
(``signoff run signoff/timc.toml -j 12 --record``, 16 minutes). Without the multicycle, the update
misses by 1,255 ps at SS.

::

    SIGNOFF PASS timc: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-timc-3
     - signoff-timc-5
   * - Setup slack, func at SS and FF
     - +92.1, +228.3 ps
     - +54.0, +233.0 ps (``scan_out[0]`` from lane 0 at SS)
   * - Setup slack, shift at SS and FF
     - +5,019.5, +5,323.2 ps
     - +5,145.0, +5,424.5 ps
   * - Hold slack, func at SS and FF
     - +37.9, +10.4 ps
     - +29.3, +10.2 ps
   * - Hold slack, shift at SS and FF
     - +13.4, +2.4 ps
     - +27.1, +10.2 ps (``u_regs.response_data[10]``, scan input)
   * - Clock slew at the typical corner
     - 58.8 ps (limit 60)
     - 33.3 ps
   * - Clock skew, port skew
     - not recorded
     - 44.9 ps, 30.5 ps
   * - Power (TT) and static drop
     - 42.9 mW over the whole run, 1.44 %
     - 68.9 mW in the sustained window, 1.46 % (limit 2.5 %)
   * - Die area, utilization
     - 49,858 um2, 55.2 %
     - 49,858 um2 (limit 50,000), 54.7 %
   * - Cells of all levels, top synthesized, top placed
     - 70,828, 23,686, 38,337
     - 69,789, 22,647, 36,190
   * - Hold buffers added by the clock-tree stage
     - 1,999
     - 1,124
   * - Global route overflow left for detailed routing
     - 0
     - 1 edge over the adjusted capacity, with free tracks
   * - Router violations, DRC violations, LVS
     - 0, 0, pass
     - 0, 0, pass
   * - Crossings found and listed
     - 3,959, all listed
     - 3,959, all listed
   * - Coverage, lines and branches
     - 98.5 %, 98.3 %
     - 98.5 %, 98.0 %
   * - Mutants, all and control
     - 93.3 %, 95 %
     - 93.3 %, 95 %

The flow's ECO check rounds on this layout read the same worst hold as sign-off at FF (+10.3 against
+10.2 ps) in both modes. The top's synthesized cells fell by 1,039 with the RTL change of the two new gates; the cause
was not traced cell by cell. The DRC deck ran on 106 of the die's 528 windows, and 107,166
markers lie in rules that stock blocks break too. The three surviving mutants are those of
signoff-timc-3, explained in ``tb/README.rst``; the control survivor moved from line 486 to 504 of
``timc_capture.sv`` with the gate. The branch coverage fell from 98.3 to 98.0 % (352 to 355
branches, with the gates' enables); the new uncovered branches were not traced.
