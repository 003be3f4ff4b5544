timc-clocks-2: test-mode balance of the top's trees and the tap banks' clock slew
=================================================================================

Two trial builds of the top (``make final-timc``, 8 threads, on the lane of that moment) and a
sign-off timing run of each (``signoff run --only slack,clocks`` with ``[files]`` pointed at a copy
of the layout) decided two changes of the top's clock-tree stage. Trial A delayed the clk_obs and
clk_ring trees, trial B clk_ring alone, which was kept.

1. Hold buffers from the test-mode skew
---------------------------------------

The clock-tree stage of signoff-timc-3 added 1,999 hold buffers. In shift, scan_clk reaches every
tree through the test muxes, and the clk_ring tree (about 180 ps at SS, against about 300 ps for
clk_qtr and clk_half) launched into the register file, the engine's master taps and the tap banks.
``flow/timc/clock_delay.tcl`` now puts a chain of SLVT ``BUFx2`` after the ring's mux, sized from
the measured step of the first buffer to bring the tree to the mean of clk_half and clk_qtr (the
hook runs after the port root buffers are taken out). In trial B the chain took 9 buffers, from
182.9 to 313.7 ps against an aim of 314.0 ps.

Trial A gave clk_obs a chain too (12 buffers, 132.1 to 307.9 ps). That moved the hold repair onto
the ``obs_data`` inputs, because the repaired scan_clk net reaches the obs mux about 145 ps after
the clk_dac mux at FF, so the obs tree was no longer early in shift. It was dropped.

The hold buffers were counted by the register input that each chain of them ends on. The count
before is of the signed-off top's final DEF, which holds the clock-tree stage's, the routed repair's
and the ECO's buffers; the trials' counts are of their clock-tree stage alone.

.. list-table::
   :header-rows: 1

   * - Inputs fed by the buffers
     - signoff-timc-3 (final)
     - Trial A (clock-tree stage)
     - Trial B (clock-tree stage)
   * - clock-tree stage, all
     - 1,999
     - 2,027
     - 1,721
   * - ``u_distributor.input_data`` (from ``in_data``)
     - 397
     - 455
     - 440
   * - ``u_capture.u_obs_capture.data_port`` (from ``obs_data``)
     - 118
     - 477
     - 101
   * - tap banks ``u_engine.g_bank``
     - 338
     - 40
     - 47
   * - reference SRAM ``u_capture.u_reference_even``
     - 271
     - 18
     - 27
   * - master taps ``u_engine.master``
     - 97
     - not in the first ten
     - not in the first ten

The buffers left at the input ports stand on the port budgets' zero minimum input delay, counted
from the mean arrival, into registers that the tree clocks after that mean. They are kept.

2. Clock slew at the tap banks
------------------------------

signoff-timc-3 gave 58.8 ps of clock slew at TT against the specification's 60 ps, at
``u_engine.engine_done_toggle``. Its leaf net carried 49 flops, 11 fF of wire and a tap bank's clock
pin of 25 fF at its far end, 26 um from a ``BUFx24``. Each tap bank's clock pin now takes a
``BUFx12f`` of its own, placed 2 um from the pin and driven from the net above the chosen leaf, so
it stays at the leaf registers' depth (``flow/timc/cts_post.tcl``). The swap of that leaf's driver
to ``BUFx24`` was taken out.

.. list-table::
   :header-rows: 1

   * - Run
     - Clock slew at TT
     - Pin
   * - signoff-timc-3
     - 58.8 ps
     - ``u_engine.engine_done_toggle``
   * - trial A
     - 32.9 ps
     - ``u_capture.u_replay.high_residual[22]``
   * - trial B
     - 33.2 ps
     - ``u_capture.u_replay.high_residual[22]``

3. Setup margin
---------------

Timed with its extracted wires, trial A's routed top read -13.1 ps of setup at SS in the flow's
report, from ``u_lane1/scan_out[0]`` to ``scan_out[2]``, where the route from the lane to the south
edge takes twelve buffers. Sign-off read +30.5 ps on the same path; the two differ in the output
budget's reference register, as timc-hold-1 describes for inputs. Setup is now repaired to a 20 ps
margin at the top, and in trial B sign-off gave +67.8 ps on that path at SS.

The figures of the rebuilt layouts (hold buffers, cell area and power of the final top) are those
of the release run.
