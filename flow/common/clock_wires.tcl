# =============================================================================
# clock_wires.tcl  Clock wire estimate on the tree's routing layer
# =============================================================================

# The platform prices clock wires at about 51 ohm/um, where the tree is
# routed on M5 at about 19, which would build deeper trees than needed.
set_wire_rc -clock -layer M5
