=================================
Wollongong-TIMC Integration Notes
=================================

1. Block
========

Wollongong-TIMC is placed once in each of the radio's eight transmitters, between the digital
upconverter and the DAC. Its ports, registers and the outcome of meeting requests are given in the
Wollongong-TIMC Interface and Register Map, and its function, clocks and floorplan in the
Wollongong-TIMC Specification. This note gives what the chip needs beyond those documents.

2. Views
========

The top is to be delivered as a hard block with a GDS, a LEF abstract, Liberty views at the slow,
typical and fast corners, a netlist, SPEF and the ``func`` and ``shift`` constraints. ``make
abstract-timc`` builds the top's LEF and its three Liberty views from the routed top, one session
per corner, in the functional mode with ``scan_mode`` and ``scan_en`` held low and without a driving
cell, as ``make abstract-lane`` builds the lane's. The GDS, netlist and SPEF are those of the
routed top (``build/timc/final.gds``, ``final.v`` and the flow's ``6_final.spef``). The top's views
rest on the lanes' views and on the SRAMs' typical-only views, so their delays are estimates, and
the models leave out exceptions with ``-through`` or ``-to``, which makes them tighter than the
constraints. The constraints of both levels are in ``constraints/``, in ps and fF.

3. Clocks and resets
====================

``clk_dac`` must enter on the east edge from the DAC clock generator. clk_half and clk_qtr are made
inside the block and need no pins. ``clk_obs`` and ``clk_ring`` are asynchronous to ``clk_dac`` and
to each other. ``scan_clk`` is used only in shift mode, with ``scan_mode`` high.

The three resets may be asserted at any time and in any order. Each is released inside the block
through its own synchronizer, so the chip needs no reset sequencing. Transmit starts 15 clk_dac
cycles after ``rst_dac_n`` rises. The reset of one domain alone has the effects given in section 10
of the interface document.

4. Observation path
===================

The observation receiver must deliver its samples at 2 GS/s, four per clk_obs cycle, at four times
the scale of a DAC code, and must keep ``obs_valid`` high from the first word of a block to the last.
The search of a block's lag covers -6 to 6 steps of four DAC samples. ``DELAY`` must be set once per
transmitter so that the reported lag lies near the centre of the search: the lag moves by four
steps for each step of ``DELAY``, and may differ by four steps between blocks, because the start of
an observed block is known only to within one clk_obs cycle. The lag of every block is reported in
``LAST_RESULT``.

5. Register ring
================

The eight blocks of a radio share one ring. A request reaches the block whose position matches its
hop count, so no block needs a strap. The ring controller must keep at most one request
outstanding, and must wait for the response before sending the next, since bytes that arrive while
a block sends its response are dropped and counted.

6. Test
=======

The block has twelve scan chains, two in each lane and four in the top, on ``scan_in[11:0]`` and
``scan_out[11:0]``. In shift mode ``scan_mode`` and ``scan_en`` are high and ``scan_clk`` clocks
every flop. Chains invert, because the kit's scan flop has only an inverted output.

7. Power
========

The block's grid has M8 and M9 meshes. Each rail needs bumps at a 50 um pitch over the block, each
feeding the M9 straps under its pad, because the static drop budget of the block (2.5% at the top
and 0.5% in each lane) rests on that feed. The planned full load is about 70 mW at the typical
corner.
