release-review-1: DRC coverage, cell counts, unannotated drivers and the swap's flat hold of 1.0
================================================================================================

Release 1.0 (commit 9042445) was reviewed on its own results, with no new layout. The layouts in
``build/`` were rebuilt just before the review and gave DEFs with the digests that the
sign-off reports of signoff-lane-3, signoff-timc-6 (checks-4) and release-2 list
(``6777fbf7...`` for the lane, ``2895fa57...`` for the top), so every figure below holds for the
released layouts. Four points were taken up: what the DRC deck covered, what the cell counts count,
drivers that the clock check left without parasitics, and the flat hold at the coefficient swap.

1. DRC coverage
---------------

The README called DRC clean at both levels. The sign-off reports confirm each figure that was
quoted for the deck. The top's report in ``build/signoff/timc`` is that of signoff-timc-6, the lane's
in ``build/signoff/lane`` that of signoff-lane-3, and the reports of release-2 give the same notes
and byte-identical marker lists:

::

    lane  the deck ran on 36 of the die's 45 windows; --seed draws others
          13843 markers lie in 7 rules that stock blocks break too, and are not judged
    timc  the deck ran on 106 of the die's 528 windows; --seed draws others
          107166 markers lie in 15 rules that stock blocks break too, and are not judged
          black boxes with no layout, taken as their LEF pins: fakeram_256x128, fakeram_256x64,
          fakeregfile_128x64

Each deck ran 258 rules, and ``drc_violations`` is 0 at both levels. Every window log ends with
``DECK FINISHED`` (36 and 106 logs). The command divides a die into windows of about 10 um (the
lane into 9 x 5 of 9.67 x 8.96 um, the top into 16 x 33 of 9.67 x 9.77 um) and checks a drawn
share of them. The windows that ran were found from the extent of the shapes in each window's
GDS. The share of each region that the deck covered is given below, by area.

.. list-table::
   :header-rows: 1

   * - Region
     - Area (um2)
     - Checked
     - Not checked
   * - lane die, in the lane's own run
     - 3,901.5
     - 80 % (36 windows)
     - 9 windows, five on the south edge and four on the north edge
   * - top die
     - 49,858
     - 20 % (106 windows)
     - 422 windows
   * - top's own cells, outside the lanes and SRAMs
     - 28,072
     - 32 %
     - 68 %
   * - the four lanes as placed in the top
     - 15,606
     - 4 % (604 um2)
     - 96 %
   * - the eight SRAMs, pins only
     - 6,180
     - 8 %
     - 92 %, and no SRAM has a layout to check

The top's windows hold the lanes' own shapes, so the lane's layout was checked in the lane's run
and again wherever a top window falls on a lane. Both together cover 85 % of the lane's area in at
least one copy. The markers lie in the rules listed below, and none lies in any other rule.

.. list-table::
   :header-rows: 1

   * - Rule
     - Lane
     - Top
   * - V7.M8.AUX.2
     - 
     - 67,634
   * - V4.M5.AUX.2
     - 
     - 12,074
   * - V2.M3.AUX.2
     - 10,200
     - 7,427
   * - V5.M6.AUX.2
     - 
     - 6,692
   * - V6.M7.AUX.2
     - 
     - 4,072
   * - M1.S.2
     - 1,406
     - 3,861
   * - LIG.S.4-5
     - 1,383
     - 3,861
   * - M4.S.5
     - 818
     - 1,049
   * - M5.S.5
     - 
     - 192
   * - LIG.LISD.S.7
     - 
     - 166
   * - V0.S.1
     - 4
     - 64
   * - V1.S.4
     - 
     - 27
   * - M4.S.3
     - 19
     - 22
   * - LIG.SDT.S.8
     - 
     - 15
   * - M4.S.4
     - 13
     - 10
   * - total
     - 13,843
     - 107,166

The README's DRC row now gives these figures in place of "clean", with a paragraph on the
coverage. signoff-lane-3 and signoff-timc-5 already name the windows and the markers, and no
document in ``doc/`` claims DRC. The DRC column of the run table counts the router's violations,
as its heading says, and is not a deck result.

2. Cell counts
--------------

The README's 69,789 cells is sign-off's ``all_levels_cells`` (signoff-timc-5, signoff-timc-6 and
release-2), a figure of the levels check that the report does not define. It equals the top's
``logic_cells`` and four times the lane's, 22,641 + 4 x 11,787. The size check gives that count as
"22641 cells (at most 45000), buffers and ties aside; 30000 planned" and notes that the cells inside
``timc_lane`` are not counted. The synthesized netlists hold 22,647 and 11,790 cells, of which 6 and
3 are buffers and ties, so the figure holds the synthesized logic of every level and no cell that
the layout adds: no clock tree, hold, repair or port buffer, no fill, decap or tap.

The placed cells were counted in the COMPONENTS of ``build/lane/final.def`` and
``build/timc/final.def`` by master and by the name that the flow gives each inserted cell:

::

    awk '/^COMPONENTS/ {inside = 1; next} /^END COMPONENTS/ {inside = 0}
         inside && $1 == "-" {all++; if ($3 ~ /^(FILLER|DECAP|TAPCELL)/) physical++}
         END {print all, physical, all - physical}' build/LEVEL/final.def

This gives 30,003, 16,469 and 13,534 for the lane and 115,983, 79,781 and 36,202 for the top, whose
36,202 include the four lanes and eight SRAMs. The counts by kind are below. The whole design is
four lanes and the top's own cells, and the SRAMs and lane instances are not counted as cells.

.. list-table::
   :header-rows: 1

   * - Cells
     - One lane
     - Top's own
     - Whole design
   * - logic, synthesized or remapped by repair
     - 12,086
     - 22,657
     - 71,001
   * - ties
     - 0
     - 178
     - 178
   * - port buffers
     - 322
     - 300
     - 1,588
   * - repair buffers
     - 603
     - 11,262
     - 13,674
   * - clock tree buffers and clock delay chains
     - 97
     - 240
     - 628
   * - hold buffers (the top's 226 of the hold ECO among them)
     - 426
     - 1,553
     - 3,257
   * - placed cells without fill, decap and taps
     - 13,534
     - 36,190
     - 90,326
   * - fill
     - 7,820
     - 18,395
     - 49,675
   * - decap
     - 8,093
     - 57,423
     - 89,795
   * - taps
     - 556
     - 3,963
     - 6,187
   * - all placed standard cells
     - 30,003
     - 115,971
     - 235,983

The 13,534 and 36,190 equal sign-off's ``placed_cells`` of signoff-lane-3 and signoff-timc-5, which
leaves out fill, decap, taps and macros. The sizes that were asked for are set against these counts
below.

.. list-table::
   :header-rows: 1

   * - Size
     - Asked for
     - 1.0
   * - whole design, placed cells
     - about 119,000 (the requirements)
     - 90,326 without fill, decap and taps (76 %), 235,983 with them
   * - lane, synthesized cells
     - 26,000 planned (Wollongong-TIMC Specification, section 1)
     - 11,790 (45 %, signoff-lane-3)
   * - lane and top, synthesized cells without buffers and ties
     - 24,000 and 30,000 planned in the sign-off targets
     - 11,787 and 22,641 (signoff-lane-3, signoff-timc-5)

The design is smaller than planned because the lane is, as lane-taps-1 found, and no logic was added
to reach a size. The README's cell paragraph now says what each figure counts.

3. Drivers without parasitics in the clock check
------------------------------------------------

The clock check's sessions printed the count of unannotated drivers in the parasitics line of each
table (137 for the lane, 48 for the top) and judged nothing. ``scripts/clock_arrivals.tcl`` now
lists the unannotated drivers as the flat check does, counts those whose net reaches no other cell
apart, and writes the counts and every driver with loads into a table beside the corner's table
(``LEVEL_CORNER_annotation.tsv``), because the cross-ratio report reads the corner's table and
refuses lines that it does not know. ``scripts/clock_report.py`` fails a level and corner on any
driver with loads that has no parasitics, on any partly annotated driver, and on a missing or
incomplete annotation table. A layout without a SPEF, timed on the placement's estimate, is noted
and not judged. The flat check allows up to 10 drivers with loads, which this check does not.

``make check-clocks`` also ran its four sessions at once, with no thread count given. They
now run one after the other with 2 threads each (``CLOCK_THREADS``), in about 2.5 minutes for all
four.

The check was first run on a bad input, the lane's flow SPEF with the net ``_00001_`` taken out
(driven by ``u_fir.out_data[0]``, loaded by an inverter and the next scan input), in a folder outside
the repository (``BAD``):

::

    make check-clocks CHECKS_DIR=BAD/checks lane_SPEF=BAD/lane_one_net_removed.spef

    FAIL  clocks/lane/fast/parasitics   138 drivers unannotated, 137 of them without loads, 0 partly
          annotated; 1 with loads, limits 0 and 0; first: u_fir.out_data\[0\]$_DFF_P_/QN
    FAIL  clocks/lane/slow/parasitics   (the same)
    PASS  clocks/timc/fast/parasitics   48 drivers unannotated, 48 of them without loads, 0 partly
          annotated

It was then run on 1.0 (``make check-clocks``, output in ``build/checks/clocks``):

::

    PASS  clocks/lane/slow/parasitics   137 drivers unannotated, 137 of them without loads, 0 partly annotated
    PASS  clocks/timc/slow/parasitics   48 drivers unannotated, 48 of them without loads, 0 partly annotated

and passed with 52 items and no failure, at both corners. The drivers left out are outputs that
drive nothing. In the lane they are 137 full adders' CON pins, whose only load is the SN pin inside
the same cell. In the top they are 16 such CON pins and bits 112 to 127 of ``rd_out`` of both
reference SRAMs, which nothing reads. The figures are listed below before and after the change.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (checks-3, checks-4)
     - After (this run)
   * - lane, drivers unannotated
     - 137, not judged
     - 137, all without loads, PASS
   * - top, drivers unannotated
     - 48, not judged
     - 48, all without loads, PASS
   * - drivers partly annotated
     - not counted
     - 0 at both levels
   * - insertion, skew and inter-clock offsets
     - checks-3
     - unchanged, equal to checks-3
   * - sessions
     - four at once
     - one after the other, 2 threads

4. Flat hold at the coefficient swap
------------------------------------

The coefficient swap is timed flat by ``scripts/swap_paths.tcl`` (``make check-swap``), one session
per corner, SS and then FF, in the functional mode with the flat check's constraints, in the timer
with 2 threads (``SWAP_THREADS``). The sessions read the top's layout, netlist and SPEF from
``SWAP_LAYOUT``, ``SWAP_NETLIST`` and ``SWAP_SPEF`` (or ``SWAP_slow_SPEF`` and ``SWAP_fast_SPEF``),
which default to the 1.0 top, and write into ``SWAP_DIR`` (``build/checks/swap``), so the same
target can time the ECO's top. The lane's netlist and flow SPEF are read into each lane, as in the
flat check. The swap logic is found from the netlist: the engine register that drives the lanes'
``coef_swap`` pins (``u_engine.coef_swap``) and the engine registers that feed its D input
(``u_engine.swap_flag`` on clk_qtr and ``u_engine.swap_flag_seen`` on clk_dac).

The report gives, for each group, the worst setup and hold path with the clock's arrival at the
launching and at the capturing clock pin (late launch and early capture for setup, early launch and
late capture for hold), and the arrivals at the lanes' clock pins. The groups are the paths among
the swap registers, the paths from them through each lane's ``coef_swap`` pin, each lane's paths
from its shadow to its active coefficients, and any path from clk_dac to clk_qtr through the swap
registers' outputs or the lanes' ``coef_swap`` pins. The paths from the engine into the lanes end
at each lane's active clock gate. The +6.8 ps of hold lies on the shadow to active paths inside the
lane, whose capture clock is that gate's output, so that group is reported beside them. The session
fails on a missing input, on a netlist whose cells or masters differ from the layout's (fill, decap
and taps aside), on a group that finds no path (the clk_dac to clk_qtr group may find none), on a
driver without parasitics on a reported path, and on negative slack. Each session takes about 5
seconds.

The figures before the ECO, from ``make check-swap`` on 1.0, are listed below, in ps.

.. list-table::
   :header-rows: 1

   * - Group
     - Setup SS
     - Hold SS
     - Setup FF
     - Hold FF
   * - among the swap registers
     - +665.94 (swap_flag to coef_swap)
     - +69.57 (coef_swap to swap_flag_seen's scan input)
     - +812.96
     - +23.74
   * - swap registers into each lane (coef_swap to the active gate's enable)
     - +365.34 (lane 3)
     - +319.73 (lane 0)
     - +659.65 (lane 3)
     - +158.76 (lane 0)
   * - shadow to active coefficients in each lane
     - +649.02 (lane 1)
     - +55.24 (lane 0)
     - +827.81 (lane 1)
     - +6.76 (lane 0), +7.16, +7.00 and +6.86 in lanes 1 to 3
   * - clk_dac to clk_qtr through the swap logic
     - no path
     - no path
     - no path
     - no path

The clock arrivals at the ends of the worst paths and at the lanes' pins are listed below, in ps
from the clock's edge.

.. list-table::
   :header-rows: 1

   * - Point
     - SS
     - FF
   * - ``u_engine.coef_swap`` clock pin (clk_dac), late and early
     - 315.20, 270.99
     - 194.70, 168.61
   * - lanes' active clock gates (clk_dac), early and late
     - 183.53 to 185.37, 216.14 to 218.21
     - 119.08 to 120.40, 139.00 to 140.50
   * - lane 0 shadow register of the worst hold (clk_qtr), early
     - 262.59 (``shadow[0][2][9]``)
     - 165.56 (``shadow[1][1][12]``)
   * - lane 0 active register of the worst hold (clk_dac), late
     - 319.12 (``active[185]``)
     - 205.68 (``active[92]``)
   * - lanes' clk_dac pins, late and early
     - 162.12 to 163.83, 136.31 to 137.84
     - 104.21 to 105.50, 88.57 to 89.71
   * - lanes' clk_qtr pins, late and early
     - 148.35 to 150.35, 126.20 to 127.93
     - 91.60 to 93.49, 78.33 to 79.93
   * - clk_qtr against clk_dac at the lanes' pins, late
     - 13.48 to 13.93 earlier
     - 12.01 to 12.72 earlier

At FF in lane 0 the capture clock reaches the active register 40.1 ps after the launch clock reaches
the shadow register. Of these, 25.9 ps lie between the early clk_qtr and the late clk_dac at the
lane's pins, and 14.2 ps inside the lane, between the two trees that reach these registers. The data
path takes 60.2 ps, against 40.1 ps, 10 ps of hold uncertainty, 7.9 ps of library hold time and
4.6 ps of pessimism removed, which leaves +6.76 ps, the flat check's figure.

The target was seen to fail twice on bad inputs, in folders outside the repository. With 20 ps of
hold uncertainty on clk_dac in place of 10 (an extra SDC read after the flat one):

::

    make check-swap SWAP_DIR=BAD/margin timc_FLAT_func="constraints/timc_func_flat.sdc BAD/hold_margin.sdc"

    PASS  swap paths, SS corner
    FAIL  shadow to active, u_lane0: hold slack -3.24 ps
    FAIL  shadow to active, u_lane1: hold slack -2.84 ps
    FAIL  shadow to active, u_lane2: hold slack -3.00 ps
    FAIL  shadow to active, u_lane3: hold slack -3.14 ps
    FAIL  swap paths, FF corner: 4 failures

and with the top's clock-tree layout given with the routed netlist
(``SWAP_LAYOUT=build/timc/clocked.def``), which failed at both corners with
``the netlist and the layout differ in 2919 cells or masters``.

The timer hands out path points that it can't read back once a session holds about a thousand
paths. A first form of the script that read every path of each group failed on them from the third
lane on, so each query now asks for the worst path of each path group alone.

5. Not run
----------

No sign-off was run, so the DRC windows were not drawn again, and no deck ran on the windows that it
left out. The swap report times the functional mode alone, at SS and FF, on the flow's SPEF as the
flat check does, not on sign-off's extraction. ``check-swap`` is not one of the checks that
``make checks`` runs. The tools' README does not yet list the new timer step. The cell counts rest on
the DEFs' COMPONENTS and on the flow's names for inserted cells, and were not held against the
netlists cell by cell.
