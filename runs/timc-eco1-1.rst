timc-eco1-1: release 1.1 functional ECO on the routed 1.0 top, and its sign-off
==============================================================================

The held swap of release 1.1 was built into the routed top of release 1.0 (build/timc/final.def
of commit 9042445, rebuilt byte for byte here) without a new layout of anything else. The run was
``make eco-patch eco-layout eco-views eco-report eco-picture THREADS=8`` at commit 8fa48c4 (eco/
patches 10 and 20), and the level was then signed off with
``signoff run signoff/timc_eco1.toml -j 12 --record`` (signoff-eco1-1) after the lane's own
sign-off had been run again on the rebuilt lane (signoff-lane-4, SIGNOFF PASS, its record check
25 of 25 within 2 % of signoff-lane-3's figures). The whole ECO, from the synthesis of the patched
RTL to the picture, took about 8 minutes, 4.5 of them in the netlist patch.

::

    SIGNOFF PASS timc_eco1: 30 passed; not applicable: antenna, rebuilt, faults, record

1. Netlist patch
----------------

The patched RTL was synthesized with the 1.0 script (22,602 cells against 22,647; synthesis
restructures the whole top, so the totals do not measure the change). ``scripts/eco_patch.py``
compared every register input, clock-gate enable, macro input and output of the routed 1.0
netlist with the new netlist over the register states, inputs and macro outputs, by decision
diagrams with random simulation where a diagram grew too large (6,051 sinks decided exactly, 356
under cut variables, 110 by simulation; the sign-off's equivalence proof covers all of them).

.. list-table::
   :header-rows: 1

   * - Item
     - Count
   * - sinks whose function changed
     - 32 registers and the engine's clock-gate enable (``pending_commit``, ``pending_load``,
       ``pending_swap``, ``swap_flag``, ``coef_swap``, ``clear_pending``, ``capture_toggle``,
       ``ignored_seen``, ``response_status[2]``, ``response_data[4:0]``, ``tap_write`` and
       ``tap_write_data[15:0]``)
   * - new registers
     - 12: ``u_distributor.mute_count[3:0]`` and ``u_engine.swap_taken`` on clk_dac;
       ``u_engine.swap_wait``, ``swap_ready``, ``commit_held``, ``load_held`` and
       ``swap_clear_toggle`` on clk_qtr; ``u_capture.swap_clear_seen`` on clk_half;
       ``u_regs.swap_in_mute`` behind the register-file gate
   * - cells added by the patch
     - 191 (12 registers, 37 inverters, 142 gates)
   * - start cells removed (left without a load)
     - 96
   * - start gates kept and rewired
     - 52 (among them hold buffers in front of the changed registers, which stay)
   * - pins rewired
     - 48

The plan estimated under a hundred cells. The read-data mux takes 101 of the 191: bits 0 to 4 of
``u_regs.response_data`` change with the ``ID``, ``MODE`` bit 1, ``STATUS`` bit 3 and ``COMMAND``
bits 1, 2 and 4, and synthesis rebuilt that mux so that none of its inner nets carries a 1.0
function, so each bit's tree is copied whole. ``coef_swap`` takes 15 cells and the engine gate's
enable 13. The sixteen ``tap_write_data`` registers, which see ``load_held`` through the busy
term, cost almost nothing, because their old gates were kept and rewired. The patch's bound is set
at 200 cells (``ECO_MAX_CELLS`` in scripts/eco.mk); at 100 the script refuses and names the shared
nets, as it did on the first run. A patch of the same function with the mux corrected in place
rather than copied would be about a quarter of the size; the script does not search for such
corrections, which is listed as a weakness.

The patched netlist was proved equal to the resynthesized one twice: by the team's equivalence
tool in a scratch run outside make, on the same edits (``scan_en`` and ``scan_mode`` held at 0,
the scan outputs taken off both netlists, every clock listed; exit 0, excerpt in
tools/logs/eco1_equivalence.txt), and by the sign-off's ``equiv`` on the final layout's
netlist (6 of 6 items, compared with ``scan_en`` = 0). The script's own check was seen to fail on a
rewired pin left on its old net and on an open input of a new gate.

2. Layout
---------

Every step ran in the router (tools/eco.mk); none failed, so no other tool stood in.

- Edit: fillers and decaps out, 191 cells and 191 nets added, 96 cells removed, 486 nets touched.
- Placement: only the new cells, every start cell locked. Each new register was joined to the
  nearest buffered leaf of its frozen tree whose arrival at SS is no later than the tree's mean,
  and the new cells were placed again with that leaf counted. The clk_dac registers went on
  ``clknet_leaf_14__05472_`` (mute count, leaf at 314.3 to 316.0 ps, tree mean 318.1 ps) and
  ``clknet_leaf_13__05472_`` (``swap_taken``, 314.0 ps), all 9.9 to 22.2 um from their driver.
- Route: 492 nets, of which 301 lost their wires, with the untouched clock wires held; 0
  violations.
- Repair of new paths only: setup at SS in func needed nothing; hold at FF in func added one
  ``BUFx2`` before ``u_engine.swap_ready`` (8.2 ps against the 10 ps aim); hold at FF in shift
  needed nothing.
- Fill, supplies, netlist, GDS, both extractions and the views (one corner a session).

The sign-off's frozen check passed (6 of 6): no start cell moved or resized, the outline, the pins
and their order unchanged, and the clock trees unchanged apart from the 12 new sinks. Its figures:

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-eco1-1
     - Goal
     - Bound's reason
   * - cells added
     - 192
     - at most 220
     - the patch's bound of 200 cells and 20 repair buffers
   * - cells removed
     - 96
     - at most 100
     - this patch's 96, so that a larger sweep is seen
   * - cells resized
     - 0
     - 0
     - start cells are locked; setup repair may swap only new cells
   * - cells moved
     - 0
     - 0
     - frozen placement
   * - nets rerouted
     - 608
     - at most 650
     - the patch's 589 nets (192 added, 96 removed, 301 repinned) and a tenth more for the 19
       neighbours that the router moved here

The picture is runs/timc_eco1.png.

3. Timing against 1.0
---------------------

Worst slack of the sign-off in each mode and corner (signoff-timc-6 on the 1.0 top, signoff-eco1-1
on the ECO's top), in ps:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup 1.0
     - Setup 1.1
     - Hold 1.0
     - Hold 1.1
   * - func, SS
     - +54.0
     - +54.0
     - +29.3
     - +29.3
   * - func, TT
     - +166.0
     - +166.0
     - +16.6
     - +16.5
   * - func, FF
     - +233.0
     - +232.7
     - +10.2
     - +10.2
   * - shift, SS
     - +5,145.0
     - +5,144.3
     - +27.1
     - +29.2
   * - shift, TT
     - +5,343.5
     - +5,343.7
     - +16.6
     - +16.5
   * - shift, FF
     - +5,424.5
     - +5,424.0
     - +10.2
     - +10.2

The worst paths are the 1.0 ones (``scan_out[0]`` from lane 0 for setup,
``u_regs.response_data[10]`` scan input for hold). On paths through a new cell or pin the router's
timer gives setup +388.0 ps at SS (``coef_swap`` from the clk_dac reset synchronizer) and hold
+20.0 ps at FF in func (``swap_ready`` from ``swap_taken``) and +11.7 ps in shift
(build/eco/report.txt). The muted-slot path, from the west ``in_valid`` register through the mute
count to ``coef_swap`` in the engine, is a 1 ns clk_dac path and is not among the worst.

Other sign-off figures, 1.0 against 1.1: placed cells 36,190 and 36,286; cell area 4,830.9 and
4,841.3 um2; wire 315,561 and 317,787 um; power at full load 68.86 and 68.88 mW; IR drop 1.46 %
in both; clock skew 44.9 and 44.9 ps; clock slew 33.3 and 33.4 ps; port skew 30.5 and 30.4 ps;
DRC markers in the rules that stock blocks break 107,166 and 107,282, no other violation in either
(the deck ran on part of the die, as release-review-1 describes); registers 4,501 and 4,513.
Coverage of the patched RTL by the 1.1 bench is 98.5 % of lines and 98.1 % of branches, and the
mutant score 93.3 % (95 % of control), against 98.5 %, 98.0 %, 93.3 % and 95 % for 1.0.

4. Scan
-------

The 12 new registers are plain flops and are not stitched into a chain; the chains and their
lengths are 1.0's. The project's scan check shifts every chain of the ECO's top (checks-eco1-1).
The coverage lost is the stuck-at faults that only these 12 registers can control or observe:
their own inputs and outputs, the mute counter's increment, and the gates of the new cones up to
the nearest scan flop. No fault count was made.
