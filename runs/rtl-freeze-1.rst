rtl-freeze-1: RTL freeze
========================

The RTL is frozen with the commit that adds this record. Its last change was commit 7e37e1b, which
reduced the lane FIR as a column bit heap; no file under ``rtl/`` or ``macros/`` has changed since.
From here on an RTL change needs a reason from a report, a review or a failing test, and is recorded
in ``runs/`` with that reason.

1. State at freeze
------------------

The freeze rests on the runs listed below, all on the frozen RTL.

.. list-table::
   :header-rows: 1

   * - Item
     - Result
     - Run
   * - Testbench, nine runs (``workload``, ``mute``, ``bursts``, ``swap``, ``resets``, ``sweep``,
       ``adapt``, ``ring``, ``saturate``) on the RTL in Verilator under sign-off
     - every run ``BENCH PASS``
     - signoff-timc-3
   * - The same runs on the synthesized and final netlists, three random starts and all ones
     - pass at both levels
     - signoff-lane-2, signoff-timc-3
   * - Coverage, lines and branches
     - lane 100 %, 95.5 %; top 98.5 %, 98.3 % (limit 90 %)
     - signoff-lane-2, signoff-timc-3
   * - Mutants, all and control
     - lane 93.3 %, 80 %; top 93.3 %, 95 % (limits 85 %, 70 %)
     - signoff-lane-2, signoff-timc-3
   * - Final netlist against the RTL (rtl) and against the synthesized netlist (equiv)
     - pass at both levels, with scan_en held at 0 and the scan outputs left out
     - signoff-lane-2, signoff-timc-3
   * - Review findings DR-1 to DR-9 and R2-1 to R2-6
     - each has its test or run, named in ``doc/design_review.rst``
     - as named there
   * - Four-state reset simulation
     - no unknown control output after release at either level
     - checks-2
   * - Reference model self-test
     - 19 passed, 0 failed
     - CI, ``python3 model/self_test.py``

Three mutants of the top (two of all modules, one of control logic) and six of the lane (two and
four) survive, the same as in signoff-timc-1 and signoff-lane-1, and ``tb/README.rst`` gives the
reason for each. They were judged not observable at the ports, and no design change was made
for them.

2. Continuous integration
-------------------------

From this freeze CI also runs the sign-off command's coverage check on both levels, beside lock,
design, bench and mutants (``make ci``).
