timc9gs-2: the grade's top with its hold rounds, and the chain's first link
===========================================================================

Run timc9gs-1 was repeated with ``make final-timc_9gs THREADS=8`` and the clk_ring exceptions
named as endpoints, with no change during the run. Its hold rounds ran as planned. The slow shift
round put 190 buffers on the 65 ``obs_data`` inputs, which closed their hold (the check round left
none under the aim).

The check round at SS in the functional mode then timed one setup miss:

::

    slow_func_check: [INFO ECO-0007] worst setup -0.3 ps at u_engine.master[7][5][14]$_SDFFE_PP0P_/SI

The path is the first link of a chain, from ``scan_in[10]`` into an engine register on clk_qtr. In
the functional mode the chain ports are timed on clk_dac with 500 ps outside, so the link has one
clk_dac period less 500 ps, and the input's hold buffers for shift take most of it:

::

     500.00 3475.56 v input external delay
       4.59 3480.15 v scan_in[10] (in)
      42.90 3542.31 v hold19602/Y (BUFx4_ASAP7_75t_R)
      31.97 3574.28 v hold19603/Y (BUFx2_ASAP7_75t_R)
      34.67 3677.76 v hold_eco24799/Y (BUFx2_ASAP7_75t_R)
               3677.80   data arrival time
               3682.97   data required time          (openroad, sign-off's extraction: +5.2 ps)

The chain ports carry no function in this mode, and their budget was the project's own choice of
half the 1.0 ns period. It is now half of clk_dac's period at either grade (500 ps at 1.0 ns, 444
ps at 0.888 ns), in ``timc_func.sdc`` and in the grade's sign-off configuration, and run timc9gs-3
was built with it.
