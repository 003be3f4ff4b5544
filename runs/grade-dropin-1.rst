grade-dropin-1: the drop-in checks on a moved pin
=================================================

The grade is a drop-in for release 1.1, which two checks hold: sign-off's ``[frozen]`` table with
``keep = ["outline", "pins", "pin_order"]`` against the release 1.1 layouts, in
``signoff/lane_9gs.toml`` and ``signoff/timc_9gs.toml``, and the own check ``drop-in``
(``scripts/drop_in.py``), which compares the outline, every pin's place, layer and shape, the pin
order along each edge, the macros' places and orientations and the supply pins and nets. Both
were run once on a bad input: a copy of the grade lane's final DEF (lane9gs-2) with ``win_data[0]``
moved one M4 track, 48 nm, to the north.

::

    $ sed '31440s/FIXED ( 42 42396 ) N/FIXED ( 42 42444 ) N/' build/lane_9gs/final.def \
        > build/checks-9gs/drop_in/moved_pin.def

The own check failed on it with exit status 1, and passed on the real layout:

::

    FAIL  drop-in/drop_in/pins           win_data[0]: at (0.042, 42.444) um N on M4, 1 shapes,
                                         reference (0.042, 42.396) um N on M4, 1 shapes
    1 difference

Sign-off's frozen check was run on the same copy, through a copy of ``signoff/lane_9gs.toml`` whose
``def`` names it (``signoff run ... --only frozen``), and failed:

::

    FAIL  frozen       2 of 3 items passed, 20 s
            fail pins: 1 changes: win_data[0] (was M4 0.0 42.384 0.084 42.408, is M4 0.0 42.432
            0.084 42.456)

On the grade's own layouts the frozen check passed 3 of 3 items at both levels (signoff-lane9gs-1,
signoff-timc9gs-2), and the drop-in check passed at both levels (checks-9gs-3): the lane's 329 pins
and the top's 342, their order, the top's eight SRAMs and four lanes at the same places and
orientations, the supply pins and the grid's 1,638 wires and vias on M8 and M9. The copies were made in the build folder and are not kept.
