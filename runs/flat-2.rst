flat-2: flat timing judges every endpoint
=========================================

The flat check of flat-1 listed the port paths without judging them, and timed the tap update in
one cycle because the top's multicycle names no startpoint in the flat design. Both are mended here,
and every endpoint of each session is now judged.

The port budgets of the top count from the register nearest the mean clock arrival. Linked flat, the
sign-off's helper takes the lanes' registers into that mean and picks one of them. The flat sessions
now replace ``at_mean_arrival`` as soon as an SDC has sourced the helper
(``scripts/own_reference.tcl``), so that the mean and the reference pin are taken over the top's own
edge-triggered registers only, leaving out the lanes, the SRAMs and the clock gates, as the top's
sign-off does. A register counts for a clock only where that clock is the one it takes, because
``all_registers -rise_clock clk_dac`` also returns the registers of clk_half and clk_qtr.

The tap-update multicycle of the top starts at the lanes' ``acc_data`` pins. The flat design reads
``constraints/timc_func_flat.sdc`` after the functional SDCs. It takes that multicycle back and sets it
again from the lanes' accumulator registers (``u_lane*/u_correlator.accumulator*``, 364 per lane in
the routed lane netlist) through the ``acc_data`` pins to clk_qtr, so the acc_tap select from the
engine keeps its single cycle. Each session records every exception with its file and line. A
message that an object or exception matches nothing fails the check unless it names an exception
that was taken back. After the slack tables, the multicycles are taken back and their paths timed
again, and then every exception is taken back and must still find a path of its own check, timed or
unconstrained. The rules of flat-1 for crashes, time-outs, missing inputs and unparsed lines are
unchanged.

1. Run
------

The check was run from the work tree on 88c81a1 with the changes above, on the layouts of
signoff-lane-2 and signoff-timc-3 (design and flow of 948cfcd), with four sessions of one thread
each, in 10 s:

::

    make check-flat CHECKS_DIR=/var/cache/exp/F-checks FLAT_THREADS=1 \
      timc_FLAT_NETLISTS="build/timc/final.v LANE/final.v" FLAT_BLOCK_SPEF=LANE/6_final.spef

``LANE`` holds copies of the lane's ``final.v`` and ``6_final.spef`` of signoff-lane-2, taken before
the lane in ``build/`` was rebuilt. The first rebuild (13:54 UTC) gave a byte-identical netlist and
SPEF, and the second (14:02 UTC) a changed netlist. Run on ``build/`` as it stood after the first
rebuild, the check failed on its date rule alone:

::

    FAIL  flat/inputs  build/lane/final.v of 2026-12-20 13:54 is newer than build/timc/final.v of 2026-12-20 11:18

2. Results
----------

All four sessions pass, with 93,681 cells, 637 drivers without parasitics (all of them drive
nothing) and none partly annotated. 14 exceptions of the functional mode match paths and two are
taken back for their flat form, and both exceptions of shift match paths. The worst slack of each
region is compared below with flat-1, in ps. The ports were not judged in flat-1.

.. list-table::
   :header-rows: 1

   * - Mode, corner, check
     - Inside a lane
     - Across a boundary
     - Top
     - Ports, flat-1
     - Ports, flat-2
   * - func SS setup
     - +100.85
     - +127.47 (flat-1 +48.2)
     - +107.44
     - +24.5
     - +21.48
   * - func SS hold
     - +39.97
     - +156.99
     - +38.29
     - +44.8
     - +44.75
   * - func FF setup
     - +530.73
     - +541.09
     - +456.39
     - +226.1
     - +229.60
   * - func FF hold
     - +13.45
     - +56.50
     - +12.71
     - +11.2
     - +11.16
   * - shift SS hold
     - +39.97
     - +156.99
     - +38.29
     - +12.3
     - +9.78
   * - shift FF hold
     - +13.45
     - +56.50
     - +12.71
     - +4.2
     - +3.30

Shift setup is over 5 ns everywhere. The worst port path in func SS setup is ``u_lane1`` chain end to
``scan_out[3]``, and in shift FF hold ``in_data[6]`` to its input register. The boundary figure of
func SS setup rises from +48.2 to +127.47 ps because the tap update now has its multicycle.

3. Port budget reference
------------------------

The table below gives, for each clock, the flat session's mean over the top's own registers, its
reference pin, and the pin that the top's sign-off chose in signoff-timc-3 (its ``effective.sdc``)
with that pin's arrival in the same flat session. Arrivals are midway between early and late, in ps.

.. list-table::
   :header-rows: 1

   * - Mode, corner, clock
     - Own registers
     - Flat mean
     - Flat reference pin
     - Sign-off's pin, arrival flat
     - Gap
   * - func SS clk_dac
     - 921
     - 260.67
     - ``u_output.dac_data[66]``
     - ``u_output.dac_data[73]``, 260.85
     - 0.18
   * - func SS clk_obs
     - 87
     - 120.34
     - ``u_capture.u_obs_capture.data_port[33]``
     - ``data_port[44]``, 120.60
     - 0.28
   * - func SS clk_ring
     - 90
     - 167.42
     - ``u_ring.request_command[0]``
     - the same pin, 167.43
     - 0
   * - func FF clk_dac
     - 921
     - 168.09
     - ``u_distributor.window_data[59]``
     - ``u_distributor.input_data[59]``, 167.59
     - 0.49
   * - func FF clk_obs
     - 87
     - 70.86
     - ``u_capture.u_obs_capture.data_port[42]``
     - ``data_port[17]``, 70.67
     - 0.17
   * - func FF clk_ring
     - 90
     - 115.63
     - ``u_ring.ring_out_data[0]``
     - ``u_ring.in_valid``, 115.60
     - 0.02
   * - shift SS scan_clk
     - 4,501
     - 596.34
     - ``u_capture.u_replay.best_index[3]``
     - ``u_distributor.word_previous[109]``, 595.48
     - 0.86
   * - shift FF scan_clk
     - 4,501
     - 339.68
     - ``u_capture.level_floor[9]``
     - ``u_distributor.input_data[77]``, 338.83
     - 0.85

The flat reference lies within 1 ps of the sign-off's. The sign-off's own mean for clk_dac at SS was
261.7 ps (signoff-timc-3), 1.0 ps from the flat mean, and both count 4,501 registers of the top on
scan_clk. Over every register on clk_dac, lanes included, the mean would be 265.45 ps at SS and
171.37 ps at FF (6,225 registers), which is the offset that flat-1 could not judge.

4. Tap update with and without the multicycle
---------------------------------------------

The tap update has 273 endpoints (the engine's master taps) in each session. Its worst slack with
the flat multicycle and with the multicycle taken back is given below, in ps. No endpoint fails
either way.

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup with
     - Setup without
     - Hold with
     - Hold without
   * - SS
     - +2,048.19
     - +48.19
     - +327.98
     - +327.98
   * - FF
     - +2,898.54
     - +898.54
     - +152.70
     - +152.70

The worst setup path at SS runs from ``u_lane1/u_correlator.accumulator[1][4][23]`` to
``u_engine.master[3][6][13]``. Hold is the same with and without, because the hold multiplier of 1
with ``-start`` puts the hold check back on the edge of the single-cycle case.

5. Seen to fail
---------------

Each input below was given to ``make check-flat`` in a folder of its own, and each failed the check.

.. list-table::
   :header-rows: 1

   * - Input
     - Result
   * - Flat SDC with the accumulators misspelt (``u_correlator.acumulator*``)
     - FAIL in func SS and FF: ``[WARNING STA-0349] instance 'u_lane*/u_correlator.acumulator*' not
       found``, two ``set_multicycle_path does nothing: one of its lists is empty``, and
       ``set_multicycle_path at misspelt.sdc:19 matches no path`` with the same for line 20
   * - Flat multicycle to clk_obs in place of clk_qtr
     - FAIL in func SS and FF: ``set_multicycle_path at no_path.sdc:19 matches no path``, and line 20
   * - Flat SDC with every line to clk_obs, so that it takes back nothing
     - FAIL in func SS and FF: both lines of the top's multicycle (``timc_func.sdc`` 133 and 134)
       with ``no path can start at 'u_lane0/acc_data[51]'`` and as matching no path, and both flat
       lines as matching no path
   * - Lane netlist and SPEF rebuilt after the top
     - FAIL, the date rule of section 1

The first run with the misspelt name ended the sessions with status 1, because taking back an
exception with an empty list is an error in the timer. Those steps are now guarded, so the table
shows the cause. Every row above was run again with the guarded script.

6. Open points
--------------

The top's tap-update multicycle names ``acc_data`` as startpoints, and the timers refuse them on the
lanes' timing views too. The sign-off's func SS session of signoff-timc-3 logs 416 warnings
``STA-1554 ... is not a valid start point`` on those pins, and the view sessions of lane-model-1 give
the same message. Sign-off has therefore timed the tap update in one cycle, which
is stricter and still passes (+46.98 ps at SS on the corrected views at ``u_lane1/acc_data[49]``,
lane-model-1). A form that
matches in both views and the flat design is ``-from [get_clocks clk_half] -through $acc_pins -to
[get_clocks clk_qtr]``. With it in the top's SDC, ``constraints/timc_func_flat.sdc`` would have
nothing to take back and would have to go.

Not run: ``make checks`` as a whole, the typical corner, and the check on the lane's second rebuild,
whose netlist no longer matches the top's layout. ``FLAT_LEVEL=lane`` was run once as a smoke test
on that rebuild and passed. An exception is marked as taken back only when the lists given to
``unset_path_exceptions`` are exactly those it was set with.

After this run the top's SDC took that form, and ``constraints/timc_func_flat.sdc`` was removed, so
the flat design reads the top's own multicycle and no exception of its own. The figures of the
rebuilt layouts are in the run that follows.
