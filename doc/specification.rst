=============================
Wollongong-TIMC Specification
=============================

1. Design
=========

Wollongong-TIMC is the mismatch precorrector of one transmitter. It sits between the digital
upconverter and the 8 GS/s eight-way time-interleaved DAC, takes eight 14-bit samples on every
clk_dac cycle (1.0 GHz) and delivers eight corrected samples on every cycle. Each sample passes
through a periodically time-varying FIR whose coefficients are chosen by the sub-DAC phase that will
convert it. This is the real-sample form of a widely-linear corrector, and it cancels the gain,
delay and bandwidth differences between the sub-DACs as far as its taps reach. A feedback path
captures the input and the observation receiver's view of the DAC output, correlates the residual
with the signs of the input, and steps the coefficients in the background. The correction structure
and the estimator are those of digital reconstruction with reference-assisted adaptive filtering, as
described in the review of time-interleaved converter mismatch calibration (Scientific Journal of
Technology, volume 8, issue 10), sections 3.1 and 3.2, applied here ahead of the converter. A
second speed grade of the same design runs clk_dac at 0.888 ns for a 9 GS/s DAC (section 10).

The design has two levels. The lane (``timc_lane``) is hardened once and placed four times. Lane
``l`` serves sub-DAC phases ``2l`` and ``2l+1``. The top (``timc``) holds everything else, including
all eight SRAMs. The ports, registers and ordering rules are given in the Wollongong-TIMC Interface
and Register Map, which this specification does not repeat. The units are listed below.

.. list-table::
   :header-rows: 1

   * - Unit
     - Level
     - Clock
     - Function
   * - Distributor
     - top
     - clk_dac
     - input port registers, mute counter, current and previous word, one window register per lane
   * - FIR
     - lane
     - clk_dac
     - two phases of ``TAPS`` products each, round, add the through sample, saturate
   * - Coefficients
     - lane
     - clk_qtr, clk_dac
     - shadow set written by the engine, active set loaded from it on ``coef_swap``
   * - Residue correlator
     - lane
     - clk_half
     - ``2 TAPS`` sign-regressor accumulators fed by the replay
   * - Output stage
     - top
     - clk_dac
     - output port registers and ``dac_frame``
   * - Feedback capture
     - top
     - clk_half, clk_obs
     - reference and observed capture, lag search, excitation and level, replay
   * - Tap-update engine
     - top
     - clk_qtr
     - cross-lane sum, mean removal, master taps, tap banks, commit and swap
   * - Register-ring bridge
     - top
     - clk_ring, clk_qtr
     - ring node, access handshake, register file
   * - Clock and reset generation
     - top
     - all
     - test clock mux, root and divider clock gates, reset synchronizers

``TAPS`` is set in the package ``timc_pkg`` within 4 to 7, to bring the lane nearest the planned
26,000 cells. The first synthesis of the lane (run lane-taps-1) gave the counts below, so ``TAPS``
is 7.

.. list-table::
   :header-rows: 1

   * - ``TAPS``
     - Lane cells
     - Lane cell area (um2)
   * - 4
     - 7,978
     - 1,244
   * - 5
     - 9,043
     - 1,423
   * - 6
     - 10,447
     - 1,659
   * - 7
     - 11,893
     - 1,837

The lane is therefore less than half the planned size, and the plan's estimate of 26,000 cells at six
taps does not hold for this pipeline. No logic is added to reach a size. The FIR pipeline was later
trimmed to register only bits that can change, after which the lane synthesizes to 11,677 cells at
seven taps with every register kept.

2. Correction arithmetic
========================

Samples are numbered across words, so sample ``n`` is sample ``n mod 8`` of word ``n / 8`` and is
converted by phase ``p = n mod 8``. With ``T`` taps, tap ``t`` has the offset
``d(t) = t - floor(T/2)`` (-3 to +3 for seven taps). The corrected sample is

    ``y[n] = sat14( x[n] + floor( (sum_t c[p][t] x[n + d(t)] + 2^14) / 2^15 ) )``

The coefficients ``c`` are 16-bit two's complement with 15 fraction bits. The products are exact and
are summed exactly, the sum is rounded half up to an integer (ties go towards plus infinity, so -1.5
gives -1), the through sample is added, and the result is saturated to -8192 to 8191. Samples of
words whose ``in_valid`` was low enter every window as zero, and their own outputs are zero with
``dac_frame`` low. The widths that follow from this are listed below.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Bits
     - Derivation
   * - Product
     - 30
     - 14-bit sample times 16-bit coefficient
   * - Product sum
     - 32
     - at most 7 x 8192 x 32768 = 1.88 x 10^9, below 2^31
   * - Rounded correction
     - 17
     - product sum shifted right by 15
   * - Sum with the through sample
     - 18
     - before saturation to 14 bits

With seven taps a lane's two phases need a window of eight consecutive samples, from ``2l-3`` to
``2l+4``. Lane 0 reaches three samples into the previous word and lane 3 three samples into the next
one, so a word is corrected once the following word has arrived. ``model/timc_model.py`` is the
bit-exact reference of this arithmetic, and ``tests/cases`` holds vectors generated from it.

3. Latency
==========

Latency is counted from the clk_dac cycle in which a word is at ``in_data`` to the cycle in which
its corrected samples are at ``dac_data``. It is one more than the number of register edges between
the input port register and the output port register. The registers of the path are listed below, by
the edge that loads them for a word that is at ``in_data`` in cycle ``c`` (edge ``e`` ends cycle
``c + e``).

.. list-table::
   :header-rows: 1

   * - Edge
     - Register
     - Place
   * - 0
     - input port register
     - top, west edge
   * - 1
     - current word register (the previous register takes word ``c - 1``, the port register word
       ``c + 1``)
     - top, west strip
   * - 2
     - window register of each lane
     - top, west strip beside the lane
   * - 3
     - lane window register
     - lane, west edge
   * - 4 to 7
     - FIR stages 1 to 4
     - lane
   * - 8
     - lane output register (rounded, added, saturated)
     - lane, east edge
   * - 9
     - output port register
     - top, east edge

The latency is therefore 10 cycles, one less than the limit of 11 that the DPD observation path
assumes, and that cycle is kept in reserve. The path runs on clk_dac alone with no flow control, so
the latency is the same after every reset and in every transmitter. The lane output register is less
than 60 um from the output port register, so no transport register is needed between them. The
testbench measures the latency in every run and prints ``FIGURE latency_cycles N``.

4. Feedback and adaptation
==========================

4.1 Capture
-----------

A block covers 512 ns. The reference capture writes two input words on each clk_half edge for 256
edges, the previous word to reference SRAM 0 and the current word to reference SRAM 1, so words of
muted cycles are stored as zero. The first write is made at the start edge. If the start edge ends
clk_dac cycle ``s``, reference word 0 is the word that was at ``in_data`` in cycle ``s - 3`` and
reference word ``w`` the word of cycle ``s - 3 + w``. Its corrected form is at ``dac_data`` in cycle
``s + 7 + w``.

The observation receiver delivers four 16-bit samples per clk_obs cycle at four times the DAC code
scale (2 GS/s), each of DAC sample ``4i + PHI`` counted from the block's alignment point. The
observed words are written on clk_obs to the two register files, even words to the first and odd
words to the second, and read on clk_half. The trigger toggles on the clk_half edge ``DELAY``
clk_half cycles after the start edge, which ends clk_dac cycle ``s + 2 DELAY``, and reaches clk_obs
through a two-flop synchronizer. Let ``x`` be the time from that edge to the next rising edge of
clk_obs, in clk_dac periods (0 < x < 2). Observed word 0 is the word registered on the fourth rising
clk_obs edge counted from that one: two synchronizer edges, one that arms the port and one that
opens its register. Let ``tau`` be the observation path's delay in clk_dac periods, from the clk_dac
edge that puts a word at ``dac_data`` to the clk_obs edge that registers the observed word made of
its samples. Observed word 0 then holds the samples of the word at ``dac_data`` in cycle
``s + 7 + 2 DELAY + floor(x - tau)``, whose reference word is ``2 DELAY + floor(x - tau)``, and a
clk_dac cycle is 8 DAC samples or 2 lag steps, so a block's lag is

``k = 4 DELAY + 2 floor(x - tau)``.

``DELAY`` moves the lag in steps of 4. The residue of ``k`` modulo 4 is set by the delay of the
observation path and by the phase of the divided clocks against clk_obs, which the divider takes at
the release of ``rst_dac_n``: one clk_dac cycle of that phase moves ``x`` by 1 and the lag by 2.
With clk_obs asynchronous, ``x`` takes any value from 0 to 2, and for a given path delay the lag of a
block takes one of the values ``k0``, ``k0 + 2`` and ``k0 + 4``, where ``k0 = 4 DELAY + 2 floor(-tau)``
(two of them when ``tau`` is a whole number of periods). Values 4 apart come from the two sides of
the synchronizer's sampling edge, and the value between them from the other divider phase. The
search covers ``k`` from -6 to 6, and all three values lie off its edges whenever ``k0`` is between
-5 and 1. ``k0`` is even for a delay of whole clk_dac cycles and moves by 4 for each step of
``DELAY``, so for every residue one ``DELAY`` setting puts ``k0`` at -4, -2 or 0 (and any ``k0``
steps of 4 apart meet an interval 6 wide), and no trim of the receiver is needed. The lag of each
block is reported in ``LAST_RESULT``.

Release 1.2 gave the residue as set by the observation path's delay alone, which misses the divider
phase. The testbench's plant delivers each word 10 clk_dac cycles after the later of its two DAC
words, from the word three cycles before the clk_obs falling edge, so its ``tau`` is
``x + 4 + 10 - floor(x + 1/2)``; with ``DELAY`` at 6 its lags are -4 (``x`` below 1/2), -2 and 0
(``x`` above 3/2). The testbench sets ``x`` through the divider parity and clk_obs's offset, and its
sweep runs at four values of ``x`` found every lag of the formula (run record bench-phase-1).

4.2 First pass and judgement
----------------------------

The first replay pass reads the whole block once. It counts the excited reference samples, sums the
magnitudes of all 4096 reference samples (the level), and scores each lag ``k`` from -6 to 6 by the
number of observed samples 16 to 1007 whose sign bit equals that of the reference sample at that
lag. Lags step by four DAC samples, so a lag never moves a residual to a phase outside the pair
``PHI`` and ``PHI + 4``. A sign bit is the most significant bit, so zero counts as positive, here
and in the regressors. The block is then judged in the order given in the Wollongong-TIMC Interface
and Register Map, section 8, and its outcome is reported in ``LAST_RESULT``.

The checks keep three kinds of block out of the estimate, as the review recommends for weakly
excited or transient inputs (the review, section 5.2) and for correlation estimators whose structure
degenerates (the review, section 3.1). A block below ``EXC_MIN`` carries too little signal. A best
lag on the edge of the search, or one whose score leads the second best by less than ``LAG_MARGIN``,
may be aligned wrongly, which on a narrowband signal would swap phases ``PHI`` and ``PHI + 4``. A
block whose level differs from the first accepted block of its sweep by more than that level shifted
right by ``LEVEL_TOL`` would turn a common gain error of the observation into a difference between
phase pairs. A block whose phase pair is already filled is not accumulated, so every phase holds
exactly one block when the update runs.

4.3 Second pass and accumulators
--------------------------------

An accepted block is replayed once any running update has ended. Observed sample ``i`` from 16 to
1007 gives the residual ``e = obs(i) - 4 ref(n)`` with ``n = 4i + PHI + 4k`` and the best lag ``k``,
and the signs of ``ref(n + d(t))`` for every tap. The residual goes to local phase ``n mod 2`` of
lane ``(n mod 8) / 2``, where each accumulator ``A[p][t]`` adds ``e`` for a positive regressor and
``-e`` for a negative one. With seven taps, for every lag from -6 to 6 and every tap, ``n + d(t)``
lies between 37 and 4058, inside the reference block, so no residual uses a sample that was not
captured. Each of the two phases of the block receives 496 residuals.

The residual is at most 32767 + 4 x 8192 = 65535 in magnitude and fits 17 bits. A phase holds 496 of
them, at most 496 x 65535 = 32,505,360, which is below 2^25, so the accumulators are 26 bits and
never wrap. This bound depends on the phase mask, because a phase accumulated twice would reach 65
million.

4.4 Tap update
--------------

When all eight phases are filled, the engine runs the update of the Wollongong-TIMC Interface and
Register Map, section 8, one tap per clk_qtr cycle. It forms ``D[p] = 8 A[p][t] - sum_p A[p][t]``,
which is eight times the accumulator's difference from the phase mean, and subtracts ``D[p]``
shifted left by ``15 - MU`` from the 34-bit master tap. The coefficient is the top 16 bits of the
master tap and the 18 bits below it are fraction, so in coefficient units the step is
``(A - mean) / 2^MU`` least significant bits, and changing ``MU`` changes the step but never the
place of the coefficient.

The correction has no work to do on errors that are common to all phases. A common gain or delay of
the DAC or of the observation path raises every phase's accumulator alike and belongs to the DPD, so
the mean is removed. Relative channel matching needs no absolute reference, as the review notes in
section 3.2. The sum of ``D`` over the phases is exactly zero and the shift is exact, so the sum of
the eight master taps of a tap never changes in an update. A truncating step would let rounding bias
build up in that common part, which the mean removal cannot see (the review, section 4.2). If any
phase of a tap would leave the range ``-2^33`` to ``2^33 - 2^17 - 1``, all eight phases of that tap
keep their values and ``HOLD_COUNT`` counts it. The upper limit is chosen so that rounding to 16
bits never overflows. The word sizes of the update are listed below.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Bits
     - Derivation
   * - Accumulator ``A``
     - 26
     - section 4.3
   * - Phase sum
     - 29
     - eight accumulators
   * - ``D``
     - 30
     - at most 16 x 32,505,360 = 5.2 x 10^8, below 2^29
   * - Step
     - 45
     - ``D`` shifted left by up to 15
   * - Master tap
     - 34
     - 16 coefficient bits and ``MU_MAX + 3`` = 18 fraction bits

A coefficient is the master tap rounded half up to 16 bits, at commit, at store and at ``TAP_DATA``
reads. A commit writes the rounded taps to the lanes' shadow sets, with zero in the slots of taps at
or above ``TAPS``. A swap loads every lane's active set on the same clk_dac edge. A store writes the
rounded master taps to the tap banks in the layout of the shadow words, and a load returns them to
the master taps with zero fraction. A stored set is therefore the committed one only while no
update, load or ``TAP_DATA`` write has changed the master taps since the last commit. While a swap
is held (section 4.6) a store still writes the master taps, which can differ from the set waiting
to be swapped in.

4.5 Step size
-------------

An error of ``delta`` coefficient steps on tap ``t'`` of a phase adds
``4 delta x[n + d(t')] / 2^15`` to each of its 496 residuals. The accumulator of tap ``t`` then
grows by ``4 x 496 delta R(t, t') / 2^15``, where ``R(t, t')`` is the mean of ``x[n + d(t')]`` times
the sign of ``x[n + d(t)]``. For a slowly varying input every ``R`` approaches the mean magnitude
``E|x|``, so the loop gain of the strongest mode is

    ``G = 4 x 496 x TAPS x E|x| / 2^(15 + MU)``

which is ``3472 / 2^MU`` at seven taps and a full-scale square wave (``E|x|`` = 8192). The loop is
stable for ``G`` below 2 and converges without overshoot for ``G`` below 1. ``MU`` = 12, the reset
value, gives ``G`` of at most 0.85 for any input, ``MU`` = 11 gives 1.70, and ``MU`` = 10 gives 3.4,
which can diverge on a strong low-frequency input.

The reference model's closed-loop run (``python3 model/closed_loop.py``, seed 7) bears this out. Its
plant has eight sub-DACs with gain errors of 0.5% rms and skews of 1% of a sample period rms, an
observation gain of 1.002 and noise of one observed code. The differential error, relative to the
signal, is listed below for band-limited noise from 0.01 to 0.40 of the sample rate at 1800 codes
rms. The least-squares optimum of seven taps for this plant and signal is -51.0 dB.

.. list-table::
   :header-rows: 1

   * - ``MU``
     - Start
     - 5 sweeps
     - 20 sweeps
     - 80 sweeps
   * - 10
     - -40.1 dB
     - -44.0 dB
     - -49.9 dB
     - -50.8 dB
   * - 11
     - -40.1 dB
     - -42.1 dB
     - -46.9 dB
     - -50.6 dB
   * - 12
     - -40.1 dB
     - -41.1 dB
     - -43.9 dB
     - -49.8 dB

The same run on band-limited noise from 0 to 0.02 of the sample rate at 4000 codes rms (``E|x|`` of
about 3160, so ``G`` is 2.6 at ``MU`` = 9 and 1.3 at ``MU`` = 10) settles near -51 dB at ``MU`` = 10
to 12 after 80 sweeps. On that signal the level check freezes 34 blocks, because the level of a
narrowband block varies by more than one sixteenth. The run at ``MU`` = 9 on this signal did not
complete its 80 sweeps within 40 minutes and was stopped, so its outcome is not known. With six taps
the same setting diverged.

``MU`` = 12 is kept as the reset value because it is stable for every input. A system that knows its
signal is broadband and below full scale can use 10 or 11 to converge two to four times faster.

4.6 Swap in a muted slot
------------------------

With ``MODE`` bit 1 (``SWAP_IN_MUTE``) clear, a swap takes effect as soon as the engine reaches it,
wherever the transmit burst stands, so the words of a burst before the swap are corrected with the
old set and those after it with the new one. A TDD transmitter needs one set for a whole burst and
the change in the receive slot, where clk_dac keeps running and ``in_valid`` is low. With the bit
set, every swap is held until transmit is muted, and adaptation pauses while it is held. Nothing in
this section applies while the bit is clear.

Clk_dac cycle ``m`` is a muted slot when ``in_valid`` was low in each of the ten cycles ``m - 10``
to ``m - 1``. No register of the path in section 3 then holds a valid word in cycle ``m``, since the
input port register holds the word of cycle ``m - 1`` and the output port register that of cycle
``m - 10``, so the count is the latency of section 3. The top counts the cycles in which the input
port register holds a muted word, with a counter on the free-running clk_dac that saturates at nine,
and recognizes cycle ``m`` from that count and from the port register in cycle ``m``. A reset empties
the path, so a cycle whose ``in_valid`` was ignored because the clk_dac logic was in reset counts as
low.

A held swap that is ready fires in the first muted slot ``m``, and ``coef_swap`` is high in cycle
``m + 1``. The active set loads at the end of that cycle, and the first window computed with it
belongs to the word of cycle ``m - 2`` (the window presented in a cycle belongs to the word that
was at ``in_data`` three cycles earlier, Interface and Register Map, section 3.1). That word is
muted, so every valid word before the mute is corrected with the old set and every valid word after
it with the new one, even when the word of cycle ``m`` is already valid. The timing at the ports is
therefore as follows. With ``in_valid`` high in cycle ``c``, low in cycles ``c + 1`` to ``c + 10``
and high again in cycle ``c + 11``, a swap that is ready in cycle ``c + 11`` makes ``coef_swap``
high in cycle ``c + 12``, and the word of cycle ``c + 11`` is the first valid word corrected with
the new set. A mute of nine cycles contains no muted slot and never takes a held swap. In a longer
mute, every cycle from ``c + 11`` up to the cycle in which ``in_valid`` is high again is a muted
slot, so a swap that becomes ready at a clk_qtr edge during the mute fires in the clk_dac cycle that
this edge starts.

A swap is held from the clk_qtr edge at which it becomes pending with the bit set, whether it was
requested or queued by ``AUTO_COMMIT``, until it takes effect. The engine takes it in its turn among
the operations (Interface and Register Map, section 9), and from then on the swap waits, which
``STATUS`` bit 3 shows. A waiting swap becomes ready at a clk_qtr edge if, just before that edge,
no capture or replay runs, no update is requested, pending or running, no commit is pending or
running and no further swap is pending. Once ready it stays ready until it fires.
The swap takes effect at the first clk_qtr edge that ends its ``coef_swap`` cycle or follows it. At
that edge it stops waiting, and the sweep is cleared as by the clear-sweep command, so the filled
mask, the accumulators and the sweep level start afresh under the new active set.

While a swap is held, a capture request is ignored and counted in ``IGNORED_COUNT``, and a commit
or load request is held until the swap has taken effect, so the set swapped in is the one committed
before the swap was requested. Every update then steps the master taps from blocks measured under
the active set that it replaces, and no sweep mixes blocks taken under two sets. Without the pause,
each sweep completed during a long burst with ``AUTO_COMMIT`` would step the master taps again by
the error measured on the same old set, and the set swapped in at the next mute would lie several
steps away. At the loop gain of 0.85 of ``MU`` = 12 (section 4.5), three such steps act as one step
of gain 2.5, and the loop diverges. With ``AUTO_COMMIT`` and ``SWAP_IN_MUTE`` the taps therefore
take one step per swap, and so at most one in each burst. A capture that was accepted before the swap was held
runs to its end, and the swap waits for it and for any update that its block completes. An update
that ends while a swap is held with ``AUTO_COMMIT`` set is committed without being held, and its
swap merges with the held one, which then loads that commit.

Clearing the bit while a swap waits releases the swap. ``coef_swap`` is then high in the clk_dac
cycle that follows the one started by the clk_qtr edge that writes ``MODE``, whether or not the
swap is ready or transmit is muted. If a commit is pending or running, the edge that ends the commit
takes the place of the write. The swap then takes effect and
clears the sweep as a held swap does. The interaction of a held swap with every other request, and
with the resets, is given in the Wollongong-TIMC Interface and Register Map, sections 9 and 10.

5. Memories
===========

All eight SRAMs are at the top, each behind a wrapper module, and are the kit's macros with their
own LEF and Liberty. The project writes its own behavioural models, because the kit's Verilog models
do not match their LEF views. The memories are listed below, with the power that the IR analysis
assigns to each.

.. list-table::
   :header-rows: 1

   * - Use
     - Count
     - Macro
     - Size (um)
     - Clocks
     - Content
     - Power
   * - Reference capture
     - 2
     - fakeram_256x128
     - 16.72 x 84.0
     - clk_half
     - 256 words of 112 bits each, even and odd words of a block
     - 6 mW each
   * - Observed capture
     - 2
     - fakeregfile_128x64
     - 8.36 x 33.6
     - write clk_obs, read clk_half
     - 128 observed words each, even and odd
     - 3 mW each
   * - Tap banks
     - 4
     - fakeram_256x64
     - 16.72 x 42.0
     - clk_qtr
     - 64 sets of four shadow words of lane ``l``
     - 2 mW each

The SRAMs draw 26 mW in all for the IR analysis. Figures that rest on these abstract SRAM models are
estimates.

6. Clocks, modes and resets
===========================

6.1 Clocks
----------

The clocks are listed below. Their names are fixed, because the sign-off limits use them. Hold
uncertainty is 10 ps on every clock.

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Source
     - Setup uncertainty
   * - clk_dac
     - 1.0 ns
     - port ``clk_dac``, east edge
     - 30 ps
   * - clk_half
     - 2.0 ns
     - generated, divide by 2 of clk_dac
     - 60 ps
   * - clk_qtr
     - 4.0 ns
     - generated, divide by 4 of clk_dac
     - 120 ps
   * - clk_obs
     - 2.0 ns
     - port ``clk_obs``, north edge, asynchronous
     - 60 ps
   * - clk_ring
     - 10.0 ns
     - port ``clk_ring``, south edge, asynchronous
     - 300 ps
   * - scan_clk
     - 10.0 ns
     - port ``scan_clk``, shift mode only
     - 300 ps

A clock mux selected by ``scan_mode`` puts ``scan_clk`` on the clk_dac, clk_obs and clk_ring roots
ahead of everything else. The dividers are integrated clock gates on the clk_dac root, enabled every
second or fourth cycle by a counter, so the rising edges of clk_half and clk_qtr coincide with those
of clk_dac. clk_dac itself passes through a gate of the same cell, so the three branches start with
equal delay. That gate's enable comes from a register, because the timer passes no edge through an
ASAP7 gate whose enable is a constant. The divider gates take ``scan_mode`` as test enable, so in
shift mode all three branches carry ``scan_clk``. The generated clocks are defined on the gate
outputs, and each lane receives the three synchronous clocks on its own ports.

6.2 Insertion delay and skew
----------------------------

The planned insertion delays are equal for the three synchronous clocks. About 300 ps is spent from
the ``clk_dac`` port to the lane clock pins and the top's flops, and about 250 ps inside the lane,
so a lane flop sees about 550 ps. The resulting margins are listed below.

.. list-table::
   :header-rows: 1

   * - Clock
     - Place
     - Limit
     - Planned
     - Margin
   * - clk_dac
     - top flops
     - 350 ps
     - 300 ps
     - 50 ps
   * - clk_dac
     - lane flops
     - 595 ps
     - 550 ps
     - 45 ps
   * - clk_half, clk_qtr
     - top flops
     - 420 ps
     - 300 ps
     - 120 ps
   * - clk_half, clk_qtr
     - lane flops
     - 714 ps
     - 550 ps
     - 164 ps

Skew within a domain is held to 80 ps in the top and 100 ps at lane flops. Skew between the three
synchronous clocks is kept under 40 ps, because every path between them sees it at both corners. The
cross-ratio report gives the measured inter-clock skew and the insertion delay of each lane at both
corners.

6.3 Paths between the synchronous clocks
----------------------------------------

Paths between clk_dac, clk_half and clk_qtr are timed as synchronous, with no synchronizer, on the
closest pair of edges (1 ns between clk_dac and either divided clock, 2 ns between clk_half and
clk_qtr). A value crosses in a register that holds it for the whole period of the slower clock, and
an event crosses as a toggle of a register, never as a one-cycle pulse, which the slower clock could
miss or the faster one see twice.

The held swap of section 4.6 crosses between clk_qtr and clk_dac as levels. The engine's wait and
ready flags are clk_qtr registers read on clk_dac. The clk_dac flag that marks the swap as fired
stays set until the engine has seen it and stopped waiting, and falls on the next clk_dac edge. The
engine can take a new held swap only on a later clk_qtr edge, after the flag has fallen, so neither
side misses or repeats a swap. All of these paths are single cycle.

The only exception is the tap update. The path from the lane accumulators (clk_half) through
``acc_data`` and the cross-lane sum into the master taps (clk_qtr) has a multicycle of 2 for setup
and 1 for hold, both counted on the start clock. It rests on the accumulator enable, because
``rep_valid`` and ``rep_clear`` are low in every clk_qtr cycle in which the engine reads the lanes,
so the accumulators hold for the whole 4 ns. An assertion in the top's RTL checks this at every
clk_half edge of such a cycle, and it runs in every testbench run. The ``acc_tap`` select is a
clk_qtr register, so its path to the master taps is an ordinary clk_qtr path.

6.4 Asynchronous crossings
--------------------------

The asynchronous crossings are listed below. Each carries an event as a toggle through a two-flop
synchronizer, with its data held from before the toggle until the acknowledging toggle returns.
Their data paths are limited to the period of the faster of the two clocks, and hold is not checked
on them.

.. list-table::
   :header-rows: 1

   * - Crossing
     - From
     - To
     - Held data
   * - capture trigger
     - clk_half
     - clk_obs
     - none
   * - capture done
     - clk_obs
     - clk_half
     - discarded flag, observed words in the register files
   * - register request
     - clk_ring
     - clk_qtr
     - command, address, write data
   * - register acknowledge
     - clk_qtr
     - clk_ring
     - status, read data
   * - resets
     - port
     - own clock
     - none (asserted asynchronously, released through two flops)

6.5 Modes and scan
------------------

The sign-off modes are ``func`` and ``shift``. In ``func``, ``scan_mode`` and ``scan_en`` are 0 by
case analysis. In ``shift`` both are 1 and ``scan_clk`` at 100 MHz is the only clock at both levels,
defined at the lane on all three clock ports. Scan uses twelve chains, two in each lane and four at
the top, on ``scan_in`` and ``scan_out`` as numbered in the Wollongong-TIMC Interface and Register
Map, section 2. Every clock gate takes ``scan_en`` as test enable, except the root and divider
gates, which take ``scan_mode``, and the lane's four gates, which take either.

6.6 Resets
----------

There are three resets. Each is asserted asynchronously and released through a two-flop synchronizer
on its own clock. ``rst_dac_n`` resets the clk_dac, clk_half and clk_qtr logic and is released at a
divider phase boundary, so the three domains leave reset on the same clk_dac edge. The dividers keep
running in reset, so that the synchronous resets of clk_half and clk_qtr see clock edges. All other
flip-flops use synchronous resets, because the kit's scan flops have no asynchronous reset. A port
ignores its valid input while the logic behind it is in reset. What a reset of one domain alone does
to its own and the other domains is given in the Wollongong-TIMC Interface and Register Map, section
10.

Each handshake is reset by the AND of both sides' resets, asserted at once on both sides and
released through each side's own synchronizer. Because the two sides leave reset on different edges,
each side masks its toggle detector while its link reset is asserted and for two of its own clock
edges after release, so that a reset of one side is never taken as a new toggle. A transfer cut
short by a reset is reported as aborted: a ring access is answered with status 3, and a capture
block is discarded.

6.7 Clock gating
----------------

Transmit is muted by ``in_valid`` low while clk_dac keeps running, and the muted power of the
standard cells must stay below 15% of the full load. The top's clock gates are listed below. The
lane's four gates are given in the Wollongong-TIMC Interface and Register Map, section 3.2.

.. list-table::
   :header-rows: 1

   * - Gate
     - Root
     - Clocks
     - Open when
   * - root
     - clk_dac
     - the free-running clk_dac branch
     - always in function, from a register
   * - dividers
     - clk_dac
     - clk_half and clk_qtr
     - every second or fourth cycle
   * - history
     - clk_dac free
     - current, previous and window registers
     - registered ``in_valid``, a valid word in the history or a valid window
   * - output
     - clk_dac free
     - output port registers
     - a valid lane output, or ``dac_frame`` still high
   * - replay
     - clk_half
     - replay logic of the capture
     - first or second pass running
   * - control
     - clk_half
     - sequencer, block settings, judgement and status of the capture
     - a capture request, or any state other than idle
   * - engine
     - clk_qtr
     - engine state and master taps
     - a pending or running update, commit, swap, store or load, a held commit or load as it is
       released, or a ``TAP_DATA`` write
   * - registers
     - clk_qtr
     - control registers, command toggles and event counters
     - a ring access, a counted event, or ``tap_write`` still high

The gates follow five rules. The input port registers stay on the free-running branch, so a word
that arrives after a mute is captured and opens the history gate one cycle before it reaches the
gated registers. The lane's active coefficients have their own gate on the lane's free-running root,
so a swap during a mute takes effect, and the engine gate opens for any pending request, so a commit
or swap never stalls. The capture's request and done detectors, its filled mask and the register
file's handshake and response stay on the free-running clocks, because they must follow toggles and
link resets while the control and register gates are closed. The held swap's wait and ready flags,
the held commit and load and the mute counter are on the free-running clocks as well, so the engine
gate stays closed while a swap waits through a burst. Every functional gate is open while its
domain is in reset, so the synchronous resets act, and reset release waits until clk_qtr has seen
two edges with the gates open. No gate has a constant enable.

7. Floorplan
============

A lane of 26,000 cells at an average of 0.12 um2 a cell holds 3,120 um2 of cells, which is 5,380 um2
at 58% utilization. At a height to width of 1:2 that is a rectangle about 52 um high and 104 um
wide. The lane routes on M1 to M5 and brings its supply pins out on M5. Its ``win_`` pins are on the
west edge, its other signal pins on the east edge and its clock pins at the centre of the east edge.

The four lanes stand in one column, lane 0 to the north, with channels of 12 um between them, so the
column is 104 um wide and 4 x 52 + 3 x 12 = 244 um high. The data flows west to east across every
lane alike. The regions around the column are listed below.

.. list-table::
   :header-rows: 1

   * - Region
     - Size
     - Contents
   * - West strip
     - about 15 um wide
     - input port registers in sample order (sample 0 to the north), history registers and each
       lane's window register beside it
   * - East strip
     - about 50 um wide
     - tap bank ``l`` beside lane ``l`` (42 um of the lane's 52 um), mirrored so its pins face the
       lane, then the update engine centred on the column, the output port registers in sample order
       and the clock root opposite the centre channel
   * - North strip
     - about 90 um high
     - observed register files next to the ``obs_`` pins, the two reference SRAMs (84 um high), the
       capture, lag search and replay logic
   * - South strip
     - about 15 um high
     - ring bridge, register file and test control

The outline is therefore about 15 + 104 + 50 = 169 um wide and 15 + 244 + 90 = 349 um high, taken as
170 x 350 um, and is resized after the first synthesis. The pins follow the data flow: ``in_data``
and ``in_valid`` on the west edge, ``dac_data``, ``dac_frame``, ``clk_dac`` and ``rst_dac_n`` on the
east edge, the observation ports on the north edge, and the ring, scan and their clocks and resets
on the south edge. The top routes on M1 to M7, and above the lanes M6 and M7 carry the top's
signals. M8 and M9 carry power only.

The outlines were frozen at RTL freeze, from the first synthesis of each level, and are given in the
table below. The lane synthesizes to about 11,800 cells, less than half the estimate above, so its
outline was sized from its own cells at the same utilization and aspect. The top's outline holds the
lane column and the strips at their synthesized sizes.

.. list-table::
   :header-rows: 1

   * - Level
     - Die (width x height)
     - Area
     - Limit
     - Core utilization
   * - lane (``timc_lane``)
     - 87.048 x 44.820 um
     - 3,901.5 um2
     - at most 4,000 um2
     - 58 % at placement
   * - top (``timc``)
     - 154.656 x 322.380 um
     - 49,858 um2
     - at most 50,000 um2
     - lanes in one column with channels of 11.88 um

8. Power grid
=============

The top's grid has meshes on M8 and M9, strapped down through M7 and M6 to the lanes' M5 supply pins
and to the M1 rails of the top's own rows. Each SRAM has its own M5 grid. Each rail has its own
bumps at a 50 um pitch, and each bump feeds the M9 straps under its 16 um pad. The IR analysis
places its sources as points on those straps, because a single point per bump concentrates the
current where a lane draws most.

The static drop of 3% per rail is shared between the levels, since their drops add. The top takes
2.5% and the lane 0.5%, which at the typical supply of 0.7 V is 17.5 mV and 3.5 mV. The full load at
the typical corner is about 74 mW (four lanes at about 10 mW, the top at about 8 mW and the SRAMs at
26 mW), so the density is about 74 mW / (0.170 x 0.350 mm2) = 1.2 W/mm2 over the die and about 10 mW
/ (0.052 x 0.104 mm2) = 1.9 W/mm2 over a lane. The current is about 106 mA, a few milliamperes for
each of the roughly two dozen bumps of a rail.

9. Targets
==========

The targets of the design are listed below with the plan against each and the check that measures
it.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Plan
     - Measured by
   * - Throughput
     - 8 samples per clk_dac cycle
     - 8, no flow control
     - testbench, ``test=workload``
   * - Latency
     - at most 11 cycles
     - 10
     - testbench, ``FIGURE latency_cycles`` in every run
   * - Setup uncertainty
     - 30 ps clk_dac, 60 ps clk_half and clk_obs, 120 ps clk_qtr, 300 ps clk_ring and scan_clk
     - as the limit
     - sign-off timing
   * - Hold uncertainty
     - 10 ps
     - as the limit
     - sign-off timing
   * - Skew within a domain
     - 80 ps top, 100 ps lane flops
     - under the limit, 40 ps between the synchronous clocks
     - cross-ratio report
   * - Insertion delay, clk_dac
     - 350 ps top, 595 ps lane flops
     - 300 ps, 550 ps
     - cross-ratio report, both corners
   * - Insertion delay, clk_half and clk_qtr
     - 420 ps top, 714 ps lane flops
     - 300 ps, 550 ps
     - cross-ratio report, both corners
   * - SLVT share
     - at most 28% of cells
     - SLVT only where timing needs it
     - the project's cell count script
   * - Muted power
     - at most 15% of full load
     - gating of section 6.7
     - activity of ``test=mute`` against ``test=workload``
   * - Static IR drop
     - 3% per rail
     - 2.5% top, 0.5% lane
     - sign-off power grid analysis at both levels
   * - Lane utilization
     - 58%
     - 5,380 um2 lane
     - floorplan check in CI
   * - Channels between lanes
     - at most 12 um
     - 12 um
     - floorplan check in CI

10. The 9 GS/s grade
====================

The 9 GS/s grade serves a transmitter whose DAC runs at 9 GS/s. It still takes and delivers eight
samples in every clk_dac cycle, so clk_dac runs at 1.125 GHz, a period of 888.9 ps, which is rounded
down to 888 ps. The grade has the RTL and testbench of release 1.1 (the 1.0 sources with the patches
in ``eco/``) and its own synthesis and layout. The RTL is not changed for it. The grade has two
levels, ``lane_9gs`` (the lane, ``timc_lane``) and ``timc_9gs`` (the top, ``timc``, on the views of
``lane_9gs``), each signed off in ``func`` and ``shift`` at SS and FF, with TT for power and IR drop.

10.1 Clocks
-----------

The grade's clocks are listed below. clk_obs scales with the grade, because the observation receiver
samples at a fixed fraction of the DAC rate, and it stays asynchronous. Hold uncertainty is 10 ps on
every clock, as in release 1.1.

.. list-table::
   :header-rows: 1

   * - Clock
     - Period, release 1.1
     - Period, grade
     - Setup uncertainty
   * - clk_dac
     - 1.0 ns
     - 0.888 ns
     - 30 ps
   * - clk_half
     - 2.0 ns
     - 1.776 ns
     - 60 ps
   * - clk_qtr
     - 4.0 ns
     - 3.552 ns
     - 120 ps
   * - clk_obs
     - 2.0 ns
     - 1.776 ns
     - 60 ps
   * - clk_ring
     - 10.0 ns
     - 10.0 ns
     - 300 ps
   * - scan_clk
     - 10.0 ns, shift only
     - 10.0 ns, shift only
     - 300 ps

The constraints take clk_dac's period in ps from the variable ``CLK_DAC_PERIOD``, which is 1000 when
it is not set and 888 for the grade. The flow sets it for each level, and the sign-off configuration
sets it for each mode. The periods of clk_half, clk_qtr and clk_obs, the bounds on the reset
assertions and the bounds on the asynchronous crossings of section 6.4 follow it, so one set of
constraint files serves both products.

10.2 Unchanged targets
----------------------

Every other target of sections 6 to 9 stands for the grade: the uncertainties, the insertion delays
of 350 ps and 595 ps for clk_dac and of 420 ps and 714 ps for the divided clocks, the skew of 80 ps
in the top and 100 ps at lane flops, the offset of under 40 ps between the synchronous clocks, the
SLVT share of at most 28%, the muted power of at most 15% of full load, the IR drop of 2.5% in the
top and 0.5% in the lane, channels of at most 12 um, the lane's 1:2 aspect at 58% utilization, and
the routing layers of section 7. The latency stays at most 11 clk_dac cycles, and the throughput
stays eight samples per cycle, so the grade moves 9 GS/s. The ports, registers and ordering rules
are release 1.1's.

10.3 Drop-in replacement
------------------------

The grade replaces the release 1.1 block in a chip floorplan without change. The properties that
must equal release 1.1's are listed below, and the grade's layouts are checked against the release
1.1 databases for them.

.. list-table::
   :header-rows: 1

   * - Property
     - Held equal to release 1.1
   * - lane outline
     - 87.048 x 44.820 um (3,901.5 um2)
   * - top outline
     - 154.656 x 322.380 um (49,858 um2)
   * - pins of both levels
     - the place, layer and edge of every pin, and the order of the pins along each edge
   * - SRAMs
     - the eight macros at the same places and orientations
   * - supply
     - the supply pins, the grid on M8 and M9 and the bumps of section 8
   * - cell names
     - ``timc`` and ``timc_lane``

10.4 Port budgets
-----------------

The port budgets stay in ns, because they come from the neighbouring registers and the DAC's setup
time, which do not scale with the period. The time left inside the block is the period less the
budget outside and the setup uncertainty, counted from the mean clock arrival at the port
registers. For ``in_data`` at the grade this is 888 - 450 - 30 = 408 ps. The allowances inside the
block are listed below.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Budget outside
     - Inside, release 1.1
     - Inside, grade
   * - ``in_data``, ``in_valid``
     - clk_dac
     - 450 ps
     - 520 ps
     - 408 ps
   * - ``dac_data``, ``dac_frame``
     - clk_dac
     - 550 ps
     - 420 ps
     - 308 ps
   * - ``obs_data``, ``obs_valid``
     - clk_obs
     - 1.0 ns
     - 940 ps
     - 716 ps

The ring ports keep 4.5 ns each way on clk_ring, whose period does not change.

10.5 Deficits of the release 1.1 layouts at the grade's period
--------------------------------------------------------------

A check over one clk_dac period loses 112 ps at the grade, a clk_half check 224 ps and a clk_qtr
check, the tap-update multicycle included, 448 ps. Release 1.1 leaves +94.2 ps of setup slack in the
lane, +54.0 ps in the top and +27.5 ps in flat timing (runs signoff-lane-3, signoff-eco1-1 and
checks-eco1-1). If those worst paths span one clk_dac period, the lane is about 18 ps short at the
grade, the top about 58 ps and flat timing about 85 ps. The released figures do not bound the other
groups.

The routed release 1.1 databases of the lane and the top, and the flat design, were therefore timed
with the grade's constraints and no other change, per path group (clk_dac, clk_half, clk_qtr, the
tap-update multicycle, the paths between the synchronous clocks, and the input, output,
observation, ring and chain ports), in ``func`` and ``shift`` at SS and FF (run grade-first-1). At
1000 ps the same sessions give the release's figures. At 888 ps only setup at SS fails, in the
groups listed below with their worst slack and failing endpoints. Every other group keeps at least
+78.8 ps at SS and +159.5 ps at FF, hold does not change with the period, and shift fails nowhere.

.. list-table::
   :header-rows: 1

   * - Design
     - Group
     - Worst setup at SS, 888 ps
   * - lane
     - ``rep_*`` inputs into the correlator
     - -17.8 ps (52 endpoints)
   * - lane
     - clk_dac
     - +8.5 ps
   * - top on the lanes' views
     - chain ports (lane 0's chain end to ``scan_out[0]``)
     - -2.0 ps (1 endpoint)
   * - top on the lanes' views
     - clk_dac
     - +5.8 ps
   * - flat
     - chain ports
     - -28.5 ps (1 endpoint)
   * - flat
     - clk_dac (the distributor's input word and one FIR stage in each lane)
     - -2.2 ps (8 endpoints)

The deficits are far smaller than the estimate above, because release 1.1's worst paths were not
one-period clk_dac paths. The grade's effort therefore went to the lane's ``rep_*`` and clk_dac
paths, which close by threshold voltage, and to the top's chain ports and the clk_dac paths that
cross the boundary.

10.6 Timing across the hierarchy
--------------------------------

Flat timing closes the grade. In release 1.1 flat timing is worse than either level's own, because
the clock arrivals differ from those that each level assumes. The lane's flops are clocked about
331 ps after the top's ``clk_dac`` port and the top's latest flops at 344 ps, and clk_qtr reaches
the lanes' pins 12 to 13 ps before clk_dac. The gaps are listed below at 1.0 ns.

.. list-table::
   :header-rows: 1

   * - Check
     - Flat
     - Top
     - Lane
     - Gap to the top
     - Gap to the lane
   * - setup, func at SS
     - +27.5 ps
     - +54.0 ps
     - +94.2 ps
     - 26.5 ps
     - 66.7 ps
   * - hold at FF
     - +6.7 ps
     - +10.2 ps
     - +13.6 ps
     - 3.5 ps
     - 6.9 ps

The flat figures are from run checks-eco1-1, the top's from signoff-eco1-1 and the lane's from
signoff-lane-3. Repair that stops at zero slack in each level's own constraints would leave flat
timing short by these gaps in setup and in hold, while both levels pass their sign-off. Each level
of the grade is therefore repaired against the clock arrivals measured at the top (the latency at
each lane clock port and the offsets between clk_dac, clk_half and clk_qtr). Where that is not
possible, its boundary paths are repaired with setup and hold margins no smaller than the gaps
above. The grade is closed when flat timing passes in both modes at SS and FF, and a run record
compares each level's slack with the flat slack on the same paths.

10.7 Clock insertion
--------------------

The grade's top holds its clk_dac insertion at least 10 ps under the 350 ps limit with sign-off's
extraction, so at most 340 ps. Release 1.1 has 349.97 ps with sign-off's extraction, a margin of
0.03 ps, and 344.0 ps with the router's (checks-eco1-1). The two extractions differ by about 6 ps
on this tree, and the router sees only its own, so the tree is built to about 334 ps in the
router's extraction. The other
insertion limits are those of section 6.2. The offsets between the synchronous clocks at each
lane's flops stay under 40 ps at both corners.

10.8 Lane area
--------------

The lane cannot grow, because its outline is that of release 1.1. At 58% its 3,901.5 um2 hold
2,262.9 um2 of cells. Release 1.1 places 2,251 um2 (57.7%), which is about 70 cells under 58%,
while synthesis at the shorter period, sizing, buffering and a larger hold repair all add area.

The lane's time therefore comes first from threshold voltage, because every threshold voltage of an
ASAP7 cell has the same footprint, and then from placement and sizing on the paths that still fail.
Its synthesis is held to release 1.1's cell area and its hold repair to release 1.1's. Utilization
stays at 58% as the floorplan check measures it, and it is reported after hold repair as well. SLVT
cells are used only on the paths that need them, because they leak in mute as well. The top has room
around its own logic, so sizing, buffering and the placement of the distributor and the port
registers along the data flow serve there.

10.9 Scan, testbench and power
------------------------------

The grade's top is scanned afresh, so every register is on a chain, including the 12 registers that
the release 1.1 ECO left off the chains. The scan ports and the twelve chains are those of section
6.5.

The locked testbench runs the grade with ``+period_ns=0.888``. It runs clk_obs at twice the clk_dac
period (1.776 ns), so it needs no change. The power check's workload and muted runs also run clk_dac
at the grade's period, so that the full-load power, the IR drop and the muted power ratio are those
of the grade, measured on its own layout.

10.10 Leakage recovery
----------------------

Release 1.4 recovers the grade's standard-cell leakage on its routed lane and top, without changing
function, outline, pins, placement, routing or the clock network. The grade was closed mainly by
lowering threshold voltage, and an SLVT cell leaks about six times an LVT one at SS (an INVx2
averaged over its states leaks 1.41, 9.66 and 61.4 nW as RVT, LVT and SLVT at SS and 100 C). A
muted block still leaks, and the thermal budget is spent at the hot end, so leakage is the part of
the muted power that can be removed. SS at 0.63 V is the kit's only hot Liberty, so its leakage is a
lower bound of hot leakage.

Every threshold of an ASAP7 cell has the same size, pins and metal obstructions and differs only in
its threshold implant layers (LVTN, LVTP and the like), whose shapes end at the cell boundary. A swap
to a higher threshold therefore moves no cell and no wire. The recovery is a scripted stage on each
level's final routed database, after the last hold buffers. It changes masters only, from SLVT to LVT
and from LVT to RVT, and refuses a pair of masters whose LEF differs in anything but those layers.
The recovered database, netlist, extraction, GDS and views are written into a folder of their own
(``recovered``), and release 1.3's files stay where the flow reads them, so the top is not laid out
again on the recovered lane.

These cells keep their threshold:

* every cell with a pin on a clock network, other than a register's clock pin, as the timer traces
  the networks from each clock root in both modes (tree buffers and inverters, clock gates, muxes,
  the lane's delay chains behind clk_half and clk_qtr, the top's chain after the ring mux and the
  SRAM clock buffers), so insertion delay, skew and the offsets between the synchronous clocks stay
  as they are;
* the flops of every synchronizer, whose resolution time is not measured.

A swap is kept only while every guard below holds. Each guard is judged in the router's timer on
the router's extraction, setup at SS and hold at FF, in both modes, one corner and mode a session. It
is the smaller of the figure given and the endpoint's own slack in release 1.3 in that timer, so an
endpoint that is already under the figure loses nothing. The lane goes first, and each lane cell is
judged in the lane's own timing and in flat timing at all four instances. The top follows, on the
recovered lane's views and in flat timing with the recovered lane.

.. list-table:: Guards of the recovery (router's timer)
   :header-rows: 1

   * - Timing
     - Setup (ps)
     - Hold (ps)
   * - lane_9gs alone (lane constraints, clocks at zero)
     - 60
     - 20
   * - timc_9gs on the lane's views
     - 20
     - 20
   * - Flat, every endpoint
     - 20
     - 20
   * - Flat, paths through a lane pin
     - 45
     - 20
   * - Paths that start or end at an SRAM pin
     - 60
     - 20

The lane's 60 ps is the grade's repair aim. The 20 ps in flat timing, on top of the setup
uncertainty, covers the difference between the router's extraction and sign-off's and leaves room
for a later metal ECO. Lane-pin paths keep the largest error of the lane's views in release 1.3
(24.3 ps) on top of that, so the lane-model check still holds. The SRAMs are timed on typical views
with a 10% derate, and their read delay at SS may be about 50 ps longer, so their paths keep more.
Hold is a guard because a register's own hold requirement rises with its threshold.

Cells are taken in passes, in order of leakage saved at SS per picosecond of setup slack used, each
within a share of its path's margin. Each pass is timed again in every session, and a path that
falls under its guard gives back the pass's swaps on it (or, where the timer's slew merging puts the
cause off the path, in the endpoint's fan-in cone) until no guard is broken. The stage stops when a
pass keeps no swap, or after six passes. It then times the written database and its extraction once
more against every guard and fails if one is broken. Each recovered level is signed off with a
frozen table that keeps outline, pins, pin order, placement, clock tree, logic and every metal and
via layer of its release 1.3 database, with no cell added, removed or moved and no net rerouted.
