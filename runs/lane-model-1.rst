lane-model-1: the lane's timing views against flat timing
=========================================================

The top's sign-off times each lane through the lane's Liberty view of the corner. ``make
check-lane-model`` times the routed top twice in each mode and corner, once with the lane's routed
netlist and SPEF in every lane (flat) and once with the lane's view, and compares the slack through
every lane pin (``scripts/lane_model.tcl``, tabulated by ``scripts/lane_model.py``). For an input the
flat slack is the worst over the pin's loads inside the lane, so it covers the path from the pin to
the first register and that register's setup or hold against its own clock. For an output it is
the worst over the loads outside, which covers the path from the lane's clock pin through the
register to the pin. The difference is the view's slack less the flat slack, so a positive
difference is a view that is too kind. Both models read the same SDCs, without the flat form of the
tap-update multicycle, so the tap update is timed in one cycle in both.

A view may be too kind by at most the least slack that the top leaves at any lane pin in that mode,
corner and check, read from the view sessions (the margin row below). Had the largest error fallen
on the pin with that least slack, the top would have passed on views and failed flat. A view that
is too strict is listed only.

1. Run
------

The check was run from the work tree on 88c81a1 with four sessions of one thread at a time, flat
first and views after, in 9 s:

::

    make check-lane-model CHECKS_DIR=/var/cache/exp/F-checks timc_FLAT_NETLISTS="build/timc/final.v LANE/final.v" \
      LANE_MODEL_SPEF=LANE/6_final.spef LANE_VIEW_DIR=LANE/views

The top is the routed top of signoff-timc-3, and ``LANE`` holds copies of the routed lane of
signoff-lane-2 (netlist and SPEF, design and flow of 948cfcd). The views in ``LANE/views`` were
written at 13:54 UTC by the corrected abstract step, which hands the extracted parasitics to the
timer, from a rebuild of that lane whose netlist and SPEF are byte-identical to the copies. The
typical view was not compared.

2. Results
----------

The largest difference in size of each port group is given below in ps, with the margin of each
column. The shift sessions gave the same figures within 0.1 ps, except acc_data setup (-1.13 at SS
and +21.88 at FF).

.. list-table::
   :header-rows: 1

   * - Group
     - func SS setup
     - func SS hold
     - func FF setup
     - func FF hold
     - Pins
   * - win
     - -0.07
     - +0.06
     - -0.06
     - -0.06
     - 452
   * - out
     - -1.72
     - +1.22
     - -0.63
     - +0.74
     - 116
   * - coef
     - -0.06
     - +0.04
     - -0.04
     - -0.05
     - 272
   * - rep
     - +63.71
     - +0.12
     - +21.57
     - +0.05
     - 208
   * - acc_tap
     - -0.77
     - +0.19
     - -0.17
     - +0.08
     - 12
   * - acc_data
     - -1.50
     - -22.91
     - -0.51
     - -0.22
     - 208
   * - scan
     - -4.09
     - +3.62
     - -3.43
     - +2.98
     - 16
   * - rst
     - -0.03
     - +0.03
     - -0.04
     - -0.04
     - 12
   * - all
     - +63.71
     - -22.91
     - +21.57
     - +2.98
     - 1,296
   * - margin
     - 21.17
     - 127.41
     - 234.08
     - 55.67
     -

The shift margins are 5,255.38 and 5,466.55 ps for setup and 79.68 and 33.09 ps for hold, at SS and
FF. The four lanes agree closely. Over both modes, corners and checks, the largest difference of each
lane is given below, in ps.

.. list-table::
   :header-rows: 1

   * - Group
     - u_lane0
     - u_lane1
     - u_lane2
     - u_lane3
   * - rep
     - +63.70
     - +63.71
     - +62.63
     - +62.64
   * - acc_data
     - -1.38
     - -22.91
     - +21.20
     - -1.50
   * - scan
     - -4.09
     - -3.63
     - -3.44
     - +2.34
   * - out
     - -1.28
     - -1.72
     - -1.39
     - -1.25
   * - all
     - +63.70
     - +63.71
     - +62.63
     - +62.64

The other groups stay within 0.8 ps in every lane. 10,368 slacks were compared on 1,296 pins, and no
pin was timed in one model only.

3. Verdict and diagnosis
------------------------

The check fails. In func SS setup ten slacks of the rep group are over the margin of 21.17 ps, the
largest being ``u_lane1/rep_residual[24]``:

::

    FAIL  lane-model/func/slow/setup  u_lane1/rep_residual[24]: the view gives 63.71 ps more slack than
          flat timing (flat 862.16, view 925.87), more than the least slack at a lane pin, 21.17 ps

In func setup, 83 rep slacks are more than 5 ps too kind at SS and 48 at FF, on ``rep_residual``,
``rep_sign`` and ``rep_phase``. All of them run into the correlator's accumulators. On the worst path
the view's setup constraint is 659.28 ps, while the flat path gives 722.99 ps (773.62 ps from the pin
to ``u_correlator.accumulator[0][6][18]``, 20.05 ps of setup, less 70.68 ps of clock from the lane's
clk_half pin to that register). The path crosses full adders whose ``CON`` output drives ``SN``
inside the cell, one of them with a slew of 166 ps in the flat design, and such ``CON`` pins are among
the drivers without parasitics in the lane's SPEF (flat-1). The
view sessions also warn that the model cannot know that ``rep_phase[0]`` and ``rep_phase[1]`` switch
as one (``STA-3792``). Neither has been shown to cause the difference, so the cause is open.

The error does not reach a failing path. The rep pins keep at least +496.42 ps of flat setup slack
at SS and +1,176.20 ps at FF, and the flat check judges those paths directly (flat-2). The lanes'
5% derate does not cover it, since 5% of the 773.62 ps inside the lane is 38.7 ps.

4. Seen to fail
---------------

The check was run once more on the views written before the correction (10:43 UTC, no wire delay)
with the same netlists, and failed with 95 slacks over the margin. The largest differences of the
two runs are compared below, in ps.

.. list-table::
   :header-rows: 1

   * - Figure
     - Views before the correction
     - Views of this run
   * - Most too kind, SS
     - +179.60 (``u_lane0/rst_qtr_n``, shift setup)
     - +63.71 (``u_lane1/rep_residual[24]``)
   * - Most too strict, SS
     - -148.05 (``u_lane0/coef_data[28]``, func hold)
     - -22.91 (``u_lane1/acc_data[25]``, func hold)
   * - Largest in size, FF
     - +94.55 (rst, func setup)
     - +21.88 (acc_data, shift setup)
   * - Slacks over the margin
     - 95
     - 10

5. Not done
-----------

The typical view, the lane on its own against its views, and a sign-off run of the top on the
corrected views were not run. The views and netlist in ``build/lane`` after the rebuild at 14:02 UTC
belong to a changed lane and were not compared. The cause of the rep difference is open.
