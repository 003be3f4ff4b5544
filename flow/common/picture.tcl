# =============================================================================
# picture.tcl  Layout picture of a placed DEF
# =============================================================================
# Settings come from the environment: LEFS, DEF_IN and PICTURE.

foreach lef $env(LEFS) {
    read_lef $lef
}
read_def $env(DEF_IN)

# The display controls need the GUI, which draws no picture offscreen, so the
# supply wires are dropped from this session to show the cells under them.
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        foreach wire [$net getSWires] {
            odb::dbSWire_destroy $wire
        }
    }
}

set width 800
if {[info exists env(PICTURE_WIDTH)]} {
    set width $env(PICTURE_WIDTH)
}
save_image -width $width $env(PICTURE)
