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
     - ``obs_valid`` must stay high over all 256 stored words. A gap, or no valid word within 512
       clk_obs cycles of the trigger, discards the block and counts it in ``DISCARD_COUNT``.
     - ``test=sweep``

The tap-update multicycle of the specification, section 6.3, is covered by an assertion in the top's
RTL that runs in every testbench run.
