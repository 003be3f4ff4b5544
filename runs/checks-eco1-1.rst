checks-eco1-1: own checks on the ECO's top
==========================================

``make checks ECO=1 THREADS=4`` ran the ten own checks on the top of timc-eco1-1 (build/eco), with
the patched RTL for the reset simulation and the router's own extraction of the ECO's layout
(build/eco/final_flow.spef, made as the flow's final report makes 1.0's), so that the figures
compare with checks-3 and checks-4 on 1.0. The lane is 1.0's.

The first run ended with 8 passed and 2 failed, both from the make include, not from the design:

::

    FAIL  clocks/timc/slow   cannot read: ... build/checks-eco1/clocks/timc_slow.tsv
    FAIL  flat/func/slow/parasitics   788 drivers unannotated (596 of them drive nothing), 202 partly
          annotated, limits 10 and 0; first with loads: eco1__26306_/Y ...

The clock check had named the top's tables after the level timc_eco1, which the report does not
read, and the flat check had read 1.0's SPEF under the ECO's netlist, so that the new nets had no
parasitics. Both failed rather than passing on the wrong data. After the fix in scripts/checks.mk
(commit ef03286) the two were run again alone and passed; the other eight passed in the first run.

.. list-table::
   :header-rows: 1

   * - Check
     - 1.0 (checks-3, checks-4)
     - After the ECO
   * - floorplan
     - pass
     - pass (the ECO's final DEF as the top's layout; channels 11.88 to 11.90 um)
   * - SLVT share, top and design
     - 3.86 % of the design
     - 4.18 % of the top (1,515 of 36,286), 3.86 % of the design
   * - clk_dac insertion at SS, top's flops
     - 344.0 ps (limit 350)
     - 344.0 ps, the same register
   * - clk_dac skew at SS, top
     - 30.5 ps (limit 80)
     - 30.5 ps
   * - clk_half and clk_qtr insertion at SS, top
     - 327.1, 336.1 ps (release-review-1)
     - 327.5, 337.3 ps; the new registers on their leaves add 0.4 and 1.2 ps to the latest ones
   * - largest offset between the synchronous clocks at a lane
     - 11 to 15 ps
     - 11.1 to 15.0 ps
   * - flat timing, func at SS: setup, hold
     - +27.4, +29.6 ps
     - +27.5, +29.8 ps
   * - flat timing, func at FF: setup, hold
     - +215.5, +6.8 ps
     - +215.5, +6.7 ps (lane 0, shadow to active)
   * - flat timing, shift at SS: setup, hold
     - +5,089.7, +24.5 ps
     - +5,090.6, +26.9 ps
   * - lane timing views against flat timing
     - at most 5.9 ps too kind
     - at most 5.90 ps too kind, within the least slack at a lane pin
   * - scan shift, top
     - 12 chains pass
     - every chain passes, lengths unchanged; the 12 new registers are on no chain
   * - four-state reset, top
     - pass
     - pass, on the patched RTL
   * - muted standard-cell power, top's own and design
     - 17.9 %, 4.0 %
     - 18.1 %, 4.0 % (limit 15 % of the design)

Every new register drives a clock pin of a buffered leaf chosen early (timc-eco1-1), and the latest
register of the clk_dac tree is the same as on 1.0. With sign-off's extraction in place of the
router's, ``make check-clock-stages`` (timc-insertion-1's method) puts the latest clk_dac register
of the ECO's top at 349.97 ps against 349.98 ps on 1.0, 0.03 ps inside the specification's 350 ps.
That margin is the same as 1.0's and stays open.

Coefficient swap group in flat timing (``make check-swap ECO=1``), against release-review-1:

.. list-table::
   :header-rows: 1

   * - Group, worst path
     - Setup SS
     - Hold SS
     - Setup FF
     - Hold FF
   * - among the swap registers, 1.0
     - +665.94
     - +69.57
     - +812.96
     - +23.74
   * - among the swap registers, after the ECO (``swap_wait`` and ``swap_taken`` to
       ``coef_swap`` and ``swap_ready``)
     - +481.98
     - +60.20
     - +736.38
     - +22.21
   * - swap registers into the lanes, 1.0
     - +365.34
     - +319.73
     - +659.65
     - +158.76
   * - swap registers into the lanes, after the ECO
     - +529.15 (lane 0)
     - +327.65 (lane 0)
     - +654.98 (lane 3)
     - +162.72 (lane 0)
   * - shadow to active, worst lane, 1.0
     - +649.02
     - +55.24
     - +827.81
     - +6.76
   * - shadow to active, worst lane, after the ECO
     - +649.62
     - +55.21
     - +827.82
     - +6.74 (lane 0)
   * - clk_dac to clk_qtr through the swap logic, 1.0
     - no path
     - no path
     - no path
     - no path
   * - clk_dac to clk_qtr through the swap logic, after the ECO (``swap_taken`` to
       ``swap_clear_toggle`` and ``swap_ready``)
     - +599.32
     - +60.20
     - +734.37
     - +22.21

The ECO does not touch the lanes' shadow-to-active paths, where clk_qtr reaches the lanes' pins
12.0 to 12.7 ps before clk_dac at FF; their hold stays at +6.7 ps in flat timing, inside the lanes,
and is listed as open. The new clk_dac to clk_qtr paths are single cycle, as the specification
states, and hold +22.2 ps at FF.
