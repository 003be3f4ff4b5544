==============================
Wollongong-TIMC Design Review
==============================

The plan was reviewed by readers who had only the requirements and the plan, and who reported a
fault only with a worked failing case. Rows DR-1 to DR-9 come from the first review and rows R2-1 to
R2-6 from a second one. Every fix is part of the specification, and the testbench runs are named by
their ``test=`` argument. The findings are listed below.

.. list-table::
   :header-rows: 1
   :widths: 6 34 7 30 23

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - ``rst_dac_n`` pulses during a mute. The lane, correlator and engine gates have enables from
       flops held in reset, so no edge reaches the accumulators, active taps or engine state, and a
       later sweep adds new residuals to stale ones.
     - high
     - Every functional gate is open while its domain is in reset, and release waits for two clk_qtr
       edges with the gates open.
     - ``test=resets``, and the four-state reset simulation
   * - DR-2
     - After an odd number of ring accesses both toggles are 1. A reset of the ring side alone
       clears the request toggle, and the register side performs an access that was never sent.
       The capture handshake fails the same way.
     - high
     - Each handshake is reset by the AND of both resets on both sides, and an access or block cut
       by a reset is reported as aborted.
     - ``test=resets``, ``test=ring``
   * - DR-3
     - An update ends during a mute and ``coef_swap`` pulses while the lane FIR gate is closed, so
       the next burst runs on the old taps. Commit, store and load stall while the engine is gated.
     - high
     - The active set has its own gate on the lane's free-running root, enabled by ``coef_swap``,
       and the engine gate opens for any pending request.
     - ``test=swap``, ``test=mute``
   * - DR-4
     - After a mute the distributor gate is closed, so the first word of a burst is never captured
       and nothing reopens the gate.
     - high
     - The input port registers stay on the free-running branch, and the history gate opens from
       the registered ``in_valid``.
     - ``test=bursts``
   * - DR-5
     - A frozen block and a repeated phase fill some phases twice, which wraps a 26-bit accumulator
       at full scale and turns a common observation gain error into a difference between phase
       groups.
     - high
     - A mask of filled phases rejects a block whose pair is filled and counts it in
       ``REPEAT_COUNT``.
     - ``test=sweep``
   * - DR-6
     - A step of ``(A - mean)`` shifted right with truncation does not sum to zero over the phases,
       so the common part of the taps drifts by about half a step per update until it saturates.
     - high
     - Step by ``D = 8 A - sum(A)``, which sums to zero, into master taps with 18 fraction bits,
       rounded at commit. A tap that would saturate holds in all phases.
     - model self-test (phase sum constant over 100,000 updates), ``test=adapt``,
       ``test=saturate``
   * - DR-7
     - A lane draws about 1.9 W/mm2. A grid fed at a single point per bump was estimated above the
       top's former share of 2.0% and near the whole 3% limit.
     - high
     - Each rail has its own bumps feeding the M9 straps under their pads, the sources are points
       on those straps, and the shares are 2.5% top and 0.5% lane.
     - sign-off IR drop (``ir``) at both levels
   * - DR-8
     - The root gate that matches the dividers' delay had a constant enable. The timer passes no
       edge through such a gate, so every clk_dac register was unclocked and never repaired.
     - medium
     - The gate's enable comes from a register kept through synthesis, and the constraints leave
       ``scan_mode`` and ``scan_en`` free in the flow.
     - the flow's placed timing report with clk_dac endpoints, and the CI check for unconstrained
       endpoints
   * - DR-9
     - With a transport register before the output port the path had 11 register edges, which is
       11 cycles by the usual count, so the planned reserve did not exist.
     - medium
     - The transport register is removed, and the specification defines the count, giving 10
       cycles with one in reserve.
     - ``FIGURE latency_cycles`` in every testbench run
   * - R2-1
     - The signal level differs between the four blocks of a sweep. A common gain error of the
       observation then gives each phase pair a different accumulator offset, which reads as phase
       mismatch.
     - high
     - The level (sum of reference magnitudes) of every block must lie within the level of the
       sweep's first accepted block plus or minus that level shifted right by ``LEVEL_TOL``.
       Otherwise the block is frozen with outcome 4 and counted in ``LEVEL_COUNT``.
     - ``test=sweep``
   * - R2-2
     - At the extreme lags the reference does not cover the samples that the first and last observed
       samples need, so residuals use data from outside the block.
     - high
     - Only observed samples 16 to 1007 are replayed, 496 for each phase, which stay inside the
       reference for every lag and tap.
     - ``test=sweep``, model self-test
   * - R2-3
     - Changing ``MU`` moved the coefficient within the master tap, so converged taps were rescaled.
     - medium
     - The coefficient stays at the top 16 bits of a 34-bit master tap and the step is ``D`` shifted
       left by ``15 - MU``.
     - ``test=adapt``, model self-test
   * - R2-4
     - On a narrowband signal a lag search in single samples can pick an alignment that swaps phases
       ``PHI`` and ``PHI + 4``.
     - high
     - Lags step by four samples, from -6 to 6, and a block is frozen unless its best score leads
       the second by ``LAG_MARGIN``. The range was first -4 to 4, which froze half the blocks when
       the observation path put the lag on a multiple of 4 (seen in ``test=sweep``).
     - ``test=sweep``
   * - R2-5
     - After an odd number of ring accesses the register side's second synchronizer flop and its
       previous-value flop both hold 1. ``rst_ring_n`` falls just before a clk_qtr edge, and the
       reset reaches the first flop in time and the second too late. For one cycle they differ, and
       the register file repeats the last write (a commit or swap). The capture handshake can fail
       the same way.
     - high
     - Each side masks its toggle detector with its link reset, asserted asynchronously, and for two
       of its own clock edges after release.
     - ``test=resets`` checks that no access repeats after a one-sided reset. The race itself does
       not occur in a zero-delay simulation and is not tested.
   * - R2-6
     - ``obs_valid`` drops for some cycles inside a block, and the stored block mixes samples from
       two different times.
     - medium
     - ``obs_valid`` must stay high over all 256 stored words. A gap, or no valid word in the span of
       the Interface and Register Map, section 5, discards the block and counts it in ``DISCARD_COUNT``.
     - ``test=sweep``

The tap-update multicycle of the specification, section 6.3, is covered by an assertion in the top's
RTL that runs in every testbench run.

Release 1.1
===========

The plan's release 1.1 change, a coefficient swap held to a muted slot and made as a functional ECO
on the routed 1.0 top, was reviewed in the same way by one reader who had the requirements, the
plan, and the 1.0 interface, specification and engine RTL. Rows ECO-1 and ECO-2 are its faults and
rows ECO-3 to ECO-7 its smaller points. The held-swap runs are in the release 1.1 bench, and the runs
of the ECO are recorded in runs/.

.. list-table::
   :header-rows: 1
   :widths: 6 34 7 30 23

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - ECO-1
     - ``MODE`` = ``AUTO_COMMIT`` | ``SWAP_IN_MUTE``, ``MU`` = 12, captures requested in a loop
       through a long burst. The first update queues a swap that waits, and later sweeps in the same
       burst are still measured on the old set, so each steps the master taps again by the same
       error. At the next mute the set swapped in lies several steps away, and three such steps at
       the loop gain of 0.85 diverge. A sweep across the swap mixes blocks taken under two sets.
     - high
     - A capture requested while a swap is held is ignored and counted in ``IGNORED_COUNT``; the
       held swap waits until no capture, replay or update runs and clears the sweep as it takes
       effect.
     - ``test=held_adapt`` (40 ignored captures, one step per burst, taps equal to the model's
       after each burst), model self-test
   * - ECO-2
     - A swap waits in mid-burst and a commit is requested. The 1.0 operation select starts a store
       only with no commit or load pending, so a store requested next waits for the mute, and in
       continuous transmit for ever. A held load keeps every ``TAP_DATA`` write at status 4.
     - high
     - A commit or load requested while a swap is held is kept apart from the pending requests
       until the swap has taken effect, so the operation select sees only requests that are free to
       run and a store runs at once. A ``TAP_DATA`` write while a load is held gets status 4.
     - ``test=held_order`` (store completes in the burst, status 4, held load and commit after the
       swap in that order, traffic that never mutes)
   * - ECO-3
     - Two swap requests during one burst. A merge that compares toggles sees two flips as none
       and drops both.
     - medium
     - The waiting state is set and cleared, never compared, and a second request merges with it.
     - ``test=held_swap`` (two requests in one burst give one swap and none in the next mute),
       ``test=held_adapt`` (a request merged with the automatic swap)
   * - ECO-4
     - The top's clk_dac insertion is 344.0 ps against 350 ps, and new clk_dac flops placed late on
       the tree could push it over.
     - medium
     - The layout stage joins each new register to the nearest buffered leaf of its frozen tree
       whose arrival at SS is no later than the tree's mean, and the ECO's level runs the clock
       check.
     - runs timc-eco1-1 (leaves chosen) and checks-eco1-1 (clock check on the ECO's top)
   * - ECO-5
     - Holding commit and load changes the next state of many clk_qtr registers. A waiting flag on
       clk_dac would make 1 ns clk_dac to clk_qtr paths through logic that was closed at 4 ns.
     - medium
     - The waiting, ready and held flags are clk_qtr registers of the engine; the clk_dac side keeps
       only the mute count, the fired flag and the pulse. The new paths between clk_dac and clk_qtr
       are single cycle.
     - sign-off of the ECO's level (signoff-eco1-1) and the cross-ratio report regenerated on the
       ECO's top
   * - ECO-6
     - No tool computes a functional patch, and the frozen placement counts a removed start cell as
       a change.
     - low
     - The netlist patch copies the changed sinks' cones from the resynthesized netlist down to
       nets that carry a 1.0 function and keeps old gates where it can. Every removed start cell
       and every new register is listed under the ECO level's frozen exceptions, each with its
       reason.
     - run timc-eco1-1 (patch proved equal to the resynthesized netlist; frozen check)
   * - ECO-7
     - The specification said that a stored set is the committed one. With commits held, a store
       writes the master taps, which can differ from the set waiting to be swapped in.
     - low
     - The specification, section 4.4, says that a store writes the rounded master taps, and which
       set that is while a swap is held.
     - ``test=held_order`` (the stored bank set holds the master taps of the burst)

Release 1.0 review
==================

A review of release 1.0 found five points that needed no new layout. Each was worked on the 1.0
results and is recorded in a run.

.. list-table::
   :header-rows: 1
   :widths: 6 40 30 24

   * - ID
     - Point
     - Outcome
     - Run
   * - RR-1
     - DRC was called clean, but the deck ran on 106 of the top's 528 windows and 36 of the lane's
       45, with 107,166 and 13,843 markers in rules that stock blocks break.
     - Confirmed; every DRC statement now gives the windows, the share of the die and the markers.
     - release-review-1
   * - RR-2
     - "All levels together hold 69,789 cells" did not say what it counts.
     - That figure is sign-off's count of the synthesized netlists less buffers and ties. Placed:
       13,534 a lane, 36,190 of the top's own, 90,326 in all, against the requirements' figure
       and the specification's planned size.
     - release-review-1
   * - RR-3
     - The clock-arrival sessions printed unannotated drivers and judged nothing.
     - The clock check fails on any driver with loads that has no parasitics (seen to fail on a
       SPEF with one net taken out) and counts the unloaded drivers left out (137 lane, 48 top).
     - release-review-1
   * - RR-4
     - The top's clk_dac insertion rose from 307.0 to 344.0 ps and the cause was not traced.
     - Traced by stage: the lanes' views (delay chains, extracted wires) account for it; recovery
       needs a new layout and stays open.
     - timc-insertion-1
   * - RR-5
     - Flat hold at the coefficient swap is +6.8 ps at FF.
     - The group is timed by ``make check-swap`` before and after the ECO: +6.76 ps at FF on the
       lanes' shadow-to-active paths, inside the lanes.
     - release-review-1, checks-eco1-1

Release 1.2
===========

The plan's release 1.2 change, a 9 GS/s speed grade built as a new implementation of release 1.1,
was reviewed in the same way by one reader who had the requirements and the whole plan and who
recomputed the grade's budgets against the released figures. The periods, the port allowances, the
IR drop at the higher frequency, the muted ratio, the testbench's clocks against the constraints
and scan shift held. Rows G-1 and G-2 are its faults and row G-3 its smaller point. The fixes are
in the Wollongong-TIMC Specification, section 10.

.. list-table::
   :header-rows: 1
   :widths: 6 32 7 26 21 8

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - G-1
     - At 1.0 ns flat setup is +27.5 ps against the top's +54.0 ps and the lane's +94.2 ps, because
       the lanes' flops are clocked at about 331 ps and the top's latest at 344 ps, and clk_qtr
       reaches the lanes' pins 12 to 13 ps before clk_dac. At 0.888 ns the flat worst path is about
       -85 ps. Repair that stops at zero in the top's constraints leaves it at -26.5 ps, and in the
       lane's at -66.7 ps, so both levels pass sign-off and flat timing fails. Hold behaves alike
       (flat +6.7 ps against +10.2 and +13.6 ps).
     - high
     - Each level is repaired against the clock arrivals measured at the top, or with setup and
       hold margins on its boundary paths no smaller than the gaps measured on release 1.1. Flat
       timing closes the grade.
     - the flat timing check on the grade's top in both modes at SS and FF (checks-9gs-3), and run
       grade-levels-1, which compares each level's slack with flat slack on the same paths
     - closed: flat +27.3 ps setup (func, SS) and +9.0 ps hold (FF), checks-9gs-3; the levels
       read at most 19.9 ps (setup) and 14.9 ps (hold) kinder than flat inside the lanes, and
       41.7 ps (setup) at the top's scan-out ports on the lanes' views as sign-off reads them
       (grade-levels-1)
   * - G-2
     - The release 1.1 lane places 2,251 um2 of cells in 3,901.5 um2 (57.7%), about 70 cells under
       58%, and routes at 58.7%. Synthesis at a period 112 ps shorter, sizing, buffering and more
       hold repair all add area, and the drop-in outline cannot grow.
     - high
     - The lane's time comes first from threshold voltage (same footprint), then from placement and
       sizing on the paths that still fail. Synthesis is held to release 1.1's cell area and hold
       repair to release 1.1's, and utilization is reported after hold repair.
     - the floorplan check on the grade's lane (checks-9gs-3), and runs lane9gs-1 and lane9gs-2 with
       the cell area of each stage against release 1.1
     - closed, with the lane at 59.6 % after hold repair and 5 % more hold buffers than 1.1 listed as open
   * - G-3
     - The deficits assumed one clk_dac period on every critical check. A clk_half check loses
       224 ps and a clk_qtr check, the tap-update multicycle included, 448 ps, which the released
       figures cannot bound.
     - medium
     - The routed release 1.1 databases, and the flat design, are timed with the grade's
       constraints, and the deficit of each path group is recorded before any repair.
     - run grade-first-1
     - closed

Release 1.1 review
==================

A review of release 1.1 read what had landed and found four points. None of them changes release
1.1's sign-off.

.. list-table::
   :header-rows: 1
   :widths: 6 30 30 24 10

   * - ID
     - Point
     - Fix
     - Covered by
     - Status
   * - R11-1
     - The README had become release notes, with the DRC windows, the cell counts, two releases'
       changes and a long build section.
     - The README opens with the design, one small picture and a targets table with a column for
       each product, then the open points and a short build section. The history, the DRC coverage
       and the cell counts are in the Wollongong-TIMC Release Notes.
     - the README and the release notes
     - closed
   * - R11-2
     - The top's clk_dac insertion on release 1.1 is 349.97 ps with sign-off's extraction against
       350 ps, a margin of 0.03 ps (checks-eco1-1).
     - The point stays listed for release 1.1. The grade's new top holds its clk_dac insertion at
       340 ps or less with sign-off's extraction.
     - the clock check with sign-off's extraction on the grade's top (checks-9gs-3)
     - closed: 326.05 ps, 14 ps under 340 ps
   * - R11-3
     - The 12 registers added by the release 1.1 ECO are on no scan chain, and the stuck-at faults
       that only they control or observe were neither covered nor counted.
     - The grade's top is scanned afresh with every register on a chain. For release 1.1 the
       Wollongong-TIMC Integration Notes, section 12, list the registers and cones that the test
       program does not reach.
     - the scan shift check on the grade's top (checks-9gs-3)
     - closed: every register but the 20 reset synchronizer flops is on a chain
   * - R11-4
     - CI took 1,202 s on release 1.1, against the aim of 20 minutes.
     - The grade adds to CI only its levels' lock and design checks and their early checks. Its
       testbench is release 1.1's at another period, so its mutants and coverage are not run again.
     - runs ci-5 and ci-8, which give the time
     - closed: 964 s in ci-8, with the sign-off design checks in two streams beside the flow

Release 1.2 review
==================

A review of release 1.2 read what had landed, with no flow run for it, and found the points below.
R12-3 is noted for a later release and changes nothing here. Weakness G-1 stays listed as it is.

.. list-table::
   :header-rows: 1
   :widths: 6 30 30 24 10

   * - ID
     - Point
     - Fix
     - Covered by
     - Status
   * - R12-1
     - The testbench released ``rst_dac_n`` after a fixed number of clk_ring cycles, so the phase
       of clk_half against clk_obs changed with the period. Its sweep test then checked
       ``LAST_RESULT`` against 0x0000 (lag 0), while its block checks took any lag from -2 to 2.
       Release 1.1's bench ran clk_obs at one phase only, and the Wollongong-TIMC Specification,
       section 4.1, missed the divider phase in the lag's residue.
     - Bench patch ``patches/30-tb-phase-exact-lag.patch``. It releases ``rst_dac_n`` after a
       fixed number of clk_dac cycles, sets the divider parity and clk_obs's offset by plusargs,
       and checks every lag exactly against a value derived from the plant, ``DELAY`` and the
       phase. The sweep runs at four phases. A fault that expects the other phase's lag must fail
       it. Section 4.1 derives the lag from the path delay and the divider phase.
     - run bench-phase-1 (lags per phase for both products, old and exact checks, fault runs,
       coverage and mutants), and the clean rebuild release-7
     - closed: lags 0, -2, -4 and -2 at the four phases at both periods, and SIGNOFF PASS at
       all five levels with the corrected bench
   * - R12-2
     - Release-6's top record check for the grade failed on a power figure recorded before the
       lanes' power was counted. It was renewed in b57df16, but no clean run of that commit was
       made.
     - Release 1.3's clean rebuild runs the record check against the records of its own commit.
     - the clean rebuild release-7
     - closed: the record check passed at all five levels on the records of commit 735888e
   * - R12-3
     - The grade lane's SLVT share rose from 3.65 % to 16.73 % with +95.0 ps of setup slack,
       against the repair aim of 60 ps.
     - Noted for a later release; release 1.3 changes no layout. Release 1.4's leakage recovery
       swaps the lane's cells with room to higher thresholds.
     - runs recovery-1 and release-8
     - closed in release 1.4: 3.60 % SLVT at +64.5 ps of setup slack

A review of release 1.3 rebuilt commit b4b090b from a fresh clone and read the bench patch in full
(rows R13-1 to R13-4). The plan of release 1.4, the leakage recovery of the grade in the
Wollongong-TIMC Specification, section 10.10, was then reviewed as the first plan was (rows L-1 to
L-6). Weakness G-1 stays listed as it is.

.. list-table::
   :header-rows: 1
   :widths: 6 30 30 24 10

   * - ID
     - Point
     - Fix
     - Covered by
     - Status
   * - R13-1
     - ``make signoff`` exits 2 on release 1.1's cross-ratio and idle report, whose top and lane
       power windows start 21 ns apart, because the top runs the corrected bench and the lane
       release 1.0's.
     - The report compares the windows by test, figure names and length (within 1 ns), states the
       offset and why it leaves the ratio unchanged, and still fails on another test or length.
     - run report-window-1 (passes on release-7's tables, fails on a window of another length and
       on one of another test), and the clean rebuild release-8
     - closed: release-8's report passed and ``make signoff`` exited 0
   * - R13-2
     - The bench patch's README gives the lag as -8 + 2 floor(x + 1/2), the bench and section 4.1
       -4 + 2 floor(x + 1/2).
     - Bench patch ``patches/31-tb-readme-lag.patch``, after patch 30, touches ``tb/README.rst``
       only.
     - ``make bench-src`` applies both patches with no offset or fuzz (report-window-1)
     - closed
   * - R13-3
     - The bench's runs take 58 to 66 s against sign-off's guidance of 40 s.
     - None in this release: the bench is locked.
     - (listed weakness)
     - open
   * - R13-4
     - The record was not renewed for the small moves of release-7.
     - The grade's levels are recorded again on the recovered layouts (``--record``), and the
       rest where a figure moves.
     - the record check of the clean rebuild release-8
     - closed: passed at all five levels
   * - L-1
     - The plan excluded tree buffers, gates, dividers and muxes, but not the delay chains that the
       flow adds after the tree builder (the lane's chains behind clk_half and clk_qtr, the top's
       chain after the ring mux) or the SRAM clock buffers. They carry no data path, so a swap
       costs no data slack and ranks first, while an RVT BUFx2 would shift clk_half by about 37 ps
       at SS and 15 ps at FF.
     - No cell with a pin on a clock network, other than a register's clock pin, is swapped, as
       the timer traces the networks from every root in both modes. The synchronizer flops keep
       their threshold. The stage lists the excluded cells by group.
     - the stage's ``excluded.tsv`` (recovery-1: 70 lane cells with both chains, 284 top cells with
       the ring chain, the four SRAM clock buffers and the three clock muxes, and 45 synchronizer
       flops), and the clock check of the own checks on the recovered layouts (release-8)
     - closed
   * - L-2
     - A swap was kept on setup alone, while a capture flop's own hold requirement rises with its
       threshold (an SDFHx2's SI by 3.6 ps at FF as RVT), and the lane has no room for hold buffers.
     - Hold at FF in both modes is a guard of every pass, in the lane and in flat timing, and a
       register is taken only with room for its own rise in hold requirement.
     - the stage's check of every guard, and sign-off at FF in both modes (release-8)
     - closed
   * - L-3
     - The guards were set against sign-off's figures while the stage runs in the router's timer,
       which reads the release 1.3 top 26 ps lower, so a +30 ps top guard is broken before the first
       swap.
     - Each guard is a margin in the router's timer, the smaller of the figure and the endpoint's
       release 1.3 slack there, and the stage fails if one is broken before the first swap.
       Sign-off's figures are reported beside them.
     - the run record's slack by level in both timers, before and after
     - closed
   * - L-4
     - The top's stages read the lane's LEF, Liberty and final DEF, so a lane stage that wrote
       them again would make the next ``make`` lay the top out anew.
     - The recovered files are written into ``recovered`` beside each level's flow results. Sign-off,
       the own checks, the top's recovery and the hand-off read them there.
     - the log of release-8, in which the top's flow stages run once, and the frozen tables below
     - closed
   * - L-5
     - If the stage called detailed placement or the router, cells and wires would move and every
       check would still pass, since the grade's frozen table compared only outline and pins with
       release 1.1.
     - Each grade level's frozen table starts at its release 1.3 database and keeps outline, pins,
       pin order, placement, clock tree, logic and every metal and via layer, with no cell added,
       removed or moved and no net rerouted. The drop-in against release 1.1 is the own check.
     - sign-off's frozen check at both grade levels (release-8)
     - closed
   * - L-6
     - The SRAMs are timed on typical views with a 10% derate, so swaps could bring an SRAM read
       path to +20 ps, inside the error of that view.
     - Paths that start or end at an SRAM pin keep their release 1.3 slack or at least +60 ps.
     - the stage's SRAM guards and the run record's SRAM path slack before and after
     - closed
