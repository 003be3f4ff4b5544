bench-phase-1: the corrected bench at four phases of the observation clock
==========================================================================

Release 1.3 corrects release 1.1's testbench with ``patches/30-tb-phase-exact-lag.patch``
(``patches/README.rst``). This run judged the patched bench with the sign-off command at the three
levels that build it, on release-6's build (the layouts of release 1.2, unchanged). LEVEL is
``timc_eco1`` (release 1.1, 1.0 ns), ``lane_9gs`` or ``timc_9gs`` (the 9 GS/s grade, 0.888 ns). Each
level ran in its own folder under ``build/w13``. The patch went through three versions, and each
was run as listed below.

.. list-table::
   :header-rows: 1

   * - Version
     - Commit
     - Change
     - Runs
   * - 1
     - c0b8cbf
     - divider phase, exact lag checks, sweep at four phases
     - ``--only lock,design,bench`` (bench-LEVEL), ``--only coverage,mutants,gatesim,faults``
       (cm-LEVEL)
   * - 2
     - 9f94757
     - a silent block and a shorter tone in the sweep test
     - ``--only lock,design,bench`` (bench2-LEVEL), ``--only coverage,mutants`` (cm2-LEVEL)
   * - 3
     - 735888e
     - the resets test's clean sweep again at ``MU`` 0
     - ``--only design,bench`` (bench3-LEVEL), ``--only mutants`` at ``lane_9gs`` (cm3-lane_9gs)

Commands were of the form ``signoff run signoff/LEVEL.toml --only CHECKS -j N --out
build/w13/RUN``, with N from 3 to 5. Version 3 is release 1.3's bench, and the clean rebuild
release-7 gives its full sign-off.

1. Lags per phase
-----------------

The sweep run covers four phases. ``x`` is the time from a rising edge of clk_half to the next
rising edge of clk_obs, in clk_dac periods, which the bench derives from the divider parity and
clk_obs's offset (Wollongong-TIMC Specification, section 4.1). The expected lag is the bench's,
``4 DELAY - 8 - 2 delay + 2 floor(x + 1/2)`` with ``DELAY`` 6 and the plant's delay 10. "Found" is
the lag of every accepted block of the phase, as the sweep run's note lists it.

"Old check" is release 1.1's constant check of ``LAST_RESULT`` against 0x0000 after the second
block. The corrected bench only notes its outcome. "Exact check" is the corrected bench's check of
the full register against the accepted result at the expected lag, and of every accepted block's
lag.

.. list-table::
   :header-rows: 1

   * - Product, level, period
     - Phase
     - Divider parity
     - clk_obs offset
     - ``x``
     - Expected lag
     - Found
     - ``LAST_RESULT``
     - Old check
     - Exact check
   * - release 1.1, ``timc_eco1``, 1.0 ns
     - 0
     - 1
     - 0.30
     - 1.80
     - 0
     - 0 (5 blocks)
     - 0000
     - passes
     - passes
   * -
     - 1
     - 0
     - 0.30
     - 0.80
     - -2
     - -2 (5 blocks)
     - 00e0
     - fails
     - passes
   * -
     - 2
     - 1
     - 0.80
     - 0.30
     - -4
     - -4 (5 blocks)
     - 00c0
     - fails
     - passes
   * -
     - 3
     - 0
     - 0.80
     - 1.30
     - -2
     - -2 (5 blocks)
     - 00e0
     - fails
     - passes
   * - 9 GS/s grade, ``timc_9gs``, 0.888 ns
     - 0
     - 1
     - 0.30
     - 1.80
     - 0
     - 0 (5 blocks)
     - 0000
     - passes
     - passes
   * -
     - 1
     - 0
     - 0.30
     - 0.80
     - -2
     - -2 (5 blocks)
     - 00e0
     - fails
     - passes
   * -
     - 2
     - 1
     - 0.80
     - 0.30
     - -4
     - -4 (5 blocks)
     - 00c0
     - fails
     - passes
   * -
     - 3
     - 0
     - 0.80
     - 1.30
     - -2
     - -2 (5 blocks)
     - 00e0
     - fails
     - passes

``lane_9gs`` runs the same top bench with the lane under test as ``u_lane0``. At 0.888 ns it gave
the same lags and outcomes as ``timc_9gs`` at every phase. The sweep run's notes at ``timc_9gs``,
phase 1:

::

    NOTE sweep at 59336.1 ns: phase 1: divider parity 0, clk_obs offset 0.30, clk_obs 0.80 periods after clk_half, expected lag -2
    NOTE sweep at 64532.3 ns: phase 1: LAST_RESULT 00e0 after the second block; the constant check of 0000 fails; expected 00e0
    NOTE sweep at 117500.5 ns: lags found: -2 (5 blocks)

Both products found every lag that section 4.1 derives, at every phase: 0 and -4, four steps
apart, on the two sides of the trigger synchronizer's sampling edge, and -2 at the other divider
parity. Neither product misbehaved at any phase, so there is no finding against the RTL.

The default phase is release 1.1's phase at 1.0 ns. With ``rst_dac_n`` now released after a fixed
number of clk_dac cycles, it is also the phase at 0.888 ns, so the old check passes at phase 0 at
both periods. Release 1.2's bench had put the grade on phase 1's parity (grade-bench-2).

2. Sign-off's bench check
-------------------------

::

    PASS  bench        18 of 18 items passed, 167 s        (bench3-timc_eco1)
    PASS  bench        17 of 17 items passed, 157 s        (bench3-lane_9gs)
    PASS  bench        18 of 18 items passed, 170 s        (bench3-timc_9gs)

Each level's twelve runs pass. The sweep run's notes are the same in versions 2 and 3 at every
level. Version 1 gave the same lags and outcomes, without the two blocks of section 4. The sweep
run takes 15.4 to 17.1 s, and all runs take 58 to 63 s. Sign-off notes that the runs together take
over 40 s, which makes gate-level runs and mutants slow. Release 1.1's bench took 49 s at the grade
(release-6). This is listed as a weakness. The four phases run in one run because sign-off allows
twelve runs and the bench already has twelve.

3. The fault run
----------------

``patches/faults/other-phase-lag.patch`` makes the bench derive ``x`` from the other divider
parity, so it expects the other phase's lag. It is the ``[[fault]]`` of all three levels, and was
caught at each (cm-timc_eco1, cm-lane_9gs and cm-timc_9gs, first version of the patch):

::

    PASS  faults       1 of 1 items passed
      other-phase-lag: caught by bench:run/test=sweep: BENCH FAIL sweep at 3246.2 ns: first block:
      block at PHI 0 found lag 0, expected -2

4. Coverage and mutants
-----------------------

Version 1 passed coverage and mutants at all three levels (cm-LEVEL). Coverage equals release 1.1's
(98.5 % of lines and 98.1 % of branches at the tops, 100 % and 95.5 % at the lane).

At the grade's top, though, two mutants survived that 1.0 ns runs catch: mutant 26 (bit 4 of a
partial sum of the block level inverted) and mutant 100 (the enable of the second-best lag score
inverted). Release 1.1's runs caught both only by chance of data: 26 in ``held_adapt`` and 100 in
``sweep``. At the grade's lane, mutant 3 (the carry of one residual of tap 6's accumulator taken
from the inverted sign) survived the same way; release 1.1's lane run caught it in ``adapt``.

They were answered with better tests, and the design and the draw were not changed:

- **Mutant 100, of the lag search.** The mutant's second best is the score of one lag, the one
  read in the last cycle of the first pass, and not that of the whole scan. The existing tone of
  2,048 samples scores alike at every lag, so that lag stood in for the second best.
  Version 2 adds a tone of 1,024 samples whose neighbouring lags still score alike (outcome 3)
  but whose lags three or more steps off score well below the best. The mutant accepts it
  (cm2-timc_9gs: ``shorter narrowband block: block at PHI 3 gave outcome 0 (lag 0), expected 3`` at
  phase 0, and at lag -2 at phases 1 and 3). At phase 2 (lag -4) the lag that the mutant reads
  is next to the best, and it is refused as it should be.
- **Mutant 26.** The mutant adds 16 to a group sum whenever that bit of the partial sum is low.
  Version 2 adds a silent block (``in_valid`` low), whose ``LAST_LEVEL`` must read 0. The
  mutant's reads 4.
- **Mutant 3.** The mutant puts one count on the accumulator for each residual. That is far below
  one coefficient step at ``MU`` 12. Version 3 repeats the resets test's clean sweep at ``MU`` 0,
  where every tap of every phase must stay zero. The mutant's tap 6 of phase 1 reads -30.

The results of the later versions:

.. list-table::
   :header-rows: 1

   * - Level
     - Run
     - Lines, branches
     - Mutants, all and control
     - Survivors
   * - ``timc_eco1``
     - cm2-timc_eco1
     - 98.5 %, 98.1 %
     - 93.3 %, 95.0 %
     - 14, 18, 98
   * - ``timc_9gs``
     - cm2-timc_9gs
     - 98.5 %, 98.1 %
     - 93.3 %, 95.0 % (version 1: 90.0 %, 90.0 %)
     - 14, 18, 98
   * - ``lane_9gs``
     - cm2-lane_9gs, cm3-lane_9gs
     - 100 %, 95.5 %
     - version 3: 100 %, 95.0 % (93.3 %, 80.0 % by the top bench alone, which binds at a release);
       version 2: 96.7 %, 95.0 %
     - 97 (version 2: 3, 97)

::

    BENCH FAIL sweep at 12933.6 ns: silent block: register 0f reads 0004, expected 0000       (mutant 26, cm2-timc_9gs)
    BENCH FAIL resets at 108588.5 ns: clean sweep at MU 0: tap 6 of phase 1 reads -30           (mutant 3, cm3-lane_9gs)

The survivors left are those that the testbench's notes trace as unable to change an output:

- the ``qtr_enable`` reset value (14);
- the unreset first stage of the ring handshake's clk_qtr synchronizer (18);
- the inverted ``DECIDE`` match for ``window_offset`` (98). This one is of the lag search. It loads
  the offset in every other state as well, but it is read only in the second pass, where its
  inputs are fixed.
- the lane shadow slots written without ``coef_write`` (97).

No mutant of the capture start survived.
