grade-levels-1: each grade level against the flat design on the same endpoints
===============================================================================

The plan's fix for review finding G-1 asks for a record that compares each level's slack with flat
slack on the same paths. This run times the grade's lane alone, the grade's top on the lane's
timing views and the flat grade design (the top with all four lanes linked and their parasitics),
at clk_dac 888 ps in ``func`` and ``shift``, at SS and FF, and compares them endpoint by endpoint.

It was made with ``make grade-levels BUILD=...`` from the work tree of commit 025f13d (whose only
changes on the release commit 39968e7 are this target and its scripts), on the layouts of the
clean rebuild release-6 (``lane_9gs`` and ``timc_9gs`` final DEFs, SPEFs and timing views), in
sessions of one thread, two at a time, in 16.4 minutes. Its report is
``build/grade-levels/report.txt``; the excerpts below are copied from it.

The sessions are:

- ``lane_9gs``, ``timc_9gs``: each level in openroad on an extraction of its layout made as
  sign-off makes it (``scripts/routed_extract.tcl``);
- ``lane_9gs_flow``, ``timc_9gs_flow``: the same on the router's own SPEF;
- ``lane_9gs_timer``, ``timc_9gs_timer``: the sign-off-like extraction in the place-and-route
  tool's timer, the timer of the flat check;
- ``flat_9gs``: the flat design on the router's SPEFs, as the own flat check times it;
- ``flat_9gs_rc``: the flat design on the sign-off-like extractions.

A lane endpoint is compared with the worst of the four lanes in the flat design. A lane port is
compared with the slack through that lane's pin in the flat design, and a top endpoint at a lane's
pin with the flat slack through the same pin. Every endpoint of both levels was found in the flat
design (3,915 in the lane, 10,811 setup and 10,799 hold endpoints in the top in ``func``).

The comparison was seen to fail on bad inputs: with the last line of one session's endpoint table
removed, and with one table deleted, it printed ``FAULT`` and exited with status 1.

1. Worst slack
--------------

Worst slack in ps of each session, over all path groups (no endpoint fails in any session):

.. list-table::
   :header-rows: 1

   * - Session
     - func SS setup
     - func FF hold
     - shift SS setup
     - shift FF hold
   * - lane_9gs
     - +95.0
     - +12.7
     - +1,438.4
     - +12.7
   * - lane_9gs_timer
     - +91.5
     - +12.7
     - +1,412.5
     - +12.7
   * - timc_9gs
     - +51.2
     - +12.0
     - +5,049.5
     - +12.0
   * - timc_9gs_timer
     - +24.8
     - +12.0
     - +4,998.0
     - +12.0
   * - flat_9gs
     - +27.3
     - +9.0
     - +4,989.7
     - +9.0
   * - flat_9gs_rc
     - +30.0
     - +8.2
     - +4,998.0
     - +8.2

``lane_9gs`` and ``timc_9gs`` equal sign-off's figures (lane +95.0 and +12.7; top +51.2, +12.0,
+5,049.5 and +12.0). ``flat_9gs`` equals the own flat check (checks-9gs-3: +27.3 ps setup, +9.0 ps
hold). The whole table of every path group, mode and corner is in the report.

2. Setup, func, SS
------------------

Worst endpoints of the flat design, with their slack in their own level (``flat_9gs`` against
``lane_9gs`` and ``timc_9gs``):

::

    endpoint                                         group       flat   level  alone   gap
    scan_out[2]                                      scan ports  +27.3  top    +51.2   -23.9
    scan_out[0]                                      scan ports  +51.1  top    +77.8   -26.7
    scan_out[1]                                      scan ports  +54.3  top    +96.0   -41.7
    scan_out[11]                                     scan ports  +58.8  top    +99.4   -40.6
    u_lane0/u_fir.g_phase[0].stage1[106]$_DFF_P_/SI  scan ports  +85.3  lane   +164.0  -78.7
    u_lane3/u_fir.g_phase[0].rounded[16]$_DFF_P_/D   clk_dac     +88.4  lane   +101.5  -13.0
    u_lane3/u_fir.g_phase[1].rounded[16]$_DFF_P_/D   clk_dac     +92.9  lane   +99.3   -6.4

The largest gap of each group (flat minus level; negative where flat is worse):

::

    lane: clk_dac -19.9, clk_half -3.5, clk_qtr -14.3, cross-ratio -24.9 (at +1,440.1),
          input groups +88.7 to +282.2 (flat better), output out_* -70.3 (out_valid, +242.0 to +171.6),
          scan ports -150.6 (scan_out[0], +177.9 to +27.3)
    top:  clk_dac -11.5, clk_half -29.2, clk_qtr -36.8, cross-ratio -15.8, input in_* -4.6,
          output dac_* -23.3, observation -6.6, ring -17.9, scan ports -41.7

What the figures show:

- **The worst flat path is a top scan-out port** (+27.3 ps), fed from lane 1's last scan flop. On
  the lane's views the top reads +51.2 ps in openroad and +24.8 ps in the place-and-route tool's
  timer, on the same extraction. The two timers place the port budget's reference apart on the
  views: a capture at 315.9 ps in openroad, and at 267.3 ps with 19.8 ps of clock reconvergence
  credit in the other timer, which also gives 267.4 ps in the flat design. In that timer the top on
  the views is never kinder than flat: the largest gap of every group is +0.0 against
  ``flat_9gs_rc``. Sign-off's figure is openroad's (+51.2 ps), so **sign-off reads the top's scan
  and DAC ports up to 41.7 ps kinder than flat timing**. The flat check closes them at +27.3 ps.
- **Inside the lanes, flat is up to 19.9 ps worse on clk_dac** than the lane alone. The FIR's
  rounding registers are at +99.3 and +101.5 ps alone and +92.9 and +88.4 ps flat. The cause is
  the lanes' clock arrivals at the top, which the lane alone does not see. The gap stays under the
  lane's setup repair aim of 60 ps (lane9gs-2).
- **The lane's port budgets are conservative for its inputs** (flat 88 to 282 ps better). Its
  scan-out and ``out_valid`` budgets are not: those paths end at the top's registers or ports, and
  flat timing judges them there.

3. Hold, func, FF
-----------------

Worst endpoints of the flat design:

::

    endpoint                                         group        flat  level  alone  gap
    u_lane3/u_coefficients.active[65]$_SDFF_PP0_/D   cross-ratio  +9.0  lane   +23.5  -14.6
    u_lane2/u_coefficients.active[65]$_SDFF_PP0_/D   cross-ratio  +9.1  lane   +23.5  -14.4
    u_lane3/u_coefficients.active[60]$_SDFF_PP0_/D   cross-ratio  +9.4  lane   +24.3  -14.8

The largest gap of each group:

::

    lane: clk_dac -11.4, clk_half -6.5, clk_qtr -0.0, cross-ratio -14.9, input rst_* -14.1,
          output out_* -4.2, other input and output groups flat better (+3.0 to +93.9)
    top:  clk_dac -11.2, clk_half -7.4, clk_qtr -9.8, cross-ratio -4.2, input in_* -2.0,
          output dac_* -13.9, observation -2.2, ring -8.4, scan ports -32.2 (at +105.9)

- **The worst flat hold is the coefficient swap inside the lanes** (shadow to active, clk_qtr
  launch and clk_dac capture): +9.0 ps flat against +23.5 ps alone. The offset between clk_qtr and
  clk_dac at the lanes' pins, which the lane alone does not see, takes 14.9 ps. Release 1.1 had
  +6.7 ps flat at the same registers (checks-eco1-1).
- **The top's worst hold endpoints agree with flat within 0.8 ps.**

4. Shift
--------

Flat setup at SS is +4,989.7 ps and flat hold at FF +9.0 ps. The largest gaps are -67.2 ps at
``ring_out_data[2]`` (setup, top at +5,237.4), -215.2 ps at the lane's ``scan_out[0]`` (setup, at
+5,517.9) and -14.9 ps at the same coefficient swap as in ``func`` (hold, +24.4 to +9.5).

5. Outcome for G-1
------------------

Flat timing closes the grade in both modes at SS and FF: +27.3 ps setup and +9.0 ps hold in
``func``, +4,989.7 ps setup and +9.0 ps hold in ``shift``. The levels' own figures are kinder than
flat by at most 19.9 ps (setup) and 14.9 ps (hold) inside the lanes, and by at most 41.7 ps
(setup) at the top's scan-out ports in openroad and sign-off. Both stay within the slack that each
level left. The gap at the top's ports comes from where each timer places the port budget's
reference on the views, not from the layout. It is listed as a weakness of sign-off's top figure
and not as a miss.
