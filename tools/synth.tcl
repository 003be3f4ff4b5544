# =============================================================================
# synth.tcl  Synthesis of one level with gatesyn
# =============================================================================
# Run as: gatesyn tools/synth.tcl, with the settings in the environment
# (SYNTH_TOP, SYNTH_FILES, SYNTH_SDC, SYNTH_LIBS, SYNTH_DONT_USE,
# SYNTH_BLACKBOXES, SYNTH_OUT, SYNTH_THREADS). tools/flow.mk sets them.

set out $env(SYNTH_OUT)
file mkdir $out

set_thread_count $env(SYNTH_THREADS)

# -----------------------------------------------------------------------------
# Libraries
# -----------------------------------------------------------------------------
foreach lib $env(SYNTH_LIBS) {
    read_liberty $lib
}
set_dont_use $env(SYNTH_DONT_USE)

# -----------------------------------------------------------------------------
# Rules
# -----------------------------------------------------------------------------
# Registers pair by name with the RTL's, so that sign-off's register checks
# and the equivalence proof can follow them, and none holds its complement.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# -----------------------------------------------------------------------------
# Design
# -----------------------------------------------------------------------------
set boxes {}
foreach box $env(SYNTH_BLACKBOXES) {
    lappend boxes -blackbox $box
}
read_rtl -top $env(SYNTH_TOP) {*}$boxes {*}$env(SYNTH_FILES)
link_design

read_sdc -read_dir /opt/signoff $env(SYNTH_SDC)

# Clock gates are instantiated in the RTL and stay as written.
set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
if {[llength $gates]} {
    set_dont_touch $gates
}

# -----------------------------------------------------------------------------
# Build
# -----------------------------------------------------------------------------
synthesize -effort medium -stages $out/stages

report_results             > $out/results.txt
report_cell_usage          > $out/cells.txt
report_checks -path_count 20 -format end > $out/paths.txt
report_estimate            > $out/estimate.txt

write_netlist $out/synth.v
