checks-3: the project's own checks on the rebuilt layouts
=========================================================

``make checks`` and ``make report RUN=checks-3`` were run on the layouts of signoff-lane-3 and
signoff-timc-5, after both sign-off runs. Nine checks passed and one failed:

::

    PASS  floorplan
    PASS  slvt
    PASS  clocks
    PASS  flat
    FAIL  lane-model
    PASS  scan-lane
    PASS  scan-timc
    PASS  reset-lane
    PASS  reset-timc
    PASS  power
    9 passed, 1 failed

In this run the lane-model check's flat sessions read the top's SDCs alone, so the flat design lost
the tap-update multicycle and every ``acc_data`` pin differed by a clk_half period. Its flat
sessions now read the flat design's own exceptions as the flat check does, and the check was run
again on the same layouts (``make check-lane-model``). It still fails, on the rep inputs: the views
are up to 35.8 ps too kind in setup at SS, against 26.6 ps of least slack at a lane pin, on paths
with at least +629.6 ps of flat slack. That miss is listed in ``signoff/pending`` and described in
``doc/integration.rst``, section 11.

1. Flat timing
--------------

Every endpoint of the flat design is judged; the port budgets count from the top's own registers.
Slack is in ps.

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup, all endpoints
     - Hold, all endpoints
     - Hold at ports
     - Tap update with the multicycle, without it
   * - func, SS
     - +27.4 (``scan_out[0]``)
     - +29.6
     - +69.3
     - +745.2, -1,254.8 (273 endpoints)
   * - func, FF
     - +215.5
     - +6.8 (inside lane 0)
     - +28.1
     - +2,189.6, +189.6
   * - shift, SS
     - +5,089.7
     - +24.5
     - +27.1
     - not applied
   * - shift, FF
     - +5,425.3
     - +6.8 (inside lane 0)
     - +13.1
     - not applied

The thinnest hold lies inside the lanes, from the clk_qtr shadow coefficients to the clk_dac active
ones: +6.8 ps at FF, against +13.6 ps in the lane's own sign-off. The top delivers clk_qtr and
clk_half to the lanes' pins 12 to 14 ps before clk_dac, and the lane's own constraints switch its
three clock ports together.

2. Clocks
---------

Insertion and skew at SS (limits 350, 420 and 420 ps and 80 ps skew at the top's flops; 595, 714 and
714 ps and 100 ps at the lanes' flops):

.. list-table::
   :header-rows: 1

   * - Sinks
     - clk_dac
     - clk_half
     - clk_qtr
   * - top's own flops, insertion and skew
     - 344.0, 30.5 ps
     - 327.1, 11.7 ps
     - 336.1, 19.6 ps
   * - lanes' flops from the top's port, insertion
     - 329.4 to 331.2 ps
     - 317.7 to 320.2 ps
     - 314.9 to 316.9 ps
   * - lane alone, from its own ports, insertion and skew
     - 167.4, 8.9 ps
     - 174.8, 3.3 ps
     - 166.7, 5.2 ps

The largest offset between the three clocks at each lane's flops is 11.1 to 11.5 ps at SS (planned
under 40 ps). The top's clk_dac insertion is 6 ps inside its limit, against 43 ps in checks-2; the
whole tree arrives about 25 to 37 ps later than then, which was not traced further.

3. Other checks
---------------

- SLVT share: 3.65 % of the lane's cells, 4.17 % of the top's, 3.86 % of the whole design (limit
  28 %).
- Muted power: the top's own cells burn 17.9 % of their full load muted (21.3 % in checks-2, and the
  estimate of timc-mute-1 was 17.9 %), one lane 0.6 %, and the whole design 4.0 % (limit 15 %).
- Floorplan: utilization 57.7 % of the lane's core, channels 11.88, 11.90 and 11.88 um, both levels'
  pins, layers, macros and chains as planned.
- Scan shift passes through all 12 chains; the four-state reset simulation passes at both levels.
