# =============================================================================
# routed_extract.tcl  Parasitics of a routed level, as sign-off extracts
# =============================================================================
# Run in openroad. Settings come from the environment: LEFS, LIBS, DEF and
# SPEF, the output. The platform's RC script sets the via resistances that the
# extraction reads.

foreach lef $env(LEFS) {
    read_lef $lef
}
foreach lib $env(LIBS) {
    read_liberty $lib
}
read_def $env(DEF)

source $env(FLOW_HOME)/platforms/asap7/setRC.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $env(SPEF)
