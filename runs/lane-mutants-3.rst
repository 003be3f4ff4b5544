lane-mutants-3: a lane testbench for the FIR clock gate
=======================================================

Three lane mutants on the FIR clock gate survived signoff-lane-2 (drawn numbers 6, 95 and 102):
the reset term of ``fir_enable`` stuck off, ``fir_enable`` stuck at 1, and ``win_valid |
fir_busy`` stuck at 1. None of them reaches a port of the top, because the top's output gate
passes only valid lane words, but a gate held open breaks the muted power limit of the
Specification, section 6.7. They needed a test that looks at the lane.

1. Bound checker, refused
-------------------------

The first attempt bound a checker of the lane's ports to every ``timc_lane`` in ``timc_tb``. The
checker caught all three mutants (lane mutants 96.7 % and 90 %), but the sign-off's design check
refuses any bench that reaches inside the design:

::

    FAIL  design       13 of 14 items passed, 21 s
            fail bench/inside: 1 places where the bench reaches inside the design:
            tb/timc_tb_lane_checks.sv:92 bind timc_lane

The bound checker was dropped, and no file of it is kept.

2. Lane testbench
-----------------

The same checks now stand in ``timc_lane_tb`` (``tb/lane/timc_lane_tb.sv``), which places the lane
alone as ``dut`` and drives its ports. It adds a reference of the corrected words and of the shadow
and active sets. Its checks, its run and the faulted copies on which each check failed once are
given in ``tb/README.rst``, section 3. The faulted runs were made on copies of the RTL outside the
repository, and ``rtl/`` is unchanged. The lane's sign-off runs the bench through this entry in its
configuration:

::

    [[extra_bench]]
    top      = "timc_lane_tb"
    files    = ["tb/lane/timc_lane_tb.sv"]
    plusargs = ["+test=gate"]

3. Runs
-------

The runs were made on the work tree of commit 88c81a1 with 4 jobs each. The lane's runs used its
configuration with the entry above, and the top's used its own unchanged. The runs are listed
below.

.. list-table::
   :header-rows: 1

   * - Command
     - Verdict
   * - ``signoff run signoff/lane.toml --only design,bench``
     - PASS, 14 of 14 items each
   * - ``signoff run signoff/lane.toml --only mutants`` (lane-mutants-3)
     - PASS
   * - ``signoff run signoff/lane.toml --only coverage``
     - PASS
   * - ``signoff run signoff/timc.toml --only bench,mutants`` (timc-mutants-3)
     - PASS, bench 15 of 15 items
   * - ``signoff run signoff/timc.toml --only coverage``
     - PASS

The sign-off's bench check runs ``timc_tb`` alone. The extra bench counts for mutants and coverage
only, and not at a release, where the lane keeps the figures of ``timc_tb`` alone.

4. Figures
----------

The figures before and after are compared below.

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-lane-2
     - lane-mutants-3
   * - Lane mutants, all
     - 93.3 % (28 of 30)
     - 100 % (30 of 30); 93.3 % by ``timc_tb`` alone
   * - Lane mutants, control
     - 80 % (16 of 20)
     - 95 % (19 of 20); 80 % by ``timc_tb`` alone
   * - Lane coverage, lines and branches
     - 100 %, 95.5 %
     - 100 % (79 of 79), 95.5 % (21 of 22)
   * - Top mutants, all and control (timc-mutants-3)
     - 93.3 %, 95 % (signoff-timc-3)
     - 93.3 % (28 of 30), 95 % (19 of 20)
   * - Top coverage, lines and branches
     - 98.5 %, 98.3 % (signoff-timc-3)
     - 98.5 % (901 of 915), 98.0 % (348 of 355)

The lane bench caught five lane mutants that ``timc_tb`` misses. Their first messages in the
mutant runs are listed below.

::

    6    [7000] a_fir_gate_reset: out_data is fffffff in reset, expected ec213f3, so the FIR clock
         gate was closed (Specification, section 6.7)
    95   [27000] a_fir_gate_closed: out_data changed from 47f85b9 to b57b059 with no valid word in
         the FIR, so its clock gate was open (Specification, section 6.7)
    102  the same as 95
    2    [184000] out_data is 3ab8525, expected 9fc8525 (Specification, section 2)
    104  [2701000] out_data is 311bbc5, expected 311bc6b (Specification, section 2)

Mutant 2 writes word 3's shadow slots on every shadow write, and 104 lets a shadow write take
priority over ``rst_qtr_n``. The branch left uncovered is the zero arm of ``multiple_count`` in
``timc_lane_fir.sv``, which only parameters reach.

5. Left open
------------

Lane mutant 97 (word 2's shadow slots written without ``coef_write``) survives. It changes the slot
only in a clk_qtr cycle with ``coef_write`` low, and then the shadow gate is shut, except in reset,
where the reset branch takes the slot. No input can show it. The top's three survivors (14 and 18
of all modules, 97 of control logic) are those of signoff-timc-3 and are explained in
``tb/README.rst``. ``timc_tb`` is not changed here. The top's branch count differs from
signoff-timc-3 (355 against 352) because the top's RTL has changed since that run, and the cause of
the 0.3 point drop was not traced further.

The entry in the lane's configuration is needed before the lane's sign-off counts this bench. The
gate-level runs of the sign-off were not made for this change, and neither was the four-state run
of ``timc_tb``. The lane bench ran in the four-state simulator on the RTL only.
