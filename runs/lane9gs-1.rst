lane9gs-1: the grade's lane synthesized at 888 ps
=================================================

The first layout of the grade's lane was built with ``make final-lane_9gs THREADS=8`` from the
work tree of commit 5858fa8, with the lane synthesized at the grade's period and release 1.1's
port shares of clk_half and clk_qtr in ps. It was stopped after the clock tree, which decided two
changes.

1. Area of the synthesis
------------------------

Synthesis at 888 ps gave 12,138 cells and 1,859.2 um2, against release 1.1's 11,790 cells and
1,807.4 um2 at 1000 ps, which is 2.9 % more area in an outline that cannot grow. The placed lane
came to 58.3 % and the clocked lane to 60.1 % of its core, against 57.7 % and 58.5 % for 1.1.

2. The accumulator read at clk_qtr
----------------------------------

The clock tree stage left clk_qtr 165 ps short on 52 ends, all on the combinational path from
``acc_tap`` to ``acc_data``:

::

    acc_data[2] (output)                 1175.32 1340.27 -164.96 (VIOLATED)

The lane's constraints gave the top 1000 ps of ``acc_tap``'s input and 2400 ps of ``acc_data``'s
output, which leaves the lane 32 ps of the 3552 ps clk_qtr period after 120 ps of uncertainty, in
place of 480 ps at 1000 ps. The shares of clk_half and clk_qtr were written as halves, quarters
and 60 % of the 1.0 periods, so they are now given as those fractions of the grade's periods.

3. Changes that followed
------------------------

* The lane's synthesis is held to release 1.1's netlist (``lane_9gs_SYNTH_PERIOD`` of 1000 ps),
  and the layout closes the shorter period.
* Setup repair on the placement and after the clock tree first changes threshold voltages alone
  (``LEVEL_VT_FIRST``), which keeps every footprint, and sizes and buffers only what is left.
* The lane's port shares of clk_half and clk_qtr are fractions of their periods.

Run lane9gs-2 was built with these.
