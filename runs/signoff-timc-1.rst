signoff-timc-1: first full sign-off of the top
==============================================

The sign-off command was run in full on the routed top of timc-routed-1 (``signoff run
signoff/timc.toml``), after the lane's run signoff-lane-1 had passed on the same lane GDS. It took 28
minutes on 12 cores and ended as below.

::

    SIGNOFF FAIL timc (not signed off): 24 passed; failed: equiv, rtl, structure, crossings,
    slack, record; not applicable: frozen, antenna, rebuilt, faults

1. Failures
-----------

The failing items are listed below with their lines from the report.

``structure`` and ``equiv``, ``rtl`` macros::

    fail drivers: 1 nets with drivers that can fight not listed under [[allow]] what = "drivers":
    scan_out[8]
    fail macros: 1 of 1854 macro inputs differ from the synthesised netlist:
    u_capture.u_reference_even.u_macro/wd_in[112]

The RTL ties ``scan_out[8]`` low, and synthesis drove an unused data bit of the even reference SRAM
from the same tie net, which carried the port's name. The stitcher moved the port to the chain's
last flop but left the net's name, and the netlist written from the layout joined that net to the
port again, with the tie and the chain both driving it. The stitcher now renames such a net (commit
after this run). The top was not rebuilt in this session.

``rtl`` registers::

    error registers: 48 of 4505 registers' next states are undecided, with differences elsewhere:
    u_capture.u_replay.group_level_stage[10], ...

This was not traced. It is judged again once the SRAM input above is mended.

``crossings``::

    fail unlisted/func: 3926 crossings with no [[crossing]] entry: ... u_capture.u_obs_capture.
    done_discarded (clk_obs) to u_capture.step[8], u_regs.response_data[9] to u_ring.send_data[9]

The ring request and response, the capture's discard flag and a chain end at ``scan_out[11]`` had
no entry. The configuration lists them now as held data qualified by their toggle synchronizers.

``slack``::

    fail hold/shift/FF: -0.060848 ns (at least 0), u_ring.request_data[8]$_DFFE_PP_/QN to
    u_regs.lag_margin[8]$_SDFFE_PP0P_/D; 183 of 10631 endpoints miss, by 4.689 ns in all

In shift mode one scan_clk drives the clk_ring and clk_qtr branches, so the functional paths between
them are timed for hold across the two trees. The flow repairs hold with the functional constraints
only, where these paths are bounded crossings with no hold check. The flow must also repair hold
with the shift constraints.

``record`` fails because the top has no row in ``runs/signoff.csv`` yet.

2. Figures
----------

The main figures of the run are listed below. They rest on the lane's timing views and the SRAMs'
typical-only views, so they are estimates.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, func at SS and FF, shift at SS
     - +69.6, +211.8, +4,963.3 ps
   * - Hold slack, func at SS and FF
     - +33.3, +12.1 ps
   * - Hold slack, shift at SS and FF
     - -52.2, -60.8 ps
   * - Clock latency, skew, port skew, clock slew at TT
     - 484.9 ps, 176.4 ps, 121.6 ps, 59.5 ps (limit 60)
   * - Power on the workload (TT), static drop
     - 43.0 mW, 1.44 % (limit 2.5 %)
   * - Router and DRC violations
     - 0 and 0 (deck on 106 of 528 windows)
   * - Coverage, lines and branches
     - 98.5 %, 98.3 %
   * - Mutants, all and control
     - 93.3 %, 95.0 %
   * - Cells of every level, placed cells of the top, utilization
     - 70,871, 37,342, 54.8 %

The clock latency and skew in this table are sign-off's own figures over the top's registers and the
lanes' clock pins; the own check of run checks-1 gives the latency at the top's flops.
