checks-4: the lanes' view derate, the top's sign-off and the own checks again
=============================================================================

checks-3 and release-1 left one own check failing: the lane's timing views were up to 35.78 ps
kinder in setup at SS than flat timing on the rep inputs, against 26.58 ps of least slack at a lane
pin. The figure was close to 5% of the 716 ps that such a path spends inside the lane. A trial
view session with a 5% late check derate on the lane cell brought ``u_lane0/rep_residual[24]`` from
923.83 to 893.87 ps against 888.05 ps flat, which confirmed the cause: a view's setup checks carry
none of the late derate that flat timing puts on the lane's own cells and wires.

A first form put the derate into the top's functional and shift SDCs. The flow then read it too,
synthesis and layout came out different, and the top's clk_dac insertion at SS rose to 351.5 ps
against its 350 ps limit (own clock check), so that form was dropped. The derate now stands in
``constraints/timc_views.sdc``, which sign-off reads after each mode's SDCs and the lane model
check's view sessions read, while the flow and the flat design do not. The top rebuilt from it
gave a DEF identical to that of release-1.

The top's full sign-off on that layout (signoff-timc-6, ``signoff run signoff/timc.toml -j 12
--record``) passed, with figures equal to signoff-timc-5 within the record file's digits (setup at
SS from ``scan_in[2]`` +65.8 ps against +65.9 ps before, the rest unchanged):

::

    SIGNOFF PASS timc: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

``make checks`` on the same layouts:

::

    PASS  floorplan
    PASS  slvt
    PASS  clocks
    PASS  flat
    PASS  lane-model
    PASS  scan-lane
    PASS  scan-timc
    PASS  reset-lane
    PASS  reset-timc
    PASS  power
    10 passed, 0 failed

The views are now at most 5.90 ps too kind (setup at SS, ``u_lane2/rep_residual[24]``) and at most
34.18 ps too strict (setup at SS on the rep inputs). Every other figure of the own checks equals
checks-3. The lane's sign-off was not run again: the lane, its views and its constraints are those of
signoff-lane-3.
