timc9gs-3: the grade's top with the chain ports at half the period
==================================================================

The grade's top was built again with ``make final-timc_9gs abstract-timc_9gs THREADS=8`` from the
work tree of commit bd06f55, with the chain ports timed at half of clk_dac's period in the
functional mode (run timc9gs-2). The sign-off command was run on it in full with ``--record``
(run signoff-timc9gs-1, 8 jobs) and the own checks with ``make checks GRADE=1`` (checks-9gs-2).

1. Results
----------

The hold rounds closed the 86 ``obs_data`` inputs in shift (205 buffers), and the check rounds left
nothing under the aim. Sign-off's slack check passed all 48 items. The run was stopped before its
DRC, gate-level and record steps, when section 2 had decided a new build, so no figure of it was
recorded.

The own checks passed all eleven (checks-9gs-2). Flat timing gave setup +17.4 ps at SS and hold
+9.2 ps at FF in the functional mode, and +16.9 and +9.3 ps of hold in shift. The top's clk_dac
insertion at SS is 325.9 ps with the flow's extraction and 325.6 ps with sign-off's, 14.4 ps under
the grade's 340 ps. The offsets between the synchronous clocks at the lanes' flops are at most
13.5 ps at SS and 16.9 ps at FF. Every register of the top is on one of its chains. The muted power
of the whole design is 4.6 % of full load, and the top's own logic 19.4 %.

2. The chain links of clk_ring at sign-off
------------------------------------------

Sign-off's check of constrained paths failed one item:

::

    FAIL  constrained  18 of 19 items passed
            fail crossings/func: clk_dac to clk_ring: no bound on the paths to
            u_ring.in_data[5]$_DFF_P_/SI; clk_ring to clk_half: no bound on the paths to
            u_capture.u_replay.high_residual[25]$_DFFE_PP_/SI

A path between asynchronous clocks must have a bound, and the chain links between clk_ring and
the other clocks had a false path (run timc9gs-1). They now have a ``set_max_delay`` of one clk_dac
period with ``-ignore_clock_latency``, as the functional crossings do, and a false path for hold
only. Run timc9gs-4 was built with it.
