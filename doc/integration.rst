=================================
Wollongong-TIMC Integration Notes
=================================

1. Block
========

Wollongong-TIMC is placed once in each of the radio's eight transmitters, between the digital
upconverter and the DAC. It is delivered as one hard block of 154.656 x 322.380 um, which holds the
four lanes and the eight SRAMs. Its ports, registers and the outcome of meeting requests are given in
the Wollongong-TIMC Interface and Register Map, and its function, clocks and floorplan in the
Wollongong-TIMC Specification. This note gives what the chip needs beyond those documents. The
measured clock figures behind it are in the Wollongong-TIMC Cross-Ratio and Idle Report.

The block comes in two products with the same function, outline and pins: release 1.1 with clk_dac
at 1.0 ns for an 8 GS/s DAC, and the 9 GS/s grade with clk_dac at 0.888 ns. Sections 2 to 12 describe
release 1.1, and section 13 gives what differs in the grade.

2. Views
========

``make handoff RUN=name`` collects the views of one rebuild in one folder for each product,
``build/handoff/8gs`` for release 1.1 and ``build/handoff/9gs`` for the 9 GS/s grade. Each folder has
a manifest (``MANIFEST.tsv``) that names the release and its commit and gives each file's level,
corner or mode, checksum and run. In the release 1.1 folder the top's views are those of the top
after the release 1.1 ECO (section 12), and the lane's are release 1.0's. The target fails
when a view is missing, when the netlist is not that of the last finished layout, or when a file
differs from the one that the level's sign-off run read. The views are listed below.

.. list-table::
   :header-rows: 1

   * - View
     - Top (``timc``)
     - Lane (``timc_lane``)
     - Corners or modes
   * - GDS
     - routed top with the lanes' layout, the SRAMs as the kit's empty cells
     - routed lane
     - 
   * - LEF
     - abstract of the top
     - abstract of the lane
     - 
   * - Liberty
     - timing model of the top
     - timing model of the lane
     - SS, TT, FF
   * - netlist
     - routed top, lanes as instances of ``timc_lane``
     - routed lane
     - 
   * - SPEF
     - sign-off extraction of the top
     - sign-off extraction of the lane
     - SS, TT, FF
   * - SDC
     - ``func`` (case file, then constraints), ``shift``
     - 
     - func, shift
   * - report
     - sign-off summaries of both levels, the Cross-Ratio and Idle Report, the own checks' results
     - 
     - 

The timing models are written from the routed level, one session per corner, in the functional mode
with ``scan_mode`` and ``scan_en`` held low and without a driving cell. The top's models rest on the
lanes' models and on the SRAMs' typical-only views. They leave out exceptions with ``-through`` or
``-to``, which makes them tighter than the constraints.

The SPEF of each corner is the one that sign-off timed. It is one extraction of the layout with the
kit's single rule set, so the files of SS, TT and FF are identical and the RC is the same at every
corner. The manifest says so where it holds. The flow's own extraction is not handed off.

The constraints are in ps and fF. Their port budgets name their reference register through a helper
of the sign-off command (``at_mean_arrival``), which the chip's timer must provide, or which must be
replaced by the reference register's clock pin before the constraints are read elsewhere.

3. Clocks and resets
====================

The clocks at the boundary are listed below with the period and setup uncertainty that release 1.1
is signed off with. Hold uncertainty is 10 ps on every clock.

.. list-table::
   :header-rows: 1

   * - Clock
     - Pin
     - Period
     - Setup uncertainty
     - Relation
   * - ``clk_dac``
     - east edge, M4
     - 1.0 ns
     - 30 ps
     - source of clk_half and clk_qtr
   * - ``clk_obs``
     - north edge, M5
     - 2.0 ns
     - 60 ps
     - asynchronous to every other clock
   * - ``clk_ring``
     - south edge, M5
     - 10.0 ns
     - 300 ps
     - asynchronous to every other clock
   * - ``scan_clk``
     - south edge, M5
     - 10.0 ns
     - 300 ps
     - shift mode only, with ``scan_mode`` high

clk_half and clk_qtr are made inside the block by clock gates on the clk_dac root, with rising edges
aligned to clk_dac, and need no pins. Every crossing between clk_dac, clk_obs and clk_ring passes
through a synchronizer inside the block, so the chip needs no phase relation between them. In the
routed block clk_dac reaches the top's own flops within 344.0 ps of its pin and the lanes' flops
within 331.2 ps at SS (runs checks-3 and release-1), against limits of 350 ps and 595 ps.

The three resets may be asserted at any time and in any order. Each is released inside the block
through its own synchronizer, so the chip needs no reset sequencing. Transmit starts 15 clk_dac
cycles after ``rst_dac_n`` rises. The first word taken, and the effects of the reset of one domain
alone, are given in the Wollongong-TIMC Interface and Register Map, section 10.

4. Port budgets
===============

Every port is registered inside the block. A port's budget is the share of the period that the
chip may use outside the block, counted from the clock edge as it arrives at the block's port
registers, on the mean of their arrivals. The chip's clock at each clock pin must therefore be
balanced with the block's own latency to its port registers, which is given below from sign-off run
signoff-timc-5 (release-1 gives the same).

.. list-table::
   :header-rows: 1

   * - Clock
     - Port registers
     - Mean arrival SS
     - Mean arrival TT
     - Mean arrival FF
     - Largest deviation SS
   * - clk_dac
     - 227
     - 303.3 ps
     - 233.4 ps
     - 196.2 ps
     - 12.7 ps
   * - clk_obs
     - 65
     - 127.6 ps
     - 96.0 ps
     - 79.0 ps
     - 1.5 ps
   * - clk_ring
     - 18
     - 301.6 ps
     - 233.4 ps
     - 195.9 ps
     - 1.0 ps
   * - scan_clk, shift
     - 316
     - 502.5 ps
     - 371.5 ps
     - 299.4 ps
     - 30.5 ps

The budgets in the functional mode are listed below. The minimum delay of every port is 0, so the
chip must hold each input until the clock edge has reached the port registers, and may capture each
output at that edge.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Direction
     - Budget outside the block
   * - ``in_data``, ``in_valid``
     - clk_dac
     - in
     - 450 ps
   * - ``dac_data``, ``dac_frame``
     - clk_dac
     - out
     - 550 ps
   * - ``obs_data``, ``obs_valid``
     - clk_obs
     - in
     - 1.0 ns
   * - ``ring_in_data``, ``ring_in_valid``
     - clk_ring
     - in
     - 4.5 ns
   * - ``ring_out_data``, ``ring_out_valid``
     - clk_ring
     - out
     - 4.5 ns
   * - ``scan_in``
     - clk_dac
     - in
     - 500 ps
   * - ``scan_out``
     - clk_dac
     - out
     - 500 ps
   * - ``scan_mode``, ``scan_en``
     - static
     - in
     - held low
   * - ``rst_dac_n``, ``rst_obs_n``, ``rst_ring_n``
     - none
     - in
     - none, asserted asynchronously

In shift mode every data port has a budget of 4.0 ns on scan_clk, in and out. Each port is timed
with a ``BUFx2_ASAP7_75t_R`` driver and a load of 4 fF.

5. Pins and outline
===================

The pins follow the data flow. They are listed below with their edge and layer, in um from the
block's lower left corner.

.. list-table::
   :header-rows: 1

   * - Pins
     - Edge
     - Layer
     - Position
   * - ``in_valid``, ``in_data[0]`` to ``in_data[111]``
     - west
     - M4
     - y from 230.12 down to 17.20, sample 0 to the north
   * - ``dac_frame``, ``dac_data[0]`` to ``dac_data[111]``
     - east
     - M4
     - y from 230.12 down to 17.20, in the same order, with ``clk_dac`` and ``rst_dac_n`` between
       ``dac_data[55]`` and ``dac_data[56]``
   * - ``clk_dac``, ``rst_dac_n``
     - east
     - M4
     - y 124.14 and 123.18, opposite the clock root
   * - ``clk_obs``, ``rst_obs_n``, ``obs_valid``, ``obs_data``
     - north
     - M5
     - x 47.34 to 107.34, over the observed register files
   * - ``clk_ring``, ``rst_ring_n``, ``ring_in_*``, ``ring_out_*``
     - south
     - M5
     - x 18.40 to 73.31
   * - ``scan_clk``, ``scan_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - south
     - M5
     - x 81.32 to 101.48

The rows start 1.08 um inside the outline. The abstract obstructs M1 to M9 over the whole outline,
so the chip routes nothing across the block and reaches every pin at the edge. The top routes its
signals on M2 to M7, above the lanes on M6 and M7, and M8 and M9 carry power only.

6. Observation path
===================

The observation receiver must deliver its samples at 2 GS/s, four per clk_obs cycle, at four times
the scale of a DAC code, and must keep ``obs_valid`` high from the first word of a block to the last.
The search of a block's lag covers -6 to 6 steps of four DAC samples. ``DELAY`` must be set once per
transmitter so that the reported lag lies near the centre of the search. The lag moves by four steps
for each step of ``DELAY``. It may differ by two or four steps between blocks: the start of an
observed block is known only to within one clk_obs cycle, and the phase of the divided clocks
against clk_obs, taken at each release of ``rst_dac_n``, moves it by two. For a given observation
path the lags span four steps, and the Wollongong-TIMC Specification, section 4.1, gives them and
the ``DELAY`` that centres them. The lag of every block is reported in ``LAST_RESULT``.

7. Register ring
================

The eight blocks of a radio share one ring. A request reaches the block whose position matches its
hop count, so no block needs a strap. The ring controller must keep at most one request
outstanding, and must wait for the response before sending the next, since bytes that arrive while
a block sends its response are dropped and counted.

8. Test
=======

The block has twelve scan chains, two in each lane and four in the top, on ``scan_in[11:0]`` and
``scan_out[11:0]``. Bits ``2l`` and ``2l+1`` are the chains of lane ``l``, and bits 8 to 11 those of
the top. In shift mode ``scan_mode`` and ``scan_en`` are high, ``scan_clk`` at 100 MHz clocks every
flop, and the functional clocks are not used. The chains are listed below as traced and shifted by
the scan check of run checks-2.

.. list-table::
   :header-rows: 1

   * - Chains
     - Flops each
     - Output against input
   * - 0 to 7 (lanes)
     - 957
     - inverted
   * - 8 to 10 (top)
     - 1,120
     - not inverted
   * - 11 (top)
     - 1,121
     - inverted

The kit's scan flop has only an inverted output, so a chain inverts where it holds an odd number of
inversions. Chain 11 ends on an observation data register, so ``scan_out[11]`` follows that register
in the functional mode and carries no function outside shift mode. In the functional mode
``scan_mode`` and ``scan_en`` must be held low.

9. Power
========

The block's grid has meshes on M8 and M9. The supply pins are the M9 straps, 1.6 um wide, running
the full height on an 8 um pitch with VDD and VSS alternating every 4 um. Each rail is fed from its
own bumps at a 50 um pitch, each bump feeding the M9 straps of its rail under its 16 um pad. The
bump centres that sign-off was run with are listed below, in um from the block's lower left corner.

.. list-table::
   :header-rows: 1

   * - Rail
     - Bump centres
     - Bumps
   * - VDD
     - x 25, 75 and 125, y 25 to 275 in steps of 50
     - 18
   * - VSS
     - x 50 and 100, y 50 to 300 in steps of 50
     - 12

The sign-off power grid analysis places its sources at the straps under each pad, at the pad's
centre line and 6 um either side, because a single point per bump concentrates the current where a
lane draws most. The static drop budget of 3% per rail is shared between the levels, since their
drops add. The top takes 2.5% and each lane 0.5%, and both rest on this feed. The results are listed
below at the typical corner over the sustained traffic of ``test=workload`` (22,781 to 27,811 ns).

.. list-table::
   :header-rows: 1

   * - Level
     - VDD drop
     - VSS drop
     - Share
     - Run
   * - top
     - 1.46% (10.2 mV)
     - 1.25% (8.8 mV)
     - 2.5%
     - signoff-timc-5
   * - lane
     - 0.109% (0.77 mV)
     - 0.132% (0.92 mV)
     - 0.5%
     - signoff-lane-3

The full load at the typical corner is 68.9 mW in that window (signoff-timc-5), of which 62.2 mW is
the SRAMs at their planning figures (6, 3 and 2 mW per macro) and the lanes at their own level's
figure (6.78 mW each, signoff-lane-3). The worst drop lies at the observed register files under the north edge.

10. Estimates
=============

The kit's SRAMs have a typical view only, which stands at SS and FF with a 10% derate, and a fixed
planning power. The figures below rest on those views, so they are estimates.

.. list-table::
   :header-rows: 1

   * - Figure
     - Where it stands
   * - setup and hold of the top at SS and FF, and of the flat design
     - the top's sign-off runs, the flat timing check, the Cross-Ratio and Idle Report
   * - the top's Liberty models
     - the views of section 2
   * - the top's power and muted power ratio
     - section 9, the Cross-Ratio and Idle Report, section 4
   * - the top's static IR drop
     - section 9

The lane's figures and views rest on the kit's standard cells alone and are not estimates.

11. Lane timing model
=====================

The top is signed off with each lane timed through the lane's Liberty view of the corner. ``make
check-lane-model`` compares those views with flat timing of the same boundary paths, the lane's
netlist and SPEF standing in each lane, by the slack through every lane pin at SS and FF in both
modes. A view may be too kind by no more than the least slack that the top leaves at any lane pin in
that mode, corner and check, and the check fails above it.

The lanes' views give their setup and hold checks without the 5% late derate that flat timing puts
on the lane's own cells and wires. Without it, the views of the rep inputs were up to 35.78 ps too
kind in setup at SS (run checks-3), more than the least slack at a lane pin (26.58 ps), and the check
failed. Wherever the lanes are timed through their views, as sign-off times the top, their checks now
take that derate from ``constraints/timc_views.sdc``; the flow and the flat design do not read it.

The largest differences in run checks-4 are given below, as the view's slack less the flat slack in
ps, so that a positive figure is a view that is too kind. The flat sessions read the flat design's
own tap-update multicycle (``constraints/timc_func_flat.sdc``), as the flat check does. The least
slack at a lane pin was 26.58 ps for setup and 121.02 ps for hold at SS, and 214.71 ps and 57.28 ps
at FF, in the functional mode.

.. list-table::
   :header-rows: 1

   * - Port groups
     - SS setup
     - SS hold
     - FF setup
     - FF hold
   * - ``win_*``, ``coef_*``, ``rst_*``
     - -24.66
     - +0.05
     - -11.10
     - +0.04
   * - ``out_*``, ``acc_tap*``, ``scan_*``
     - -7.86
     - +5.66
     - -4.89
     - +3.22
   * - ``rep_*``
     - +5.90 (and down to -34.18)
     - +0.05
     - -17.83
     - +0.06
   * - ``acc_data*``
     - -2.31
     - -16.20
     - -1.60
     - -12.61

The largest difference that is too kind is 5.90 ps, in setup at SS on ``u_lane2/rep_residual[24]``,
which the margin at the lane pins covers, and the check passes. With the derate the views are up to
34.18 ps too strict, on the rep inputs' setup at SS.

The top's tap-update multicycle names the paths from the lanes' clk_half pins through ``acc_data``
to clk_qtr, the form that the timer applies to a view and that sign-off finds paths for. Timed in one
cycle, the update misses by 1,255 ps at SS, because the engine adds ``acc_data`` to the master taps
through a long adder chain. The flat design sets the same multicycle on the lanes' accumulators.

12. Changes in release 1.1
==========================

Release 1.1 holds a coefficient swap until transmit is muted (Wollongong-TIMC Specification,
section 4.6). It was made as a functional ECO on the routed 1.0 top, so the block's boundary is
unchanged and only the register map changed.

Unchanged from 1.0: the outline (154.656 x 322.380 um), every pin's shape, layer, edge and order,
the power grid and its bumps, the four lanes and their views, the eight SRAMs and their places, the
clock trees and their roots, the port budgets and the constraints of both modes, the scan ports and
the twelve chains with their lengths. The top's LEF is that of 1.0 apart from the order of the two
supply pins in the file. The top's Liberty, netlist and SPEF change with the new cells, and the
chip must take the 1.1 views; the port budgets are met as in 1.0 (run timc-eco1-1, with the worst
setup and hold of every mode and corner within 1 ps of 1.0's except shift hold at SS, 2 ps better).

Changed in the register map (Wollongong-TIMC Interface and Register Map, sections 7 to 10):

.. list-table::
   :header-rows: 1

   * - Register
     - Change
   * - ``ID``
     - reads 0x7C02 (0x7C01 in 1.0), so software can tell the releases apart
   * - ``MODE``
     - bit 1 ``SWAP_IN_MUTE``, reset 0; with it clear the block behaves as 1.0
   * - ``COMMAND``
     - reads bit 2 while a swap is held, and bits 1 and 4 while a commit or load waits behind it
   * - ``STATUS``
     - bit 3: a swap waits for a muted slot; bit 2 (engine busy) also while an operation is held
       or waiting
   * - ``IGNORED_COUNT``
     - also counts captures requested while a swap is held

Software that writes ``MODE`` with bit 1 set on a 1.0 block sees it read back as zero. The muted
slot needs ``in_valid`` low for ten clk_dac cycles; a TDD frame whose receive slot is shorter keeps
a held swap waiting until a longer one, and clearing ``SWAP_IN_MUTE`` releases it at once.

The chains' lengths and order are 1.0's. The 12 registers added by the ECO are on no chain, so the
test program does not reach them. They are listed below with their clock and the function that they
hold. In the routed netlist each instance name carries the suffix that synthesis gives a register
(for example ``u_engine.swap_wait$_SDFF_PP0_``).

.. list-table::
   :header-rows: 1

   * - Register
     - Clock
     - Function
   * - ``u_distributor.mute_count[3:0]``
     - clk_dac, free-running
     - cycles since the input port register last held a valid word, saturating at nine, from which
       the muted slot is recognized
   * - ``u_engine.swap_taken``
     - clk_dac, free-running
     - a held swap has fired, kept until the engine stops waiting
   * - ``u_engine.swap_wait``
     - clk_qtr, free-running
     - a swap waits for a muted slot (``STATUS`` bit 3)
   * - ``u_engine.swap_ready``
     - clk_qtr, free-running
     - the waiting swap may fire, since no capture, replay, update, commit or further swap is
       pending or running
   * - ``u_engine.commit_held``
     - clk_qtr, free-running
     - a commit request held behind a waiting swap
   * - ``u_engine.load_held``
     - clk_qtr, free-running
     - a load request held behind a waiting swap
   * - ``u_engine.swap_clear_toggle``
     - clk_qtr, free-running
     - toggles when a held swap takes effect, to clear the sweep
   * - ``u_capture.swap_clear_seen``
     - clk_half, free-running
     - the last value of ``swap_clear_toggle``, from which the capture sees the clear
   * - ``u_regs.swap_in_mute``
     - clk_qtr, register gate
     - ``MODE`` bit 1, ``SWAP_IN_MUTE``

The stuck-at faults that only these registers control or observe are not covered on release 1.1:
the faults on their own inputs and outputs, on the mute counter's increment, and on the gates of the
new cones up to the nearest scan flop. These faults were not counted, so the test program's coverage
of release 1.1 is not known for them (run timc-eco1-1). The 9 GS/s grade has every register on a
chain (section 13).


13. The 9 GS/s grade
====================

The 9 GS/s grade is the block for a transmitter whose DAC runs at 9 GS/s, with clk_dac at 0.888 ns
(Wollongong-TIMC Specification, section 10). It has release 1.1's function and register map, so
``ID`` reads 0x7C02 as on release 1.1, and a layout of its own. It replaces the release 1.1 block one
for one. The cell is ``timc`` with ``timc_lane`` inside it, as in release 1.1, and the outline
(154.656 x 322.380 um), every pin's place, layer and edge, the order of the pins, the supply pins,
the bumps and the SRAM placement are release 1.1's. A chip floorplan built for release 1.1
therefore takes the grade unchanged, and only the views and the clock periods change.

The grade is signed off in release 1.3 (commit 735888e, run release-7) on release 1.2's layouts,
with the corrected testbench that the Wollongong-TIMC Release Notes, section 5, describe. Release 1.2
(commit 39968e7, run release-6) had not signed it off: the locked testbench's sweep test expected a
lag that holds at only one phase of the divided clocks against the bench's clk_obs (Release Notes,
section 4.2). No RTL or layout changed between the two releases, so the views of release 1.2 and
release 1.3 are built from the same files.

13.1 Views
----------

``make handoff`` collects the grade's views in ``build/handoff/9gs``, beside release 1.1's in
``build/handoff/8gs``, with a manifest of its own that names the release and the commit. Each view
of release 1.1 has its counterpart of the same kind in the grade's folder, as listed below.

.. list-table::
   :header-rows: 1

   * - View
     - Release 1.1 (``build/handoff/8gs``)
     - 9 GS/s grade (``build/handoff/9gs``)
     - Corners or modes
   * - GDS
     - routed top after the ECO, with the 1.0 lanes
     - routed top of the grade, with the lanes of ``lane_9gs``
     -
   * - LEF
     - abstracts of the top and the lane
     - abstracts of the top and the lane, with the same outline and pins
     -
   * - Liberty
     - timing models of the top and the lane
     - timing models of the top and the lane
     - SS, TT, FF
   * - netlist
     - routed top and lane
     - routed top and lane
     -
   * - SPEF
     - sign-off extraction of the top and the lane
     - sign-off extraction of the top and the lane
     - SS, TT, FF
   * - SDC
     - ``func`` (case file, then constraints), ``shift``
     - the same files, read with ``CLK_DAC_PERIOD`` at 888
     - func, shift
   * - report
     - sign-off summaries of ``lane``, ``timc`` and ``timc_eco1``, the Cross-Ratio and Idle
       Report, the own checks' results
     - sign-off summaries of ``lane_9gs`` and ``timc_9gs``, the grade's cross-ratio and idle
       report, the own checks' results
     -

The views are written as section 2 describes. The grade's top figures rest on the SRAMs'
typical-only views as release 1.1's do, so they are estimates.

13.2 Constraints
----------------

The grade's SDC files are those of release 1.1. They read clk_dac's period in ps from the
environment variable ``CLK_DAC_PERIOD`` and give release 1.1's 1000 ps when it is not set, so the
chip's timer must set it to 888 before it reads them. The periods of clk_half, clk_qtr and clk_obs,
the bounds on the reset assertions and the bounds on the asynchronous crossings follow it. The port
budgets name their reference register as section 2 describes.

13.3 Differences from release 1.1
---------------------------------

The budgets outside the block stay those of section 4 in ns, and the chip's clocks change as listed
below. The observation receiver delivers four samples per clk_obs cycle, about 2.25 GS/s at the
grade.

.. list-table::
   :header-rows: 1

   * - Clock
     - Release 1.1
     - 9 GS/s grade
     - Setup uncertainty
   * - ``clk_dac``
     - 1.0 ns
     - 0.888 ns
     - 30 ps
   * - ``clk_obs``
     - 2.0 ns
     - 1.776 ns
     - 60 ps
   * - ``clk_ring``
     - 10.0 ns
     - 10.0 ns
     - 300 ps
   * - ``scan_clk``
     - 10.0 ns
     - 10.0 ns
     - 300 ps

The other figures that differ are listed below. The grade's Liberty views carry the port timing of
its own layout, so the chip's timing of the block's ports must be repeated with them.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - 9 GS/s grade
   * - time inside the block for ``in_data``, ``dac_data`` and ``obs_data``, from the mean clock
       arrival
     - 520, 420 and 940 ps
     - 408, 308 and 716 ps
   * - mean clock arrival at the top's own registers, clk_dac and clk_obs at SS and FF
     - section 4
     - 291.9 and 120.3 ps at SS, 190.1 and 70.7 ps at FF (checks-9gs-3)
   * - clk_dac insertion to the top's flops at SS
     - 344.0 ps, and 349.97 ps with sign-off's extraction (checks-eco1-1)
     - 326.1 ps, and 326.05 ps with sign-off's extraction (checks-9gs-3)
   * - scan chains
     - section 8, the 12 ECO registers on none
     - twelve chains at the top's ports, eight of 957 flops through the lanes and four of 1,123 or
       1,124 flops of the top's own, with every register but the 20 reset synchronizer flops
       (checks-9gs-3)
   * - power at full load and static IR drop
     - section 9
     - 7.86 mW and 0.163 % a lane (signoff-lane9gs-1), 75.4 mW and 1.54 % for the top with the
       lanes and SRAMs (release-6), 39.2 mW for the standard cells of the whole design (checks-9gs-3)

13.4 Release 1.4
----------------

Release 1.4 hands off the grade after its leakage recovery (Wollongong-TIMC Specification, section
10.10). The outline, pins, placement, wires and clock network are release 1.3's, and only the
threshold of some cells differs, so the GDS differs from release 1.3's in the threshold implant
layers alone. The netlist differs in cell masters, and the Liberty views carry the new timing and
leakage: the lane keeps at least 60 ps of setup slack in its own constraints in the router's
timer, paths through its pins at least 45 ps in flat timing, and hold is unchanged. A chip that took
release 1.3's views of the grade must take release 1.4's in their place, under the same names.

In the muted window the grade's standard cells leak 0.71 mW at SS and 0.09 mW at TT by sign-off's
power analysis, against 1.85 and 0.26 mW in release 1.3, which is less than the 8 GS/s product's
(0.76 mW at SS by the kit's Liberty and 0.10 mW at TT). The muted ratio of the whole design is 4.2 %
at TT and 6.4 % at SS. Full-load power at TT is 74.8 mW for the top with the lanes and SRAMs and
7.76 mW a lane (run recovery-1).
