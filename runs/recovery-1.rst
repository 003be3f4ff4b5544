recovery-1: leakage recovery of the grade on release-7's layouts
=================================================================

The recovery stage (Wollongong-TIMC Specification, section 10.10) ran with ``make recovery
THREADS=8`` in the clone of release 1.3 that built release-7, on release-7's routed lane and top,
with the recovery's files of commit f52319f. The grade's sign-off, own checks and record were then
run on the recovered layouts. Release 1.3's databases and views were not written: the recovered
files went into ``build/lane_9gs/recovered`` and ``build/timc_9gs/recovered``.

Passes
------

Each pass is listed with the swaps it took, gave back and kept, its rounds of timing and its time.
The saving is the stage's own estimate from the kit's Liberty at SS. The top's estimates were
written by an earlier form of the script that counted each leakage state once for each supply pin,
at half the state average used now, so they are given here doubled. The lane was run again with the
final script and gave the same swaps, pass for pass, and the same layout (the DEF's SHA-256 equals
the one that sign-off read).

.. list-table::
   :header-rows: 1

   * - Level
     - Pass
     - Candidates
     - Taken
     - Given back
     - Kept
     - Rounds
     - Saving at SS (uW)
     - Time (s)
   * - lane_9gs
     - 1
     - 5,285
     - 4,765
     - 933
     - 3,832
     - 6
     - 155.4
     - 160
   * - lane_9gs
     - 2
     - 2,846
     - 1,969
     - 816
     - 1,153
     - 5
     - 21.4
     - 128
   * - lane_9gs
     - 3
     - 1,074
     - 424
     - 181
     - 243
     - 5
     - 4.9
     - 119
   * - lane_9gs
     - 4
     - 474
     - 42
     - 9
     - 33
     - 3
     - 0.7
     - 76
   * - lane_9gs
     - 5
     - 386
     - 4
     - 0
     - 4
     - 1
     - 0.2
     - 24
   * - lane_9gs
     - 6
     - 368
     - 0
     - 0
     - 0
     - 1
     - 0
     - 24
   * - timc_9gs
     - 1
     - 4,998
     - 4,747
     - 337
     - 4,410
     - 5
     - 329.6
     - 168
   * - timc_9gs
     - 2
     - 2,966
     - 2,262
     - 596
     - 1,666
     - 10
     - 40.5
     - 421
   * - timc_9gs
     - 3
     - 1,014
     - 491
     - 491
     - 0
     - 10
     - 0
     - 489

The lane's stage took 589 s (683 s in the first run, beside other work) and kept 4,293 swaps in six
passes. The top's took 1,133 s and kept 4,462 in three. Its third pass still left lane-pin paths of
the tap update under their guard after the tenth round, so it was given back whole and the stage
stopped. Most of the top's rounds go to those paths, from the lanes' ``acc_data`` into
``u_engine.master``, which keep 45 ps.

Cells kept at their threshold
-----------------------------

The timer traced the clock networks from every root in both modes. The stage left these cells as
they were (``excluded.tsv``):

.. list-table::
   :header-rows: 1

   * - Group
     - Lane
     - Top
   * - tree buffers and inverters
     - 59
     - 244
   * - clock gates
     - 4
     - 10
   * - delay chains (clk_half and clk_qtr behind the lane's ports, clk_ring after the ring mux)
     - 7
     - 8
   * - SRAM clock buffers
     - 0
     - 4
   * - clock muxes
     - 0
     - 3
   * - port and repair buffers on a clock net
     - 0
     - 15
   * - synchronizer flops
     - 0
     - 45

Every pair of masters of the kit's three LEFs differs only in the implant layers, so no swap was
refused. A probe moved one rectangle of pin A of ``INVx2_ASAP7_75t_L`` by one grid step in a copy of
the LVT LEF; the stage's LEF comparison then refused both pairs that involve that master (``LEF
differs from INVx2_ASAP7_75t_R beyond the implant layers``) and allowed the other 422.

The SLVT cells left after the recovery are listed below by what keeps each one (``slvt_left.tsv``:
a clock network, or the timing view and group whose guard left its path no room).

.. list-table::
   :header-rows: 1

   * - Kept by
     - Guard
     - Lane
     - Top
   * - clock network (tree, gates, chains, SRAM clock buffers, muxes, port and repair buffers)
     - no swap
     - 70
     - 271
   * - lane alone, setup
     - 60 ps
     - 428
     -
   * - top on the lane's views, setup
     - 20 ps
     -
     - 237
   * - flat, setup through a lane pin
     - 45 ps
     - 1
     - 71
   * - flat, setup
     - 20 ps
     -
     - 30
   * - paths at an SRAM pin, setup
     - 60 ps
     -
     - 17
   * - total
     -
     - 499
     - 626

Check of every guard
--------------------

The stage's final check timed the written databases with their new extraction::

    PASS  141038 guards in 8 sessions, 0 broken        (lane: lane alone and flat, SS and FF, both modes)
    PASS  176696 guards in 8 sessions, 0 broken        (top: on the lane's views and flat)

``make recovery-probe`` forced the three lane cells with the least setup room to RVT in the written
lane and ran the same check, which failed as it must::

    FAIL  lane_func_slow all u_correlator.accumulator[1][3][15]$_SDFF_PP0_/D: 0.9 ps against a guard of 60.0 ps
    FAIL  lane_func_slow all u_correlator.accumulator[1][3][22]$_SDFF_PP0_/D: 4.3 ps against a guard of 60.0 ps
    FAIL  141038 guards in 8 sessions, 9 broken, with 3 forced swaps
    PASS  the check failed with 3 cells forced to RVT

The worst slack of each timing view and group, in the router's timer on its own extraction, before
and after, is given below. Hold is unchanged wherever it was least. Setup moved where the guards
allow: the lane alone down to its 60 ps, and the top's SRAM write paths from 179.7 to 84.3 ps.

.. list-table::
   :header-rows: 1

   * - Timing
     - Group
     - Setup at SS (ps)
     - Hold at FF (ps)
   * - lane alone, func
     - all
     - 88.4 to 60.2
     - 12.9 to 12.9
   * - top on the lane's views, func
     - all
     - 25.9 to 25.9 (``scan_out[2]``)
     - 12.8 to 12.8
   * - top on the lane's views, func
     - SRAM pins
     - 179.7 to 84.3
     - 19.5 to 19.5
   * - flat, func
     - all
     - 27.3 to 27.3 (``scan_out[2]``)
     - 9.0 to 9.0 (inside a lane)
   * - flat, func
     - lane pins
     - 27.3 to 27.3
     - 51.5 to 53.2
   * - flat, func
     - SRAM pins
     - 179.7 to 84.3
     - 19.5 to 19.5
   * - flat, shift
     - lane pins
     - over 5 ns
     - 33.1 to 41.7

Slack by path group
-------------------

``make grade-levels`` timed release 1.3's layouts and the recovered ones (``LEVELS_LANE_DIR`` and
``LEVELS_TOP_DIR`` set to the recovered folders) by path group, in openroad on an extraction made as
sign-off makes it and in the router's timer. Each level's extraction reads release 1.3's DEF, whose
wires are the recovered layout's. The worst slack in ps of each group in the functional mode, setup
at SS and hold at FF, is given below, before and after, with each design's worst over both modes
in shift. Of the router's timer only each level's worst is listed. Its port groups read lower than
openroad's, by up to 25 ps at the lane's ``acc_tap`` inputs and 26 ps at the top's scan ports
(G-1), and its register groups within 8 ps.

.. list-table::
   :header-rows: 1

   * - Timing
     - Group
     - Setup at SS
     - Hold at FF
   * - lane alone, openroad
     - all
     - +95.0 to +64.5
     - +12.7 to +12.7
   * - lane alone, openroad
     - clk_dac
     - +99.3 to +64.5
     - +12.7 to +12.7
   * - lane alone, openroad
     - clk_half
     - +945.6 to +919.9
     - +18.8 to +18.8
   * - lane alone, openroad
     - clk_qtr
     - +3162.2 to +3162.4
     - +15.4 to +15.4
   * - lane alone, openroad
     - cross-ratio
     - +613.4 to +613.4
     - +23.5 to +23.5
   * - lane alone, openroad
     - input acc_tap*
     - +151.2 to +96.1
     - +55.5 to +63.8
   * - lane alone, openroad
     - input coef_*
     - +152.1 to +139.8
     - +15.7 to +15.7
   * - lane alone, openroad
     - input rep_*
     - +95.0 to +66.1
     - +22.9 to +25.4
   * - lane alone, openroad
     - input rst_*
     - +125.1 to +66.3
     - +25.3 to +29.9
   * - lane alone, openroad
     - input win_*
     - +164.9 to +120.1
     - +17.5 to +17.5
   * - lane alone, openroad
     - output acc_data*
     - +1012.8 to +979.8
     - +62.2 to +68.7
   * - lane alone, openroad
     - output out_*
     - +176.4 to +143.4
     - +55.9 to +55.9
   * - lane alone, openroad
     - scan ports
     - +164.0 to +164.0
     - +20.1 to +20.1
   * - lane alone, openroad
     - all, shift
     - +1438.4 to +1383.3
     - +12.7 to +12.7
   * - lane alone, router's timer
     - all
     - +91.5 to +64.4
     - +12.7 to +12.7
   * - lane alone, router's timer
     - all, shift
     - +1412.5 to +1357.3
     - +12.7 to +12.7
   * - top on views, openroad
     - all
     - +51.2 to +51.1
     - +12.0 to +12.0
   * - top on views, openroad
     - clk_dac
     - +173.5 to +52.0
     - +12.8 to +12.8
   * - top on views, openroad
     - clk_half
     - +371.2 to +149.6
     - +12.7 to +12.7
   * - top on views, openroad
     - clk_qtr
     - +288.8 to +72.4
     - +12.0 to +12.0
   * - top on views, openroad
     - cross-ratio
     - +182.6 to +88.8
     - +26.1 to +26.1
   * - top on views, openroad
     - input in_*
     - +122.4 to +122.4
     - +36.0 to +36.0
   * - top on views, openroad
     - observation
     - +470.2 to +470.2
     - +15.6 to +15.6
   * - top on views, openroad
     - output dac_*
     - +123.0 to +87.7
     - +51.6 to +51.6
   * - top on views, openroad
     - ring
     - +448.9 to +448.9
     - +16.8 to +16.8
   * - top on views, openroad
     - scan ports
     - +51.2 to +51.1
     - +34.0 to +36.8
   * - top on views, openroad
     - tap update
     - +469.3 to +307.8
     - +146.0 to +171.0
   * - top on views, openroad
     - all, shift
     - +5049.5 to +5049.5
     - +12.0 to +12.0
   * - top on views, router's timer
     - all
     - +24.8 to +24.8
     - +12.0 to +12.0
   * - top on views, router's timer
     - all, shift
     - +4998.0 to +4998.0
     - +12.0 to +12.0
   * - flat, router's timer
     - all
     - +27.3 to +27.3
     - +9.0 to +9.0
   * - flat, router's timer
     - clk_dac
     - +88.4 to +44.0
     - +12.9 to +12.9
   * - flat, router's timer
     - clk_half
     - +379.4 to +140.6
     - +13.4 to +13.4
   * - flat, router's timer
     - clk_qtr
     - +268.4 to +46.9
     - +12.8 to +12.8
   * - flat, router's timer
     - cross-ratio
     - +179.7 to +84.3
     - +9.0 to +9.0
   * - flat, router's timer
     - input in_*
     - +119.7 to +119.7
     - +35.5 to +35.5
   * - flat, router's timer
     - observation
     - +469.5 to +469.5
     - +15.8 to +15.8
   * - flat, router's timer
     - output dac_*
     - +102.7 to +66.9
     - +39.6 to +39.7
   * - flat, router's timer
     - ring
     - +445.5 to +445.5
     - +17.3 to +17.3
   * - flat, router's timer
     - scan ports
     - +27.3 to +27.3
     - +35.6 to +38.5
   * - flat, router's timer
     - tap update
     - +451.8 to +284.9
     - +141.5 to +165.3
   * - flat, router's timer
     - all, shift
     - +4989.7 to +4989.7
     - +9.0 to +9.0

The top's own groups give up most (clk_qtr from +288.8 to +72.4 ps, clk_dac from +173.5 to +52.0
ps), since they had the most room. No group's hold figure fell.

Sign-off
--------

``signoff run signoff/lane_9gs.toml -j 6 --record`` on the recovered lane gave SIGNOFF PASS (28
passed; lock, macros, antenna, rebuilt and levels not applicable, record written), with frozen 25 of
25, DRC, LVS, equivalence with the synthesised netlist and the RTL, faults 1 of 1. The deck ran its
258 rules and found no violation, and 13,724 markers in the stock rules, as on release 1.3's lane,
so no swap had to be given back for an implant shape. The stage has no DRC step of its own; the
sign-off DRC of each recovered level is the check. The top ran ``--only bench,slack,power,frozen,levels --record`` (all five
passed, frozen 25 of 25), and ``timc_eco1`` ``--only bench,power --record`` to renew the record of
release 1.3's bench. Sign-off's figures before (release-7) and after:

.. list-table::
   :header-rows: 1

   * - Figure
     - lane_9gs
     - timc_9gs
   * - setup, func, SS
     - +95.0 to +64.5 ps
     - +51.2 to +51.1 ps
   * - setup of register inputs, func, SS
     - +95.0 to +64.5 ps
     - +74.0 to +51.1 ps (``scan_in[2]`` to ``u_lane1/scan_in[0]``)
   * - hold, every mode and corner
     - +12.7 ps, unchanged
     - +12.0 ps, unchanged
   * - power at full load, TT
     - 7.888 to 7.764 mW
     - 75.469 to 74.794 mW

Own checks
----------

``make checks GRADE=1`` on the recovered layouts passed floorplan, SLVT, clocks, both scan checks and
both reset checks. Flat timing and the lane-model check failed first on the dates of their inputs:
the lane had been rebuilt after the top by the second stage run, so its netlist was newer than the
top's. With the dates put in order (the files are unchanged) both passed. The clock figures equal
release 1.3's: clk_dac reaches the top's flops at 326.1 ps at SS (326.05 ps on sign-off's
extraction), with 27.6 ps of skew, the lane's at 164.2 ps with 5.2 ps, and the offsets between the
synchronous clocks at the lanes are at most 14.1 ps at SS and 17.2 ps at FF. The recipes now build
the views after the level's extraction, so a clean run makes them in that order.

Thresholds and leakage
----------------------

``scripts/vt_share.py`` on the layouts before and after, with the kit's state-averaged leakage:

.. list-table::
   :header-rows: 1

   * - Level
     - SLVT share
     - LVT share
     - Leakage at TT (uW)
     - Leakage at SS (uW)
   * - lane_9gs
     - 16.7 to 3.6 %
     - 22.3 to 10.5 %
     - 44.7 to 15.3
     - 299.0 to 116.4
   * - timc_9gs
     - 8.2 to 1.7 %
     - 6.4 to 3.1 %
     - 92.1 to 31.2
     - 613.3 to 243.1
   * - whole design
     - 13.3 to 2.8 %
     - 15.9 to 7.6 %
     - 271.0 to 92.3
     - 1,809.4 to 708.7

The same leakage as sign-off's power analysis finds it, on the final netlists with their parasitics
and the testbench's activity, and the power of the whole design's standard cells, came from ``make
recovery-power`` (sixteen power runs, both windows of both levels before and after, at TT and SS).
Its table, in mW, is given below. The muted ratio is the specification's target at TT, and is given
at SS from the same windows.

.. list-table::
   :header-rows: 1

   * - Layout
     - Corner
     - Full load
     - Muted
     - Muted ratio
     - Leakage, full load
     - Leakage, muted
   * - release 1.3
     - TT
     - 39.350
     - 1.805
     - 4.6 %
     - 0.227
     - 0.261
   * - recovered
     - TT
     - 38.675
     - 1.631
     - 4.2 %
     - 0.073
     - 0.087
   * - release 1.3
     - SS
     - 32.978
     - 3.141
     - 9.5 %
     - 1.573
     - 1.845
   * - recovered
     - SS
     - 31.283
     - 2.006
     - 6.4 %
     - 0.587
     - 0.710

The leakage of a lane fell from 0.304 to 0.118 mW at SS in the muted window and that of the top's
own cells from 0.630 to 0.239 mW. The SRAMs' 1.031 mW of Liberty leakage is left out of every
figure. The power analysis agrees with the Liberty sum within 2 % (1.845 against 1.809 mW at SS
before, 0.710 against 0.709 mW after). Full-load power at TT, with the lanes and SRAMs, is 74.8 mW
at the top (75.5 mW in release-7).

Not run here: sign-off's DRC, LVS and IR drop at the top on the recovered layout. The clean rebuild
release-8 runs the whole sign-off.
