timc-hold-1: the flow's hold figures against sign-off's
========================================================

signoff-timc-3 passed with shift hold at FF of +2.4 ps at the top, from input ``in_data[6]`` into
``u_distributor.input_data[6]``, although the routed hold ECO aims at 10 ps and had not listed that
input. The flow's timing of that path was traced step by step against the sign-off's on the same
routed database (``build/timc`` of signoff-timc-3), in sessions of one mode and one corner.

1. Findings
-----------

The path was timed four ways. The capture clock arrived at 355.2 ps in every session that had the
extracted wires.

.. list-table::
   :header-rows: 1

   * - Session
     - Net load after ``rebuffer405``
     - Reference arrival
     - Slack
   * - the ECO's session (router's extraction, as run)
     - 0.48 fF
     - 225.6 ps
     - +17.9 ps
   * - router, its extraction read back from a SPEF
     - 3.44 fF
     - 320.5 ps
     - +7.5 ps
   * - router, the sign-off's SPEF
     - 3.09 fF
     - 322.4 ps
     - +7.6 ps
   * - sign-off (signoff-timc-3)
     - 3.09 fF
     - 317.1 ps
     - +2.4 ps

Three causes add up:

- The router's extraction fills its database but hands its timer nothing, so the ECO, the flow's
  routed reports and the views of both levels were timed with pin loads alone. The lane's views were
  up to 180 ps optimistic at its boundary against flat timing (lane-model-1).
- The router's extraction reads about 10% more capacitance than openroad's with the platform's
  rules and via resistances, which is what sign-off extracts. openroad's SPEF of the routed DEF equals
  the sign-off's byte for byte, apart from its date.
- The port budget's reference register (``at_mean_arrival``, nearest the clock's mean arrival) is
  picked in each tool's own timer. On this layout the two picks were 5.3 ps apart. On a later trial
  whose obs tree was delayed, no register stood near the mean and the picks were 17 ps apart.

A fourth fault was found while the ECO was rebuilt: a router session that holds both modes timed
some scan inputs tens of ps apart from sign-off, and without defined corners it drops its
functional scene once the modes are named, so the old ECO had timed shift alone.

2. Fix
------

- Every step that times a routed layout writes the extracted SPEF and reads it back (views, routed
  reports, the clock check's fallback).
- The hold ECO runs at both levels, in rounds of one mode and one corner. Each round writes the DEF,
  has openroad extract it with the sign-off's rules, and times that SPEF with the mode's SDCs as
  sign-off reads them. An input under the aim gets a chain of buffers sized to its miss and bounded
  by its setup slack. The aim is 10 ps, and at inputs fed from a port 3 ps more plus twice the
  distance of the router's reference pick from the mean.
- Check rounds at both corners in both modes end the ECO and report the worst hold and setup.

3. Result
---------

On the trial top of the ring delay chain (run timc-clocks-2), rounds of the new ECO's check, timing
that layout only, and a sign-off timing run of the same layout gave:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Flow check round, worst hold
     - Sign-off, worst hold
   * - shift, FF
     - +10.0 ps (``u_regs.response_data[7]``, scan input)
     - +10.04 ps, same endpoint
   * - func, FF
     - +10.0 ps, same endpoint
     - +10.04 ps, same endpoint
   * - shift, SS
     - +19.2 ps (``obs_data[36]`` into ``u_capture.u_obs_capture.data_port[36]``)
     - +19.0 ps, same path

The router's and the sign-off's reference picks of scan_clk at FF on that layout were 0.05 ps apart.
Output ports still differ: the check round read setup at ``scan_out[2]`` at FF as +224.1 ps where
sign-off read +241.5 ps, a difference of the output budget's reference pick that the ECO, which
mends hold at inputs only, does not use. The final figures of both levels are those of the release
run.
