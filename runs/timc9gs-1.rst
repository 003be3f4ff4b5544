timc9gs-1: the grade's first top, and clk_ring against the grade's clocks
=========================================================================

The grade's top was built with ``make final-timc_9gs THREADS=8`` from commit 5858fa8, on the views
of lane9gs-2, with the top's 1.1 settings and the grade's period. Three faults of the
constraints and of the run showed, and each was mended before timc9gs-2.

1. clk_ring against edges a few ps apart
----------------------------------------

The placed top missed clk_ring by 578 ps on 88 ends and clk_half by 195 ps on one, and the clock
tree stage left hold 4.8 ns short:

::

    u_ring.link_age[0]$_DFFE_PP_/SE (SDFHx1_ASAP7_75t_R) 229634.03 230211.98 -577.95 (VIOLATED)
    u_capture.u_replay.rep_valid[1]$_DFF_P_/SI (SDFHx1_ASAP7_75t_R) 649915.56 650110.25 -194.69 (VIOLATED)

The flow reads the functional SDC without the case file, so scan_en is free and the test enables
and the chain links are timed on the functional clocks. At 1.0 ns clk_ring's 10 ns is a multiple of
every other period, and such paths had whole periods. At 0.888 ns it is not, and the timer judged
``scan_en`` into clk_ring registers, and a chain link from a clk_ring register to a clk_half one,
against edges a few ps apart. The chain links are timed in sign-off's functional mode too, where
scan_en is held at 0 but the scan inputs keep their checks. ``timc_func.sdc`` now takes the links
between clk_ring and the other clocks out of the functional mode wherever clk_ring's period is no
multiple of clk_dac's, and the enables into clk_ring registers where the flow leaves them free. Shift
mode times all of them on scan_clk.

2. A false path through every scan input
----------------------------------------

The first form of those exceptions named every scan input in a ``-through`` list. Sign-off's slack
check then took 1,460 s on the top (so-timc9gs-1), and the project's clock check, which probes
each exception's paths, did not end within 900 s. Named as endpoints (``-to`` the scan inputs of
each side's registers), the same exceptions gave the same slack in 152 s (so-timc9gs-1b).

3. Hold rounds lost to a change of the constraints
--------------------------------------------------

The constraints were changed while the run was in its hold rounds. The final stage's inputs then
no longer matched, so the flow ran every stage again and wrote a final layout without the hold
rounds' buffers. Sign-off's slack check on it (so-timc9gs-1) failed shift hold at SS by 38.1 ps on
65 ``obs_data`` inputs, the paths that the slow shift round had buffered. Its other figures are
those of the layout as the flow leaves it.

.. list-table::
   :header-rows: 1

   * - Figure (so-timc9gs-1, checks-9gs-1)
     - Value
   * - Setup, func, SS
     - +29.6 ps
   * - Hold, func, FF
     - +11.2 ps
   * - Hold, shift, SS
     - -38.1 ps (hold rounds missing)
   * - Top's clk_dac insertion at SS, sign-off's and the flow's extraction
     - 331.95 ps and 330.87 ps
   * - Flat timing, func, setup at SS and hold at FF
     - +25.5 ps and +7.5 ps

Run timc9gs-2 repeated the build with the exceptions of section 2 and no change in between.
