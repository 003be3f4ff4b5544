# =============================================================================
# hold_eco.tcl  Hold buffers on a routed level with laypnr
# =============================================================================
# Settings come from the environment: LIBS (one corner's), DESIGN_DB, SPEF,
# DESIGN_SDC, LEVEL_SDC and LEVEL_TEST_SDC (the same functional SDC and the
# shift SDC), ECO_HOLD_MARGIN, ECO_PORT_MARGIN and ECO_BUFFER_PS in ps,
# ECO_FILL_CELLS, ECO_REPORT (a table of what is left under the aim), DEF_OUT
# and ECO_EDIT (0 to time only).
#
# laypnr's extract_parasitics fills the database and hands the timer nothing,
# so the session reads a SPEF that openroad extracted from the routed DEF
# with the sign-off's rules. The stock flow repairs with both corners loaded,
# so a few register inputs can still miss the aim in a session of one
# corner, as sign-off times it. Each such input gets a chain of buffers sized
# to its miss, and follow_edits places them, routes the changed nets and
# extracts again.

foreach lib $env(LIBS) {
    read_liberty $lib
}
read_db $env(DESIGN_DB)
read_spef $env(SPEF)

set ::clock_tree_built 1
read_sdc $env(DESIGN_SDC)
set_propagated_clock [all_clocks]
source [file dirname [file normalize [info script]]]/../flow/common/test_mode.tcl

# -----------------------------------------------------------------------------
# Endpoints under the aim
# -----------------------------------------------------------------------------
# Input ports get more, because laypnr and sign-off pick the port budget's
# reference register from slightly different sets of registers: at FF in
# shift their picks were 5.3 ps apart.
set margin   $env(ECO_HOLD_MARGIN)
set port_aim [expr {$margin + $env(ECO_PORT_MARGIN)}]
set step     $env(ECO_BUFFER_PS)
set ports    {}
foreach port [all_inputs] {
    dict set ports [get_full_name $port] 1
}

set report [open $env(ECO_REPORT) w]
set edits {}
foreach path [find_timing_paths -path_delay min -slack_max $port_aim \
                  -group_path_count 100000 -endpoint_path_count 1] {
    set end   [get_full_name [get_property $path endpoint]]
    set start [get_full_name [get_property $path startpoint]]
    set slack [get_property $path slack]
    set aim   [expr {[dict exists $ports $start] ? $port_aim : $margin}]
    if {$slack >= $aim} {
        continue
    }
    puts $report [format "%s\t%s\t%.2f\t%.1f" $end $start $slack $aim]
    if {[string first / $end] < 0} {
        utl::warn ECO 3 [format "hold %.1f ps at output port %s: no buffer" $slack $end]
        continue
    }
    # Setup bounds the chain: a buffer costs about three steps of setup slack
    # at this corner, which covers its larger delay at the slow corner.
    set buffers [expr {int(ceil(($aim - $slack) / $step))}]
    set late [lindex [find_timing_paths -path_delay max -to [get_pins $end] -group_path_count 1] 0]
    if {$late ne ""} {
        set room [expr {int(floor(([get_property $late slack] - $margin) / (3.0 * $step)))}]
        if {$room < $buffers} {
            utl::warn ECO 5 [format "%s: setup leaves room for %d of %d buffers" $end $room $buffers]
            set buffers [expr {max($room, 0)}]
        }
    }
    if {$buffers > 0} {
        dict set edits $end $buffers
    }
    utl::info ECO 1 [format "hold %.1f ps at %s from %s, aim %.1f" $slack $end $start $aim]
}
close $report

if {!$env(ECO_EDIT)} {
    utl::info ECO 4 "[dict size $edits] register inputs under the aim, timed only"
    exit
}

# -----------------------------------------------------------------------------
# Buffers and incremental route
# -----------------------------------------------------------------------------
set rules [list -exact -ext_model_file $env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules]
follow_edits -detailed -extract_args $rules
set count 0
dict for {name buffers} $edits {
    for {set index 0} {$index < $buffers} {incr index} {
        insert_buffer -load_pins [get_pins $name] -buffer_cell BUFx2_ASAP7_75t_R \
            -buffer_name hold_eco -net_name hold_eco
        incr count
    }
}
set result [follow_edits -detailed -extract_args $rules]
global_route -end_incremental
utl::info ECO 2 "$count hold buffers on [dict size $edits] inputs, $result"

# follow_edits takes the fillers out, so the rows are filled again.
filler_placement $env(ECO_FILL_CELLS)
check_placement

write_db $env(DESIGN_DB)
write_def $env(DEF_OUT)
