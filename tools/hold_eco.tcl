# =============================================================================
# hold_eco.tcl  Hold buffers on a routed level with laypnr
# =============================================================================
# Settings come from the environment: LIBS (one corner's), DESIGN_DB,
# DESIGN_SDC, LEVEL_SDC and LEVEL_TEST_SDC (the same functional SDC and the
# shift SDC), ECO_HOLD_MARGIN and ECO_FILL_CELLS. The stock flow repairs with
# both corners loaded and stops its rounds on checks that no buffer mends,
# so a few register inputs can still miss hold in a session of one corner,
# as sign-off times it. Each such input gets one buffer, and laypnr's
# follow_edits places it, routes the changed nets and extracts again.
# Clock-gating checks are left, and the database is written back.

foreach lib $env(LIBS) {
    read_liberty $lib
}
read_db $env(DESIGN_DB)

set ::clock_tree_built 1
read_sdc $env(DESIGN_SDC)
set_propagated_clock [all_clocks]
source [file dirname [file normalize [info script]]]/../flow/common/test_mode.tcl
source $env(FLOW_HOME)/platforms/asap7/setRC.tcl
set rules [list -exact -ext_model_file $env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules]
extract_parasitics {*}$rules

# Register inputs under the margin
set register_inputs {}
foreach pin [all_registers -data_pins] {
    dict set register_inputs [get_full_name $pin] 1
}
set ends {}
foreach path [find_timing_paths -path_delay min -slack_max $env(ECO_HOLD_MARGIN) \
                  -group_path_count 1000 -endpoint_path_count 1] {
    set name [get_full_name [get_property $path endpoint]]
    if {[dict exists $register_inputs $name]} {
        lappend ends $name
        utl::info ECO 1 [format "hold %.1f ps at %s" [get_property $path slack] $name]
    }
}

# Buffers and incremental route
follow_edits -detailed -extract_args $rules
foreach name $ends {
    insert_buffer -load_pins [get_pins $name] -buffer_cell BUFx2_ASAP7_75t_R \
        -buffer_name hold_eco -net_name hold_eco
}
set result [follow_edits -detailed -extract_args $rules]
global_route -end_incremental
utl::info ECO 2 "[llength $ends] hold buffers, $result"

# follow_edits takes the fillers out, so the rows are filled again.
filler_placement $env(ECO_FILL_CELLS)
check_placement

write_db $env(DESIGN_DB)
