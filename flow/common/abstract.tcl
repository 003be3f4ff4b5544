# =============================================================================
# abstract.tcl  Abstract LEF and one corner's view of a routed level
# =============================================================================
# Settings come from the environment: DESIGN_DB, DESIGN_SDC, LIBS, CORNER,
# LIB_OUT and LEF_OUT. One corner is loaded per session, because a session
# with several gives every view the slow corner's clock-to-output.

foreach lib $env(LIBS) {
    read_liberty $lib
}
read_db $env(DESIGN_DB)

# The SDC has no set_driving_cell, which would add the driver's delay to
# every arc of the model. The routed lane is extracted, with its tree.
set ::clock_tree_built 1
read_sdc $env(DESIGN_SDC)
set_propagated_clock [all_clocks]
# Extraction fills the database only: the timer reads the wires' parasitics
# from the SPEF written here, as the stock flow's final report does. Without
# that step the views held no wire delay at all.
source $env(FLOW_HOME)/platforms/asap7/setRC.tcl
extract_parasitics -ext_model_file $env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
set spef [file rootname $env(LIB_OUT)].spef
write_spef $spef
read_spef $spef

write_timing_model -library_name [current_design]_$env(CORNER) $env(LIB_OUT)

if {$env(LEF_OUT) ne ""} {
    write_abstract_lef -bloat_occupied_layers $env(LEF_OUT)
}
