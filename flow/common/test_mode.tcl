# =============================================================================
# test_mode.tcl  Scan shift constraints as a second timing mode
# =============================================================================

# In shift one test clock drives every tree, so paths between domains that
# the functional constraints leave asynchronous get a hold check, as the
# functional D inputs are still timed. The shift SDC is read as a mode of its
# own with a scene at each loaded corner, so that repair meets both modes at
# once. The functional SDC is read again first, because the first named mode
# takes the place of the default one and drops its constraints.
if {[info exists ::env(LEVEL_TEST_SDC)] && $::env(LEVEL_TEST_SDC) ne ""} {
    read_sdc -mode func $::env(LEVEL_SDC)
    set_mode func
    set_propagated_clock [all_clocks]

    set_mode shift
    if {[info exists ::env(CORNERS)]} {
        foreach corner $::env(CORNERS) {
            set libs $::env([string toupper $corner]_LIB_FILES)
            define_scene shift_$corner -mode shift -liberty $libs
        }
    } else {
        define_scene shift -mode shift -liberty $::env(LIBS)
    }
    read_sdc -mode shift $::env(LEVEL_TEST_SDC)
    set_mode shift
    set_propagated_clock [all_clocks]
    set_mode func
    utl::info FLW 853 "test mode: $::env(LEVEL_TEST_SDC) read as mode shift"
}
