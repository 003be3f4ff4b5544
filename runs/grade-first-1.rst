grade-first-1: release 1.1 timed at the 9 GS/s grade
=====================================================

Release 1.1's routed lane (signoff-lane-3) and the ECO's top (timc-eco1-1) were timed with clk_dac
at 888 ps and no other change, in the functional and shift modes at SS and FF, as the lane alone,
as the top on the lanes' timing views and as the flat design. Every session was run again at
1000 ps, where its figures must equal the release's. The run was made from the work tree with

::

    make grade-first GRADE_SDC_DIR=build/grade-first/constraints-1162d92

where ``scripts/grade_first.mk`` was given to make as a second makefile. The constraints are those
of commit 1162d92, copied into the folder above with

::

    for sdc in constraints/*.sdc; do
        git show 1162d92:$sdc > build/grade-first/constraints-1162d92/$(basename $sdc)
    done

because ``constraints/timc_func.sdc`` was being changed in the work tree while the first sessions
ran. In
them clk_dac's port budgets are in ps, the lane's clk_half and clk_qtr shares are fractions of their
periods (``rep_*`` gets 888 ps at the grade), the top's chain ports get half of clk_dac's period
(444 ps) and clk_ring's chain links are bounded by one clk_dac period. The 32 sessions ran four at
a time with one thread each and took 6 minutes.

1. Sessions
-----------

Each design, mode, corner and period has one session of ``scripts/group_slack.tcl``. The designs
are read as the table below gives.

.. list-table::
   :header-rows: 1

   * - Design
     - Read from
     - Parasitics
     - Timer
   * - lane
     - ``build/lane/final.def`` with the cell LEFs
     - sign-off's extraction of that layout, made by ``scripts/routed_extract.tcl``
       (``build/grade-first/lane.spef``)
     - openroad
   * - lane, router's SPEF
     - the same
     - the flow's ``6_final.spef``
     - openroad
   * - top on the lanes' views
     - ``build/eco/final.def`` with the lane's and the SRAMs' LEFs and Liberty,
       ``constraints/timc_views.sdc`` after each mode's SDCs
     - ``final_SS.spef`` and ``final_FF.spef`` of ``build/eco``
     - openroad
   * - flat
     - ``build/eco/final.v`` with ``build/lane/final.v`` linked in each lane, as the flat check
     - ``final_flow.spef``, and ``6_final.spef`` in each lane
     - the timer

The lane and the top are read from their layouts, as sign-off reads them. A first top session in
the sta binary on ``build/eco/final.v`` gave +54.18 ps at SS and 1000 ps against sign-off's
+54.01 ps, because it chose ``u_distributor.window_data[434]`` as clk_dac's port budget reference
where sign-off chooses ``u_output.dac_data[14]``. The lane's extraction equals sign-off's own but
for its header. The lane with the router's SPEF is given too, because the flat check reads that one.

The kit's clock gates time the falling edge from CLK to GCLK under the condition ENA + !ENA*SE.
Where case analysis holds SE high, as in shift, openroad then disables the gates' unconditional
arc, and the rising clock edge with it. The first shift session of the lane timed 56 endpoints and
no register, and failed hold by 33.0 ps at ``u_correlator_gate``'s enable. Sign-off reads these cells
with the condition removed, and the lane and top sessions read copies of the kit's SEQ libraries
made alike in ``build/grade-first/liberty``, which equal sign-off's copies but for blank lines. The
flat sessions read the kit's files, as the flat check does, and the timer keeps the rising edge
there.

The groups below are taken from each path's ports and clocks, so that every path falls into
exactly one.

.. list-table::
   :header-rows: 1

   * - Group
     - Paths
   * - clk_dac, clk_half, clk_qtr
     - between registers of that clock
   * - cross-ratio
     - between registers of two of those clocks, other than the tap update
   * - tap update
     - from a lane's clk_half pin (views) or accumulator (flat) to the top's clk_qtr registers
   * - input
     - from a data input, by family: ``win_*``, ``coef_*``, ``rep_*``, ``acc_tap*``, ``rst_*`` at the
       lane, ``in_*`` and ``rst_dac_n`` at the top
   * - output
     - from a register to ``out_*`` or ``acc_data*`` at the lane, to ``dac_*`` at the top
   * - observation
     - from ``obs_*`` or ``rst_obs_n``, and every path launched or captured by clk_obs
   * - ring
     - from or to ``ring_*``, from ``rst_ring_n``, and every path launched or captured by clk_ring
   * - scan ports
     - from ``scan_in*``, ``scan_mode`` or ``scan_en``, or to ``scan_out*``
   * - scan_clk
     - between registers in shift

A failing endpoint is counted once, in the group of its worst path. A group's worst slack also
covers paths that are not the worst at their endpoint, which the session looks for from each input
family, between each pair of clocks, through the flops of each clock (lane by lane and at the top)
and through the lanes' ``acc_data`` pins. A path launched by a lane's view or an SRAM that is not the
worst of its clock pair at its endpoint is not seen. No failing endpoint of this run has a failing
path in a second group.

2. Check at 1000 ps
-------------------

At 1000 ps the sessions give the release's figures, which the table below compares.

.. list-table::
   :header-rows: 1

   * - Figure
     - This run
     - Release 1.1
   * - lane, setup at SS
     - +94.25 ps
     - +94.2 ps (signoff-lane-3)
   * - lane, hold at FF
     - +13.57 ps
     - +13.6 ps
   * - top, setup at SS
     - +54.01 ps
     - +54.0 ps (timc-eco1-1)
   * - top, hold at FF
     - +10.19 ps
     - +10.2 ps
   * - flat, setup at SS
     - +27.48 ps
     - +27.5 ps (checks-eco1-1)
   * - flat, hold at FF
     - +6.74 ps
     - +6.7 ps
   * - lane with the router's SPEF, setup at SS
     - +87.31 ps
     - none, sign-off extracts afresh

The other figures of the lane and top sessions, both modes, corners and checks, equal the worst
slacks of the release's sign-off reports to 0.1 ps, and those of the flat sessions equal the
figures that checks-eco1-1 gives. The router's SPEF leaves the lane 6.9 ps short of sign-off's figure.

3. Path groups at 888 ps
------------------------

The tables give the worst slack of each group in ps, with the failing endpoints in brackets where
any fail. Hold does not change with the period, and the FF corner keeps at least +159.5 ps of setup
in every design.

The lane alone in the functional mode gives the figures below.

.. list-table::
   :header-rows: 1

   * - Group
     - SS setup
     - SS hold
     - FF setup
     - FF hold
   * - clk_dac
     - +8.5
     - +35.1
     - +430.9
     - +13.6
   * - clk_half
     - +856.8
     - +63.7
     - +1241.5
     - +20.9
   * - clk_qtr
     - +3144.7
     - +51.8
     - +3303.8
     - +15.2
   * - cross-ratio
     - +559.7
     - +77.8
     - +719.5
     - +25.0
   * - input ``win_*``
     - +97.2
     - +53.0
     - +260.1
     - +16.6
   * - input ``coef_*``
     - +143.4
     - +49.0
     - +236.9
     - +14.9
   * - input ``rep_*``
     - -17.8 (52)
     - +65.2
     - +361.3
     - +20.9
   * - input ``acc_tap*``
     - +94.9
     - +144.9
     - +229.4
     - +72.6
   * - input ``rst_*``
     - +136.2
     - +51.1
     - +274.7
     - +17.2
   * - output ``out_*``
     - +133.4
     - +126.4
     - +281.4
     - +55.0
   * - output ``acc_data*``
     - +946.8
     - +159.0
     - +1132.5
     - +75.7
   * - scan ports
     - +146.2
     - +58.0
     - +257.5
     - +20.1
   * - all
     - -17.8 (52)
     - +35.1
     - +229.4
     - +13.6

With the router's SPEF the lane gives -24.7 ps on ``rep_*`` (70 endpoints) and -0.8 ps on clk_dac
(one endpoint), 71 failing endpoints in all.

The top on the lanes' views in the functional mode gives the figures below.

.. list-table::
   :header-rows: 1

   * - Group
     - SS setup
     - SS hold
     - FF setup
     - FF hold
   * - clk_dac
     - +5.8
     - +34.1
     - +440.5
     - +10.6
   * - clk_half
     - +112.7
     - +46.0
     - +835.7
     - +12.6
   * - clk_qtr
     - +109.8
     - +29.3
     - +1614.0
     - +10.2
   * - cross-ratio
     - +47.6
     - +56.6
     - +391.9
     - +19.9
   * - tap update
     - +321.9
     - +270.0
     - +1757.4
     - +124.1
   * - input ``in_*``
     - +131.8
     - +68.9
     - +270.8
     - +29.4
   * - input ``rst_dac_n``
     - +551.6
     - no hold check
     - +717.3
     - no hold check
   * - output ``dac_*``
     - +135.2
     - +94.2
     - +212.1
     - +40.4
   * - observation
     - +477.8
     - +49.4
     - +599.0
     - +13.4
   * - ring
     - +352.8
     - +46.3
     - +640.9
     - +15.1
   * - scan ports
     - -2.0 (1)
     - +70.0
     - +176.7
     - +35.9
   * - all
     - -2.0 (1)
     - +29.3
     - +176.7
     - +10.2

The flat design in the functional mode gives the figures below.

.. list-table::
   :header-rows: 1

   * - Group
     - SS setup
     - SS hold
     - FF setup
     - FF hold
   * - clk_dac
     - -2.2 (8)
     - +34.4
     - +426.1
     - +11.1
   * - clk_half
     - +102.8
     - +46.1
     - +831.8
     - +12.7
   * - clk_qtr
     - +78.8
     - +29.8
     - +1600.9
     - +10.4
   * - cross-ratio
     - +39.7
     - +55.2
     - +396.4
     - +6.7
   * - tap update
     - +296.5
     - +271.3
     - +1741.5
     - +127.1
   * - input ``in_*``
     - +132.9
     - +69.3
     - +271.3
     - +28.2
   * - input ``rst_dac_n``
     - +544.7
     - no hold check
     - +714.5
     - no hold check
   * - output ``dac_*``
     - +125.7
     - +89.1
     - +197.2
     - +29.7
   * - observation
     - +477.0
     - +49.1
     - +598.2
     - +13.9
   * - ring
     - +349.8
     - +46.6
     - +639.6
     - +15.3
   * - scan ports
     - -28.5 (1)
     - +71.1
     - +159.5
     - +35.6
   * - all
     - -28.5 (9)
     - +29.8
     - +159.5
     - +6.7

Shift times every register on scan_clk at 10 ns, and its figures at 888 ps equal those at 1000 ps.
No group fails. The worst of each design is given below.

.. list-table::
   :header-rows: 1

   * - Design
     - SS setup
     - SS hold
     - FF setup
     - FF hold
   * - lane
     - +1382.1 (``acc_tap*`` to ``acc_data*``)
     - +35.1 (scan_clk)
     - +1516.6
     - +13.6 (scan_clk)
   * - top on the views
     - +5144.4 (scan ports)
     - +29.2 (scan_clk)
     - +5424.0 (ring)
     - +10.2 (scan_clk)
   * - flat
     - +5090.6 (scan ports)
     - +26.9 (scan_clk)
     - +5425.4 (scan ports)
     - +6.7 (scan_clk)

Each shift group of every design stands in ``build/grade-first/report.txt``, with the lowest
hold at +13.2 ps at FF outside scan_clk (flat, ``in_*``).

4. Worst setup paths at SS
--------------------------

The table below splits the three worst setup paths of each design in the functional mode at SS,
in ps: the launch clock's arrival at the start register (or the external time of a port, its
arrival after the reference register's clock, the input delay and the port's driver), the cells
and wires of the data path, the
capture clock's arrival, the setup time or output delay and the clock reconvergence credit. The
uncertainty is 30 ps on clk_dac and 60 ps on clk_half.

.. list-table::
   :header-rows: 1

   * - Design, path
     - Slack
     - Launch
     - Cells (stages)
     - Wires
     - Capture
     - Setup or output delay
     - CRPR
   * - lane, ``rep_sign[0]`` to ``u_correlator.accumulator[0][0][16]``
     - -17.8
     - external 1063.0
     - 773.8 (21)
     - 9.6
     - 145.1
     - 32.5
     - 0
   * - lane, ``rep_sign[0]`` to ``u_correlator.accumulator[0][0][25]``
     - -14.5
     - external 1063.0
     - 772.1 (23)
     - 10.3
     - 145.2
     - 30.4
     - 0
   * - lane, ``rep_sign[0]`` to ``u_correlator.accumulator[0][0][18]``
     - -13.9
     - external 1063.0
     - 770.7 (23)
     - 9.8
     - 145.4
     - 31.7
     - 0
   * - top, ``u_lane0`` chain end to ``scan_out[0]``
     - -2.0
     - 162.9
     - 560.2 (13)
     - 20.5
     - 327.6
     - 444.0
     - 0
   * - top, ``u_distributor.input_valid`` to ``word_current[109]``
     - +5.8
     - 314.2
     - 804.5 (15)
     - 18.5
     - 276.0
     - 19.7
     - 28.7
   * - top, ``u_distributor.input_valid`` to ``word_current[111]``
     - +6.2
     - 314.2
     - 804.2 (15)
     - 18.4
     - 276.0
     - 19.7
     - 28.7
   * - flat, ``u_lane0/u_fir.g_phase[0].stage1[123]`` to ``scan_out[0]``
     - -28.5
     - 315.9
     - 390.2 (14)
     - 35.2
     - 278.4
     - 444.0
     - 20.4
   * - flat, ``u_distributor.input_valid`` to ``word_current[109]``
     - -2.2
     - 314.6
     - 810.8 (15)
     - 19.0
     - 275.1
     - 19.5
     - 28.6
   * - flat, ``u_lane2/u_fir.window[5][3]`` to ``u_fir.g_phase[1].stage1[167]``
     - -1.1
     - 311.5
     - 803.4 (14)
     - 10.2
     - 262.5
     - 34.3
     - 37.7

In the lane, the ``rep_*`` inputs arrive 888 ps after the clock of the reference register
``u_correlator.accumulator[1][1][20]``, which comes at 172.0 ps. The correlator then needs 783 ps
through 21 cells to an accumulator clocked 27 ps earlier than the reference, which leaves -17.8 ps
of the 1776 ps clk_half period after 60 ps of uncertainty. The report's lines:

::

                            888.00 1060.04 ^ input external delay
         1    0.75   11.83    2.93 1062.97 ^ rep_sign[0] (in)
         ...
                     29.64    1.75 1921.14 ^ u_correlator.accumulator[0][0][16]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_R)
                            -60.00 1861.14   clock uncertainty
                              0.00 1861.14   clock reconvergence pessimism
                            -32.50 1828.64   library setup time
                                    -17.75   slack (VIOLATED)

All 52 failing endpoints are accumulator bits reached from ``rep_sign`` or ``rep_phase``. At
1000 ps the same share left the lane 112 ps more. The grade's lane sign-off holds the ``rep_*``
share at 0.888 ns, so the lane must make the 17.8 ps up itself.

At the top, the chain end of lane 0 reaches ``scan_out[0]`` through the view's 337.5 ps from
``clk_dac`` to ``scan_out[0]`` and 12 buffers across the top (222.7 ps). The port's budget fell from
500 ps to 444 ps, and the path misses by 2.0 ps. In flat timing the same port misses by 28.5 ps,
with about the same arrival (741.3 against 743.6 ps) but a reference register
(``u_output.dac_data[90]``, chosen among the top's own registers as the flat check chooses it)
clocked at 278.4 ps where sign-off's reference is clocked at 327.6 ps. The distributor's
``input_valid`` drives ``word_current`` through 15 cells with the capture clock 38 ps earlier than
the launch. That path passes by 5.8 ps on sign-off's extraction and fails by 0.9 to 2.2 ps at four
bits with the router's. The remaining flat failures are the same FIR stage in each of the four lanes
(-1.1 ps), which passes by 8.5 ps in the lane alone with sign-off's extraction and fails by 0.8 ps
with the router's.

5. What the figures mean for the grade
--------------------------------------

Only setup at SS in the functional mode fails, in three groups. The table below gives where each
needs work.

.. list-table::
   :header-rows: 1

   * - Group
     - Figure at 888 ps
     - Work
   * - lane input ``rep_*``
     - -17.8 ps, 52 endpoints (-24.7 ps, 70, with the router's SPEF)
     - lane: the rep-to-accumulator logic, or the accumulators' clock arrival against the reference
   * - scan ports, ``scan_out[0]``
     - -2.0 ps on the views, -28.5 ps flat
     - top: the route from lane 0's chain end to the port, and the lane's chain end where the view's
       arc can shrink
   * - clk_dac
     - lane +8.5 ps, top +5.8 ps, flat -2.2 ps (8 endpoints)
     - both: the lanes' FIR stage and the fanout of the top's ``input_valid``, which fail with the
       router's extraction that the flat check reads
   * - cross-ratio
     - top +47.6 ps, flat +39.7 ps
     - none yet, the least margin among the passing groups

Every other group keeps at least +78.8 ps of setup at SS, hold is unchanged at +13.6 ps (lane),
+10.2 ps (top) and +6.7 ps (flat) at FF, and shift is unchanged.

6. Faults, messages and what was not checked
--------------------------------------------

A session writes no table and exits 1 on a missing input file, a cell without a Liberty view, an
SDC query or exception that matches nothing, or an endpoint that no group takes, and the include
then prints no table. The first was shown through make with a missing SPEF, which ended with exit
status 2:

::

    make grade-first GRADE_SDC_DIR=build/grade-first/constraints-1162d92 \
      GRADE_DIR=build/grade-first/bad-spef GRADE_DESIGNS=timc GRADE_PERIODS=888 \
      grade_timc_slow_SPEF=build/eco/final_SS_missing.spef


    FAULT  build/grade-first/bad-spef/888/timc/func_slow: exit status 1
    FAULT  build/grade-first/bad-spef/888/timc/func_slow: no table
      FAULT  missing spef build/eco/final_SS_missing.spef

The other three were each seen once in a lane session run by hand: without the SEQ libraries
(``unlinked SDFHx1_ASAP7_75t_R: 1858 instances``), with an extra SDC naming a port that does not
exist or a multicycle between two ports that no path joins, and with the top's groups on the lane's
ports.

The top's sessions at 888 ps warn that the timer finds no common period between clk_ring and
clk_dac or clk_qtr. The paths between them are the handshakes and chain links, which are bounded
by ``set_max_delay -ignore_clock_latency`` and do not use that relation. The flat sessions warn
that the top's tap-update multicycle starts at no lane pin, and ``constraints/timc_func_flat.sdc``
takes it back and sets it on the accumulators, as in the flat check.

The layouts in ``build/lane`` were rebuilt by another make between 05:16 and 05:21 UTC, after the
lane's extraction was made. An extraction of the rebuilt ``final.def`` equals it, and the figures at
1000 ps equal sign-off's, so the layout is release 1.1's. The drivers without parasitics (137 in
the lane, 48 at the top, 596 flat) were not examined one by one. The lane's and the top's SPEF
equal those that passed sign-off's annotation check, and the flat design's are the 596 that the
flat check finds driving nothing. Sign-off itself was not run, nor the typical corner. The top's
figures rest on the lane's views and on the SRAMs' typical-only models, so they are estimates.
