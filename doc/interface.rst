==========================================
Wollongong-TIMC Interface and Register Map
==========================================

1. Conventions
==============

A word is the eight 14-bit two's complement samples that cross a port in one clk_dac cycle. Sample
``k`` of a word (``k = 0`` is the earliest) occupies bits ``14k+13:14k`` and is converted by sub-DAC
phase ``k``. Every top port is registered at the port. Resets are active low. ``TAPS`` is the number
of taps per phase, set in ``timc_pkg`` (7 in this design), and ``T`` stands for it below.
Tap ``t`` of a phase multiplies the sample at offset ``d(t) = t - floor(T/2)``.

Registers are 16 bits wide. Unused register bits read as zero and ignore writes.

2. Top ports
============

The top ports are listed below by edge. Budgets are measured from the mean clock arrival at the port
registers.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Function
   * - ``clk_dac``
     - in
     - 1
     -
     - east
     - 1.0 GHz DAC clock, source of clk_half and clk_qtr
   * - ``rst_dac_n``
     - in
     - 1
     -
     - east
     - reset of clk_dac, clk_half and clk_qtr logic
   * - ``in_data``
     - in
     - 112
     - clk_dac
     - west
     - input word, input delay 450 ps
   * - ``in_valid``
     - in
     - 1
     - clk_dac
     - west
     - ``in_data`` carries a word; low mutes transmit
   * - ``dac_data``
     - out
     - 112
     - clk_dac
     - east
     - corrected word, zero when ``dac_frame`` is low, output delay 550 ps
   * - ``dac_frame``
     - out
     - 1
     - clk_dac
     - east
     - ``dac_data`` carries a corrected valid word
   * - ``clk_obs``
     - in
     - 1
     -
     - north
     - 500 MHz observation clock, asynchronous
   * - ``rst_obs_n``
     - in
     - 1
     -
     - north
     - reset of clk_obs logic
   * - ``obs_data``
     - in
     - 64
     - clk_obs
     - north
     - four 16-bit observed samples, input delay 1.0 ns
   * - ``obs_valid``
     - in
     - 1
     - clk_obs
     - north
     - ``obs_data`` carries a word
   * - ``clk_ring``
     - in
     - 1
     -
     - south
     - 100 MHz register ring clock, asynchronous
   * - ``rst_ring_n``
     - in
     - 1
     -
     - south
     - reset of clk_ring logic
   * - ``ring_in_data``
     - in
     - 8
     - clk_ring
     - south
     - ring byte from the previous node, input delay 4.5 ns
   * - ``ring_in_valid``
     - in
     - 1
     - clk_ring
     - south
     - ``ring_in_data`` carries a byte
   * - ``ring_out_data``
     - out
     - 8
     - clk_ring
     - south
     - ring byte to the next node, output delay 4.5 ns
   * - ``ring_out_valid``
     - out
     - 1
     - clk_ring
     - south
     - ``ring_out_data`` carries a byte
   * - ``scan_clk``
     - in
     - 1
     -
     - south
     - 100 MHz test clock, shift mode only
   * - ``scan_mode``
     - in
     - 1
     -
     - south
     - selects ``scan_clk`` onto every clock root, and is the test enable of the root and divider
       gates
   * - ``scan_en``
     - in
     - 1
     -
     - south
     - shift enable of every chain and test enable of every functional clock gate
   * - ``scan_in``
     - in
     - 12
     - scan_clk
     - south
     - chain inputs, bits 2l and 2l+1 for lane l, bits 8 to 11 for the top
   * - ``scan_out``
     - out
     - 12
     - scan_clk
     - south
     - chain outputs, numbered as ``scan_in``

3. Lane ports
=============

The lane (``timc_lane``) serves sub-DAC phases ``2l`` and ``2l+1`` and is placed four times as
``u_lane0`` to ``u_lane3``. Its local phase 0 is phase ``2l`` and local phase 1 is phase ``2l+1``.
The lane ports are listed below. The ``win_``, ``coef_``, ``rep_`` and ``acc_tap`` inputs are driven
by registers of the top, and ``out_`` is driven by registers of the lane. ``acc_data`` is the only
unregistered output.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk_dac``, ``clk_half``, ``clk_qtr``
     - in
     - 1 each
     -
     - the three synchronous clocks, rising edges aligned
   * - ``rst_dac_n``, ``rst_half_n``, ``rst_qtr_n``
     - in
     - 1 each
     - own clock
     - synchronous resets from the top's synchronizers
   * - ``win_data``
     - in
     - 14(T+1)
     - clk_dac
     - window sample ``j`` at bits ``14j+13:14j`` is input sample ``2l - floor(T/2) + j`` of the
       word, counted across word boundaries (negative: previous word, 8 or more: next word)
   * - ``win_valid``
     - in
     - 1
     - clk_dac
     - the window belongs to a valid word
   * - ``out_data``
     - out
     - 28
     - clk_dac
     - corrected sample of local phase 0 at bits 13:0, of local phase 1 at bits 27:14
   * - ``out_valid``
     - out
     - 1
     - clk_dac
     - ``out_data`` belongs to a valid word
   * - ``coef_data``
     - in
     - 64
     - clk_qtr
     - shadow coefficient word, slot ``4w+k`` at bits ``16k+15:16k``
   * - ``coef_index``
     - in
     - 2
     - clk_qtr
     - shadow word ``w`` written
   * - ``coef_write``
     - in
     - 1
     - clk_qtr
     - writes ``coef_data`` into shadow word ``coef_index``
   * - ``coef_swap``
     - in
     - 1
     - clk_dac
     - loads the active set from the shadow set
   * - ``rep_valid``
     - in
     - 1
     - clk_half
     - two residuals are presented
   * - ``rep_clear``
     - in
     - 1
     - clk_half
     - clears every accumulator of the lane
   * - ``rep_phase``
     - in
     - 2
     - clk_half
     - local phase of residual 0 (bit 0) and of residual 1 (bit 1)
   * - ``rep_residual``
     - in
     - 34
     - clk_half
     - residual 0 at bits 16:0 and residual 1 at bits 33:17, 17-bit two's complement
   * - ``rep_sign``
     - in
     - 2T
     - clk_half
     - regressor signs of residual 0 at bits ``T-1:0`` and of residual 1 at bits ``2T-1:T``, bit
       ``t`` for tap ``t``, 1 for a negative regressor
   * - ``acc_tap``
     - in
     - 3
     - clk_qtr
     - tap whose accumulators drive ``acc_data``
   * - ``acc_data``
     - out
     - 52
     - clk_half data, read on clk_qtr
     - accumulator of local phase 0 for tap ``acc_tap`` at bits 25:0, of local phase 1 at bits
       51:26, 26-bit two's complement, zero for ``acc_tap >= T``
   * - ``scan_mode``, ``scan_en``
     - in
     - 1 each
     - static
     - as at the top
   * - ``scan_in``, ``scan_out``
     - in, out
     - 2 each
     - scan_clk
     - the lane's two chains

Coefficient slot ``j`` (0 to 15) holds local phase ``j / 8`` (integer division) and tap ``j mod 8``.
Slots of taps at or above ``T`` are written but unused. Coefficients are 16-bit two's complement with
15 fraction bits.

3.1 Lane timing
---------------

A window presented at ``win_data`` in clk_dac cycle ``c`` is captured by the lane window register at
the end of cycle ``c``, and its two corrected samples are at ``out_data`` with ``out_valid`` high in
cycle ``c+6``. ``out_valid`` in cycle ``c+6`` equals ``win_valid`` in cycle ``c``. The lane keeps no
other state on this path, so the latency is the same after every reset.

The active set is loaded at the end of each clk_dac cycle in which ``coef_swap`` is high. The window
presented at ``win_data`` in that same cycle is the first one computed with the new set, and every
earlier window is computed wholly with the old set. The active set takes the shadow set as it was
before the edge that ends the swap cycle, so a shadow write at that same edge reaches the active set
only at the next swap (the top never writes the shadow in a swap cycle).

In each clk_half cycle with ``rep_valid`` high, each accumulator ``A[q][t]`` of the lane adds, for
each residual ``r`` (0 and 1) whose ``rep_phase`` bit equals ``q``, the residual ``e_r`` if its
sign bit ``t`` is 0 and ``-e_r`` if it is 1. Accumulators wrap in 26 bits (the top never lets them
reach the limit). ``rep_clear`` sets every accumulator to zero at the end of its cycle and takes
precedence over ``rep_valid``.

``acc_data`` follows ``acc_tap`` and the accumulators combinationally. The top reads it with a
two-cycle clk_half multicycle path to clk_qtr, which is valid because ``rep_valid`` and
``rep_clear`` are low during every clk_qtr cycle in which the update engine reads the lanes.

3.2 Lane clock gating
---------------------

The lane has four clock gates. Each is open while its own synchronous reset is asserted.

.. list-table::
   :header-rows: 1

   * - Gate
     - Root
     - Clocks
     - Enable
   * - FIR
     - clk_dac
     - window, FIR pipeline and output registers
     - ``win_valid``, any valid word in the pipeline or the output register, or reset
   * - active coefficients
     - clk_dac
     - active set
     - ``coef_swap``
   * - shadow coefficients
     - clk_qtr
     - shadow set
     - ``coef_write``
   * - correlator
     - clk_half
     - accumulators
     - ``rep_valid`` or ``rep_clear``

When the FIR gate closes, ``out_valid`` is low and ``out_data`` holds whatever the pipeline last
computed, which is not a valid output. Every gate's test enable is ``scan_en`` or ``scan_mode``, so
that the gates stay open in test mode.

4. Data path timing at the top
==============================

A word at ``in_data`` in cycle ``c`` appears corrected at ``dac_data`` in cycle ``c+10``, with
``dac_frame`` high if ``in_valid`` was high in cycle ``c``. Samples of words with ``in_valid`` low
enter every window as zero. ``dac_data`` is zero in every cycle in which ``dac_frame`` is low.

``coef_swap`` reaches the four lanes in the same clk_dac cycle. A swap therefore takes effect between
two consecutive words in all eight phases at once: each output word is computed wholly with either
the old or the new set, and all words after the first new one use the new set. With ``MODE`` bit 1
(``SWAP_IN_MUTE``) set, ``coef_swap`` is high only in the cycle after a muted slot, so the switch
falls between two muted words and every burst is corrected with one set. The muted slot and the
timing of the pulse are defined in the Wollongong-TIMC Specification, section 4.6.

5. Observation input
====================

Sample ``k`` of an observed word occupies bits ``16k+15:16k`` of ``obs_data``, as 16-bit two's
complement at four times the scale of a 14-bit DAC code. Within a block programmed with ``PHI``,
sample ``k`` of observed word ``j`` is observed sample ``i = 4j + k``, taken of DAC sample
``4i + PHI`` counted from the block's alignment point (section 8).

After the capture trigger reaches the clk_obs domain, the first word with ``obs_valid`` high is word
0, and the next 255 words are stored. ``obs_valid`` must stay high from word 0 to word 255. A cycle
with ``obs_valid`` low in that span discards the block. A block is also discarded if none of the
words registered on clk_obs edges 4 to 514, counted as for word 0 in the Wollongong-TIMC
Specification, section 4.1, is valid. A discarded block is counted in ``DISCARD_COUNT`` and is not
replayed. ``obs_valid`` is ignored while ``rst_obs_n`` is low and while no capture is armed.

6. Register ring
================

6.1 Packets
-----------

The blocks of a radio form a ring on ``ring_in_*`` and ``ring_out_*``. A packet is exactly five
bytes on five consecutive cycles with ``ring_in_valid`` high, followed by at least one cycle with it
low. The bytes are listed below.

.. list-table::
   :header-rows: 1

   * - Byte
     - Request
     - Response
   * - 0
     - bit 7 = 0, bits 6:0 hop count
     - bit 7 = 1, bits 6:0 zero
   * - 1
     - command: 0x01 write, 0x02 read
     - bits 3:0 the low four bits of the request's command byte, bits 6:4 the status, bit 7 = 1
   * - 2
     - register address
     - register address
   * - 3
     - write data bits 15:8 (read: zero)
     - data bits 15:8 (section 8)
   * - 4
     - write data bits 7:0 (read: zero)
     - data bits 7:0

A node forwards every byte from ``ring_in_*`` to ``ring_out_*`` two clk_ring cycles later (a port
register at each end), except the
bytes of a request whose hop count is zero, which it consumes. In a forwarded request the node
decrements the hop count. Responses (byte 0 bit 7 set) are forwarded unchanged. A run of valid
bytes of any length other than five is forwarded in the same way, and, if its hop count is zero, is
consumed and dropped, counted in ``RING_ERROR_COUNT``, and answered with no response.

For a consumed request the node sends one response, starting at least two clk_ring cycles after the
last request byte. The response statuses are 0 (done), 1 (unknown address), 2 (unknown command),
3 (aborted by a reset) and 4 (busy: the register is held by the update engine, and nothing was
written). The ring controller keeps at most one request outstanding in the ring. A byte whose
forwarding cycle falls on the node's response or on the cycle after it is dropped with the rest of
its run, and each byte is counted in ``RING_ERROR_COUNT``.

6.2 Access handshake
--------------------

The node hands each consumed request to the register file in the clk_qtr domain through a toggle
request and a toggle acknowledge, each through a two-flop synchronizer, with the address, data and
command held until the acknowledge returns. The handshake flops on both sides are reset by the AND of
``rst_ring_n`` and ``rst_dac_n``, asserted at once on both sides and released through each side's
own synchronizer. Each side also ignores the other side's toggle until two of its own clock edges
after that reset is released, so that a reset of one side can never be taken as a new toggle.

A request that arrives while ``rst_dac_n`` is low, or whose handshake is cut by either reset, is
answered with status 3 if ``rst_ring_n`` is high, and performs no access. A request whose last
byte arrives within three clk_ring cycles after ``rst_dac_n`` rises can still be answered with
status 3, with nothing done. A later one is performed once the registers have left reset. A register
write is performed exactly once, or not at all when the response says status 3.

7. Registers
============

The registers are in the clk_qtr domain and are reset by ``rst_dac_n``. Writes to read-only
registers are ignored and answered with status 0. Counters saturate at 0xFFFF, and a write of any
value clears them.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Content
   * - 0x00
     - ``ID``
     - RO
     - 0x7C02
     - block identifier
   * - 0x01
     - ``CONFIG``
     - RO
     - T
     - bits 2:0 taps per phase
   * - 0x02
     - ``COMMAND``
     - W, R
     - 0
     - write 1 to request: bit 0 capture, bit 1 commit, bit 2 swap, bit 3 store, bit 4 load,
       bit 5 clear sweep. Reads give bit 0 while a capture, replay or update is pending or
       running, bits 4:1 while that operation is pending, held or running, bit 2 also while a swap
       waits, and bit 5 as zero.
   * - 0x03
     - ``MODE``
     - RW
     - 0
     - bit 0 ``AUTO_COMMIT``: after every update, commit and swap. Bit 1 ``SWAP_IN_MUTE``: hold
       every swap to a muted slot (section 8)
   * - 0x04
     - ``STATUS``
     - RO
     - 0
     - bit 0 capture busy, bit 1 replay busy, bit 2 engine busy (an operation pending, held,
       waiting or running), bit 3 swap waiting for a muted slot, bits 15:8 phases filled
   * - 0x05
     - ``PHI``
     - RW
     - 0
     - bits 1:0 observed phase offset of the next block
   * - 0x06
     - ``DELAY``
     - RW
     - 0
     - bits 7:0 clk_half cycles from the reference start to the observation trigger
   * - 0x07
     - ``MU``
     - RW
     - 12
     - bits 3:0 step size exponent, 0 to 15
   * - 0x08
     - ``EXC_THRESHOLD``
     - RW
     - 1024
     - bits 12:0 magnitude above which a reference sample counts as excited
   * - 0x09
     - ``EXC_MIN``
     - RW
     - 512
     - bits 12:0 fewest excited samples of an accepted block
   * - 0x0A
     - ``LAG_MARGIN``
     - RW
     - 16
     - bits 10:0 least lead of the best lag score over the second best
   * - 0x0B
     - ``LEVEL_TOL``
     - RW
     - 4
     - bits 2:0 level tolerance exponent
   * - 0x0C
     - ``BANK_SET``
     - RW
     - 0
     - bits 5:0 tap bank set for store and load
   * - 0x0D
     - ``LAST_RESULT``
     - RO
     - 0
     - bits 2:0 outcome of the last block, bits 7:4 best lag ``k`` (two's complement)
   * - 0x0E
     - ``LAST_EXCITATION``
     - RO
     - 0
     - bits 12:0 excited samples of the last block
   * - 0x0F
     - ``LAST_LEVEL``
     - RO
     - 0
     - bits 25:10 of the last block's level
   * - 0x10
     - ``FREEZE_COUNT``
     - RC
     - 0
     - blocks frozen for excitation or lag
   * - 0x11
     - ``LEVEL_COUNT``
     - RC
     - 0
     - blocks frozen for level
   * - 0x12
     - ``REPEAT_COUNT``
     - RC
     - 0
     - blocks whose phase pair was already filled
   * - 0x13
     - ``DISCARD_COUNT``
     - RC
     - 0
     - blocks discarded by the observation capture
   * - 0x14
     - ``UPDATE_COUNT``
     - RC
     - 0
     - tap updates run
   * - 0x15
     - ``HOLD_COUNT``
     - RC
     - 0
     - taps held by saturation
   * - 0x16
     - ``IGNORED_COUNT``
     - RC
     - 0
     - capture requests ignored while busy or while a swap is held
   * - 0x17
     - ``RING_ERROR_COUNT``
     - RC
     - 0
     - malformed packets for this node and bytes dropped while responding
   * - 0x18
     - ``TAP_INDEX``
     - RW
     - 0
     - bits 2:0 tap, bits 5:3 phase
   * - 0x19
     - ``TAP_DATA``
     - RW
     - 0
     - read: master tap ``TAP_INDEX`` rounded to 16 bits; write: sets that master tap to the
       value with zero fraction bits

Any other address is answered with status 1. The ``LAST_RESULT`` outcomes are 0 accepted, 1 frozen
for excitation, 2 frozen for a lag on the edge of the search, 3 frozen for lag margin, 4 frozen for
level, 5 repeated phase pair, 6 discarded by the observation capture.

8. Adaptation sequence
======================

A capture request starts the reference capture at the next clk_half edge. The reference holds 512
consecutive input words, two written per clk_half cycle for 256 cycles, even words to reference SRAM
0 and odd words to SRAM 1 at address ``w / 2``. Reference word 0 is the word that was at ``in_data``
a fixed number of clk_dac cycles before the start edge, given in the specification. Reference sample
``n`` (0 to 4095) is sample ``n mod 8`` of word ``n / 8``. ``DELAY`` clk_half cycles after the
start, the trigger is sent to the clk_obs domain. The
alignment point is reference sample 0: observed sample ``i`` is compared with reference sample
``4i + PHI + 4k`` for a lag ``k`` in -6 to 6.

The first replay pass measures, over all 4096 reference samples, the excitation (the count of
samples whose magnitude exceeds ``EXC_THRESHOLD``) and the level (the sum of their magnitudes), and
over observed samples 16 to 1007 the score of each lag (the count of samples whose observed sign
equals the sign of the reference sample at that lag). The best lag is the one with the highest
score, the lowest ``k`` on a tie. The block is then judged in this order: a repeated phase pair
(``PHI`` and ``PHI+4`` already filled), excitation below ``EXC_MIN``, best lag at -6 or 6, best
score not exceeding the second best by at least ``LAG_MARGIN``, level outside the tolerance. The
level is within tolerance if it differs from the level of the sweep's first accepted block by at
most that level shifted right by ``LEVEL_TOL``. The first accepted block of a sweep sets the
level.

An accepted block is replayed in the second pass, after any running update has ended. For observed
samples ``i`` from 16 to 1007, the residual is ``e = obs(i) - 4 ref(n)`` with ``n = 4i + PHI + 4k``,
sent with the signs of ``ref(n + d(t))`` to local phase ``n mod 2`` of lane ``(n mod 8) / 2``, so
each of the two phases receives 496 residuals. Phases ``PHI`` and ``PHI+4`` are then marked
filled. When all eight are filled, an update is requested.

The update engine reads tap ``t`` of all lanes in one clk_qtr cycle, for ``t`` from 0 to ``T-1``,
computes ``D[p] = 8 A[p][t] - sum_p A[p][t]`` and steps each master tap ``m[p][t]`` to
``m[p][t] - D[p] * 2^(15 - MU)``. A master tap is a 34-bit two's complement number whose top 16 bits
are the coefficient and whose 18 lower bits are fraction. If any of the eight new values lies outside
``-2^33`` to ``2^33 - 2^17 - 1``, all eight keep their old values and ``HOLD_COUNT`` is incremented.
The engine then clears the accumulators and the filled mask, and the sweep's level is forgotten.
A clear-sweep command does the same without an update.

A coefficient is a master tap rounded half up to 16 bits. A commit writes the rounded master taps to
the four lanes' shadow sets (word ``w`` of lane ``l`` holds slots ``4w`` to ``4w+3``). A swap
pulses ``coef_swap``. A store writes the rounded master taps, in the layout of the four shadow
words of lane ``l``, to tap bank ``l`` at addresses ``4 BANK_SET + w``, and a load reads them back
into the master taps with zero fraction.

With ``SWAP_IN_MUTE`` set, a swap is held from the clk_qtr edge at which it becomes pending, whether
requested or queued by ``AUTO_COMMIT``, until it takes effect. The engine takes a held swap in its
turn, and the swap then waits (``STATUS`` bit 3) until no capture, replay, update or commit runs or
is pending, and then for a muted slot. It pulses ``coef_swap`` in the cycle after that slot, takes
effect at the clk_qtr edge that ends the pulse or follows it, and clears the sweep as the
clear-sweep command does. The muted slot, the exact conditions and the timing are given in the
Wollongong-TIMC Specification, section 4.6. While a swap is held, requests are treated as follows:

- A capture request is ignored and counted in ``IGNORED_COUNT``. A capture requested in the same
  write as a swap is treated alike.
- A commit or load request is held, and ``COMMAND`` bit 1 or 4 reads 1. It becomes pending one
  clk_qtr cycle after the swap has taken effect, so the set swapped in is the one committed before
  the swap was requested. A held load reads ``BANK_SET`` when it starts.
- A store runs in its turn, whether or not a commit or load is held. It writes the rounded master
  taps, which can differ from the set waiting to be swapped in.
- A ``TAP_DATA`` write is answered with status 4 while a load is held, as while a load is pending.
- A further swap request is merged with the held swap.

A sample of zero has a positive sign, both for the regressors and in the lag search. ``TAP_DATA``
reads zero for a tap at or above ``T`` and ignores writes to it. A discarded block sets the outcome
in ``LAST_RESULT`` to 6 and leaves its lag field, ``LAST_EXCITATION`` and ``LAST_LEVEL`` unchanged.
A read answered with status 0 or 1 returns the register's value (zero for status 1). Every other
response carries the request's data bytes. When more than one status applies, unknown command wins
over unknown address, and unknown address over busy.

9. When requests meet
=====================

The engine runs one operation at a time. Pending requests are taken in this order: update, load,
commit, store, swap. A request for an operation that is already pending is merged with it. A commit
or load held behind a swap (section 8) is not pending, and blocks no other operation. The outcomes
of requests that meet on one resource are listed below. The rows from the first one that names a
held swap on apply only with ``SWAP_IN_MUTE`` set, or while it is being cleared.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Ring write of ``TAP_DATA`` while an update or load runs or is pending
     - status 4, nothing written
   * - Ring read of ``TAP_DATA`` while an update or load runs
     - the current value: a tap already stepped by the running update reads its new value
   * - Commit and swap requested in one write
     - commit first, then swap
   * - Swap requested while a commit runs
     - the swap waits for the commit
   * - Store or load requested while an update runs or is pending
     - after the update
   * - Capture requested while a capture or replay runs
     - ignored, ``IGNORED_COUNT`` incremented
   * - A block ready for its second pass while an update runs
     - the second pass waits for the update to end
   * - Two ring requests outstanding
     - bytes during the response are dropped and counted
   * - A block ready to be judged while an update is pending or running
     - judging waits until the update and its clear have ended (the full mask would otherwise
       count the block as repeated)
   * - Clear sweep requested during a second pass
     - applied after the pass and its fill, so the block just replayed is cleared too
   * - Clear sweep requested while an update is pending
     - merged with the clear that ends the update
   * - Write of a counter in the same cycle as one of its events
     - the counter is cleared and the event is lost
   * - A run for this node of any length while its previous access is still outstanding
     - dropped, each byte counted in ``RING_ERROR_COUNT``
   * - ``TAP_DATA`` write during a commit or store
     - allowed, so the words written can mix old and new values of that tap
   * - Writes to ``MU``, ``PHI``, ``DELAY``, ``EXC_THRESHOLD``, ``EXC_MIN``, ``LAG_MARGIN`` and
       ``LEVEL_TOL`` during a capture
     - take effect from the next capture; ``MU`` from the next update
   * - Capture requested while a swap is held
     - ignored, ``IGNORED_COUNT`` incremented
   * - Capture and swap requested in one write with ``SWAP_IN_MUTE`` set
     - the capture is ignored and counted, and the swap is held
   * - Capture, replay or update running, or update requested, when a swap becomes held
     - the swap waits for them, including an update that the block completes, and their blocks are
       cleared when the swap takes effect
   * - Swap requested while a swap is held
     - merged with it, one ``coef_swap`` pulse
   * - Commit or load requested while a swap is held
     - held, pending one clk_qtr cycle after the swap has taken effect, then taken in the usual order
   * - Commit or load requested in the same write as a swap, with ``SWAP_IN_MUTE`` set
     - runs before the swap, which loads the set committed then
   * - Store requested while a swap is held, with or without a held commit or load
     - runs in its turn and writes the rounded master taps
   * - ``TAP_DATA`` write while a swap is held
     - performed, changing the master tap but not the set waiting to be swapped in, except while a
       load is held, pending or running, or an update is pending or running (status 4)
   * - Clear sweep requested while a swap is held
     - applied by the rows above, and the swap clears the sweep again as it takes effect
   * - Update with ``AUTO_COMMIT`` ending while a swap is held
     - its commit runs without being held, its swap merges with the held one, and the held swap
       waits for the commit and loads that set
   * - Muted slot while a waiting swap is not yet ready
     - no swap, which fires in the first muted slot after it becomes ready
   * - ``SWAP_IN_MUTE`` cleared while a swap waits
     - ``coef_swap`` in the cycle after the one that the write's clk_qtr edge starts (after the end
       of a pending or running commit), then the sweep is cleared and held commits and loads become
       pending
   * - ``SWAP_IN_MUTE`` cleared while a swap is pending but not yet waiting
     - the swap is no longer held; held commits and loads become pending one clk_qtr cycle after
       the write and take their turns with it in the usual order
   * - ``SWAP_IN_MUTE`` set while a swap is pending
     - the swap is held from the clk_qtr edge that writes ``MODE``
   * - ``rst_dac_n`` while a swap is held
     - the swap and any held commit or load are dropped, with no ``coef_swap`` pulse

10. Resets
==========

Each reset is asserted asynchronously and released through a synchronizer on its own clock. While
``rst_dac_n`` is low the divider gates pass every clk_dac edge, so that the synchronous resets of the
clk_half and clk_qtr logic act. After ``rst_dac_n`` rises, the divider starts on the third clk_dac
edge, and the clk_dac, clk_half and clk_qtr resets are released together on the fifteenth, which is a
clk_qtr edge after two divided clk_qtr edges with every gate open. The first word taken is the one at
``in_data`` in the cycle that the fifteenth clk_dac edge after the rise of ``rst_dac_n`` starts, or
the sixteenth when the rise meets an edge. After ``rst_ring_n`` rises, the node takes ring bytes from
the cycle that the second clk_ring edge starts (the third when the rise meets an edge); earlier bytes
are lost. The effect of each reset alone is listed below.

.. list-table::
   :header-rows: 1

   * - Reset alone
     - Own domain
     - Other domains
   * - ``rst_dac_n``
     - distributor, lanes (active and shadow sets to zero, accumulators to zero), capture, replay,
       engine (master taps to zero, mask cleared, a held swap, commit or load dropped), registers to
       their reset values, the path counted as muted; ``dac_data`` and ``dac_frame`` are low from the
       cycle after assertion until valid words pass again; at power-up they can hold any value until
       the second clk_dac edge with ``rst_dac_n`` low
     - an observation capture in progress is aborted; a ring access in progress is answered
       with status 3
   * - ``rst_obs_n``
     - observation capture returns to idle
     - a capture waiting for the observation, or requested while ``rst_obs_n`` is low, is
       discarded (``DISCARD_COUNT``)
   * - ``rst_ring_n``
     - ring node and its side of the handshake; a packet in progress is lost
     - an access in progress in the register file completes, and its response is not sent
