# =============================================================================
# timc_views.sdc  Derate of the lanes' timing views, every mode
# =============================================================================
# Read after the mode's SDCs wherever the lanes are timed through their
# Liberty views, as sign-off times the top. Not read by the flow, nor by the
# flat design, which links the lanes from their netlist.

# A lane's view gives its setup and hold checks without the 5% late derate
# that flat timing puts on the lane's own cells and wires, which left the rep
# inputs' setup up to 35.8 ps kinder on the views than flat (run checks-3).
# A view's checks take that derate here.
set_timing_derate -late 1.05 -cell_check [get_lib_cells */timc_lane]
