signoff-timc-2: top sign-off on the first layout of timc-shift-1
================================================================

The sign-off command was run in full on the top's first layout of timc-shift-1 (``signoff run
signoff/timc.toml -j 12 --record``, 18 minutes 37 s), after the lane's run signoff-lane-2 had
passed. It ended as below.

::

    SIGNOFF FAIL timc (not signed off): 23 passed; failed: equiv, rtl, structure, crossings, slack,
    clocks, record; not applicable: frozen, antenna, rebuilt, faults

Five of the failures were pending rows of signoff-timc-1 under which nothing failed any more
(``nothing fails under the pending row ...: remove the row``): the tie net on ``scan_out[8]``
(structure, equiv and rtl macros), the 48 undecided registers (rtl), shift hold (slack) and the
missing record. The 48 registers were decided once the SRAM input was mended, so they followed from
it. The rows were taken out of ``signoff/pending``. Two failures were new:

::

    fail unlisted/func: 1 crossings with no [[crossing]] entry: u_capture.u_obs_capture.data_port[63]
    (clk_obs) to scan_out[11] (clk_dac)

    fail slew/func/TT: 67.692 ps (at most 60), u_engine.engine_done_toggle$_SDFFE_PP0P_/CLK; 4 of
    4501 pins over

The stitcher now ends chain 3 on another observation register, so the crossing entry names them all
(``u_capture.u_obs_capture.data_port*`` to ``scan_out``). The slew is that of one leaf of the
engine's tree, which drove 49 registers and tap bank 0's clock pin (25 fF) from a ``BUFx12f``
(section 3 of timc-shift-1). Setup was +80.3 ps and hold +2.3 ps (shift, FF) in this run.
