flat-1: first flat timing across the hierarchy
==============================================

``make check-flat`` times the whole design flat. The top's routed netlist is linked with the lane's
routed netlist inside each of the four lane instances, each copy reads the lane's SPEF at its own
path, and the top reads its own SPEF. The functional and shift constraints are timed at SS and FF,
one session each (``scripts/flat_timing.tcl``), and ``scripts/flat_report.py`` judges the four
tables. Each endpoint counts once, with its worst path, in one region: inside a lane, across a lane's
boundary, in the top, or at a top port.

Paths between registers are judged. Port paths are listed and not judged, because the port budgets
count from the register nearest the mean clock arrival, which the timer picks among the lanes'
registers in the flat design, so the reference is not that of the top's own constraints. Sign-off
judges the port budgets at each level. The tap-update multicycle of the top's constraints (lines
133 and 134) names the lanes' ``acc_data`` pins, which are no startpoints in the flat design, so
the timer drops it and times those paths in a single cycle, which is stricter. Both are listed by
the report.

1. Results
----------

The check was run on the layouts of timc-shift-1 (lane final.v and SPEF, top final.v and SPEF,
93,672 cells), after the top was rebuilt with its leaf fix. 636 drivers have no parasitics, all of
them outputs that drive nothing (the full adders' CON pins among them), and none is partly
annotated. The worst slack of each region is listed below, in ps.

.. list-table::
   :header-rows: 1

   * - Mode, corner, check
     - Inside a lane
     - Across a boundary
     - Top
     - Ports (not judged)
   * - func SS setup
     - +100.9
     - +48.2
     - +107.4
     - +24.5
   * - func SS hold
     - +40.0
     - +157.0
     - +38.3
     - +44.8
   * - func FF setup
     - +530.7
     - +541.1
     - +456.4
     - +226.1
   * - func FF hold
     - +13.5
     - +56.5
     - +12.7
     - +11.2
   * - shift SS hold
     - +40.0
     - +157.0
     - +38.3
     - +12.3
   * - shift FF hold
     - +13.5
     - +56.5
     - +12.7
     - +4.2

Shift setup is over 5 ns everywhere. On the first rebuild of timc-shift-1, before the leaf fix,
the check passed between registers as well (func SS setup +46.2 ps across a boundary), and one port
path was at -14.1 ps (``u_lane0`` chain end to ``scan_out[1]``, func SS), where the flat reference
pin was a lane register about 25 ps later than the top's own mean. With the previous flow (layouts as in
timc-routed-1) shift hold failed flat by -52.8 ps at SS (119 endpoints) and -60.9 ps at FF (173),
all on functional inputs fed from the ring bridge and the observation ports.

2. Seen to fail
---------------

The check was run on bad inputs, each of which failed it:

.. list-table::
   :header-rows: 1

   * - Input
     - Result
   * - Lane SPEF path that does not exist
     - all four sessions FAIL, ``input block_spef missing``
   * - clk_dac at 800 ps in a copy of the functional SDC
     - FAIL, func SS setup -360.0 ps between registers (1,709 endpoints), func FF -143.6 ps
   * - Lane netlist not read
     - FAIL, four lanes unlinked and 1,252 drivers partly annotated
   * - SDC with an unknown command
     - FAIL, the session ended with status 1 and its error line
   * - Session time of 1 s
     - FAIL, every session timed out
   * - A junk line added to a table
     - FAIL, unparsed line
   * - Previous flow's layouts (before timc-shift-1)
     - FAIL, shift hold as in section 1

The second row was run again after port paths were taken out of the judgement; the others were
run before, when the check judged every endpoint, and fail on grounds that this did not change.
