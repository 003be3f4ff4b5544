timc-mute-1: muted power of the top, and the control and register gates
=======================================================================

The checks-2 run found the top's own standard cells at 1.468 mW muted against 6.902 mW at full load
(21.3 %), while the whole design stood at 4.7 % against the specification's 15 %. This run breaks
the top's muted power down, gates the registers that were clocked in mute for no functional reason,
and checks the changed RTL. The breakdown was made by ``scripts/muted_breakdown.py`` from the
per-instance power of both windows of checks-2 (mute and workload, typical corner) and the top's
routed netlist of that run. The change follows from this breakdown, and the RTL is otherwise frozen.

1. Breakdown
------------

Every register and clock buffer was traced through the clock tree to the gate or mux that drives
its branch. The clock tree is listed below, with the buffers, muxes and gate cells of each branch.

.. list-table::
   :header-rows: 1

   * - Clock
     - Branch
     - Cells
     - Muted (uW)
     - Full load (uW)
   * - clk_dac
     - free
     - 36
     - 287.3
     - 287.3
   * - clk_half
     - free
     - 24
     - 175.6
     - 175.6
   * - clk_dac
     - root, ahead of the gates
     - 14
     - 73.9
     - 73.9
   * - clk_qtr
     - free
     - 21
     - 63.3
     - 63.2
   * - clk_obs
     - free, with the mux
     - 8
     - 49.2
     - 49.2
   * - clk_ring
     - free, with the mux and port buffers
     - 8
     - 12.9
     - 12.9
   * - all
     - history, output, replay, engine and data gates
     - 102
     - 10.4
     - 566.0
   * - scan_clk
     - port, ahead of the muxes
     - 19
     - 0.0
     - 0.0
   * - total
     -
     - 232
     - 672.6
     - 1,228.1

The registers on the free-running branches are listed below by unit. The gated branches hold 3,749
flops, which burn 1.3 uW muted in all.

.. list-table::
   :header-rows: 1

   * - Clock
     - Unit and registers
     - Flops
     - Muted (uW)
   * - clk_dac
     - distributor, input port registers ``input_data``
     - 112
     - 228.6
   * - clk_dac
     - clocks and resets (one flop on the root), ``input_valid``, engine swap flags
     - 19
     - 28.7
   * - clk_half
     - capture, sequencer, block settings, judgement and status
     - 222
     - 134.5
   * - clk_half
     - capture, request and done detectors, mask, sweep flags; reset synchronizers
     - 26
     - 15.6
   * - clk_qtr
     - registers, control registers, command toggles, counters and their event detectors
     - 223
     - 67.3
   * - clk_qtr
     - registers, ring handshake and response; engine request detectors; reset synchronizers
     - 37
     - 11.1
   * - clk_obs
     - observation capture control and synchronizers
     - 23
     - 13.9
   * - clk_ring
     - ring bridge and reset synchronizers
     - 90
     - 10.7

The counters alone (``u_regs.count``, 128 flops) burn 38.8 uW, and the capture's four level bound
and sweep level registers (105 flops) 63.4 uW. The remaining logic burns 281.9 uW muted of 3,580.2
uW at full load. Most of it is in the hold buffers (176.1 uW over 2,356 cells, 166.4 uW of it
behind ``in_data``) and the input buffers (49.2 uW), which switch because the testbench keeps
driving random words on ``in_data`` while ``in_valid`` is low.

::

    top standard cells  muted 1.4680 mW  full load 6.9023 mW  21.3 %
    clk_dac   free           u_distributor.input_data              112     0.2286     0.2023     0.2287
    clk_qtr   free           u_regs.count[*]                       128     0.0388     0.0387     0.0388
    clk_half  free           u_capture.level_ceiling                27     0.0163     0.0163     0.0163

2. Registers clocked in mute
----------------------------

Each group of free-running registers was read in the RTL against section 6.7 of the specification.
The decisions are listed below.

.. list-table::
   :header-rows: 1

   * - Group
     - Decision
     - Reason
   * - input port registers
     - stay
     - the specification keeps them on the free-running branch, so that the first word after a
       mute is caught and opens the history gate
   * - dividers, release sequence and reset synchronizers
     - stay
     - the dividers must run in reset, and a synchronizer must see its clock to release
   * - engine swap flags on clk_dac
     - stay
     - a swap during a mute must take effect
   * - capture sequencer, block settings, level bounds, block tests, sweep level, last result and
       outcome toggles
     - gated
     - each of them changes only on a capture request in the idle state, in a state other than
       idle, or in reset, and the capture is idle through a mute unless a block is requested
   * - capture request and done detectors, filled mask, sweep and pending flags, trigger toggle
     - stay
     - they follow toggles of clk_qtr and clk_obs and the link reset, and the clear of the sweep
       can come in the idle state
   * - control registers, command toggles, event counters and their detectors
     - gated
     - each of them changes only on a ring access, a counted event, the fall of ``tap_write`` or
       in reset
   * - ring handshake, response, link age
     - stay
     - they are reset by the ring link reset alone and must follow the request toggle
   * - observation capture on clk_obs
     - stay
     - the capture runs on clk_obs independently of transmit, and 13.9 uW gives no reason to gate
       it
   * - ring bridge on clk_ring
     - stay
     - it must forward traffic for other nodes, and burns 10.7 uW

3. RTL change
-------------

Two gates were added with the clock gate wrapper. Both take ``scan_en`` as test enable, as every
functional gate does, and both are open in reset. Their enables are formed from registers. Two
terms cross between the synchronous clocks: the capture request compares the clk_qtr
``capture_toggle`` with its clk_half copy, and the counted events compare the capture's clk_half
outcome toggles with their clk_qtr copies. Both are paths of 2 ns that the sequencer and the
counters already use. Because
each gate passes every edge at which a register behind it can change, the registers load the same
values on the same edges, and the ports are cycle-identical.

.. list-table::
   :header-rows: 1

   * - File and lines
     - Gate
     - Enable
     - Registers moved
   * - ``rtl/top/timc_capture.sv``, 113 to 130 (gate), 141, 387, 396, 438, 569 to 576, 581
     - ``u_control_gate`` on clk_half
     - ``!half_reset_n | capture_event | (state != IDLE)``
     - block settings, level bounds, block tests, sequencer, sweep level, status and outcome
       toggles (222 flops)
   * - ``rtl/top/timc_regs.sv``, 11 (port), 171 to 189 (gate), 256, 298, 326, 354
     - ``u_register_gate`` on clk_qtr
     - ``!qtr_reset_n | access | tap_write | (|count_event)``
     - control registers, command toggles, counter event detectors and counters (223 flops)
   * - ``rtl/top/timc.sv``, 284
     -
     -
     - ``scan_en`` connected to the register file

``sweep_level`` was moved out of the mask block into a block of its own on the gated clock, with
the sweep clear's priority kept in its load condition, because the mask and sweep flags stay on the
free clock. Both gates were added to the table of section 6.7 of the specification, with a rule that
names the detectors that stay on the free-running clocks.

4. Checks
---------

The sign-off command was run on the changed RTL with ``signoff run signoff/timc.toml --only
design,bench,coverage,mutants -j 4 --out /var/cache/exp/P-db``. Its results are listed below beside
those of signoff-timc-3.

.. list-table::
   :header-rows: 1

   * - Check
     - signoff-timc-3
     - This run
   * - design
     - pass
     - pass, 14 of 14 items
   * - bench
     - pass
     - pass, 15 of 15 items, 8.0 samples per cycle
   * - coverage, lines and branches
     - 98.5 %, 98.3 %
     - pass, 98.5 % (901 of 915), 98.0 % (348 of 355)
   * - mutants, all and control
     - 93.3 %, 95.0 %
     - pass, 28 of 30 and 19 of 20 caught, one of each proved equivalent

The three survivors are those already traced in the testbench's list of mutants left alive (the
``qtr_enable`` reset value, the unreset first stage of the ring handshake's clk_qtr synchronizer,
and the inverted ``DECIDE`` match for ``window_offset``). The bench's figures were those of the
top's last full sign-off report: 8 samples per cycle, a latency of 10 cycles, and a mismatch falling
from -31.0 to -51.3 dB.

::

    PASS  design       14 of 14 items passed, 28 s
    PASS  bench        15 of 15 items passed, 142 s
    PASS  coverage     3 of 3 items passed, 156 s
    PASS  mutants      2 of 2 items passed, 526 s
    SIGNOFF PARTIAL timc (not signed off): 4 passed; not run: lock, gatesim, size, equiv, ...

The four-state reset check of the top was run on the changed RTL with ``make check-reset-timc
CHECKS_DIR=/var/cache/exp/P-reset THREADS=4`` and passed, with no unknown ``dac_frame``,
``ring_out_valid`` or ``dac_data`` bit in 2,000 cycles after release. The lane was not run, because
nothing in ``rtl/common`` or ``rtl/lane`` changed.

5. Estimate of the saving
-------------------------

The saving was estimated from the breakdown, not measured, by the same script given the moved
registers by name (``--gate``). Each moved register keeps only its leakage, each leaf buffer of
clk_half and clk_qtr loses the share of its power that the moved clock pins make up among its sinks,
and each new gate cell costs the mean of the existing ones. The estimate is listed below.

.. list-table::
   :header-rows: 1

   * - Gate
     - Flops
     - Registers (uW)
     - Leaf buffers (uW)
     - Whole leaves
     - Saving, muted (uW)
   * - control
     - 222
     - 134.7
     - 56.4
     - 7
     - 189.7
   * - register
     - 223
     - 67.5
     - 29.0
     - 6
     - 95.1

The registers behind both new gates show no switching power in either window of checks-2, and the
replay branch is idle in both, so no capture, access or counted event falls in them and both gates
would stay closed. The saving at full load was therefore taken in the same way. The figures before
and after are listed below. Both are estimates, and the top's figures rest on typical-only SRAM
views.

.. list-table::
   :header-rows: 1

   * - Figure
     - checks-2
     - After the gates, estimate
   * - Top's own cells, muted
     - 1.468 mW
     - 1.183 mW
   * - Top's own cells, full load
     - 6.902 mW
     - 6.619 mW
   * - Top's own ratio
     - 21.3 %
     - 17.9 %
   * - Whole design, muted of full load
     - 1.605 of 34.207 mW, 4.7 %
     - 1.320 of 33.924 mW, 3.9 %

6. Not run
----------

The layout was not rebuilt, so the saving has not been measured, and timing of the new enable
paths, equivalence, clock-domain crossings and the scan shift simulation have not been run on the
changed design. The measured figure will come from the mute and workload windows of the rebuilt
layout. The two enable paths between clk_half and clk_qtr should be read in the rebuilt layout's
timing, because a gate sits nearer the root than the flops it feeds and so leaves less of the 2 ns.

The largest remaining muted load of the top is the clk_dac free branch with the input port
registers (516 uW together), which the specification keeps running, and the hold and input buffers
on ``in_data`` (about 216 uW), which switch only because the testbench drives random words in a mute.
Neither was changed here.

The breakdown script fails, with exit 1, when a netlist clock pin cannot be traced to a known
branch driver, and when the two power tables do not come from the same layout. Both were seen
once, with the lane's netlist and with the lane's mute table given in place of the top's.
