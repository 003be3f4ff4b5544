# =============================================================================
# hold_eco.tcl  Hold buffers on a routed level with laypnr
# =============================================================================
# Settings come from the environment: LIBS (one corner's), DESIGN_DB, SPEF,
# ECO_SDCS (one mode's, as sign-off reads it), ECO_HOLD_MARGIN,
# ECO_PORT_MARGIN and ECO_BUFFER_PS in ps, ECO_MOST (buffers an input may
# take in a round), ECO_FILL_CELLS, ECO_REPORT (a table of what is left under
# the aim), DEF_OUT and ECO_EDIT (0 to time only).
#
# laypnr's extract_parasitics fills the database and hands the timer nothing,
# so the session reads a SPEF that openroad extracted from the routed DEF
# with the sign-off's rules. The stock flow repairs with both corners and
# both modes loaded, and a session that holds two modes times some paths
# tens of ps apart from sign-off, so each round holds one mode and one
# corner, as sign-off times them. Each such input gets a chain of buffers sized
# to its miss, and follow_edits places them, routes the changed nets and
# extracts again.

foreach lib $env(LIBS) {
    read_liberty $lib
}
read_db $env(DESIGN_DB)
read_spef $env(SPEF)

set ::clock_tree_built 1
foreach sdc $env(ECO_SDCS) {
    read_sdc $sdc
}
set_propagated_clock [all_clocks]

# -----------------------------------------------------------------------------
# Endpoints under the aim
# -----------------------------------------------------------------------------
# Inputs fed from a port count from the reference register that the SDC
# helper picks nearest each clock's mean arrival. laypnr and sign-off pick
# it in different timers, and where no register lies near the mean their
# picks can stand on either side of it: 17 ps apart at FF in shift on a
# trial top whose obs tree was delayed. An input's aim is raised by twice
# the distance of laypnr's pick from the mean, plus ECO_PORT_MARGIN.
set margin   $env(ECO_HOLD_MARGIN)
set step     $env(ECO_BUFFER_PS)
set ports    {}
foreach port [all_inputs] {
    dict set ports [get_full_name $port] 1
}
set pick_gap {}
foreach clock [all_clocks] {
    set name  [get_name $clock]
    set words [at_mean_arrival $name]
    if {[llength $words] < 4} {
        continue
    }
    set pin [lindex $words end]
    set gap 0.0
    dict for {scene pins} [::clock_arrival::sinks $name] {
        if {[dict exists $pins $pin]} {
            set gap [expr {max($gap, abs([dict get $pins $pin] - [::clock_arrival::mean $pins]))}]
        }
    }
    dict set pick_gap $name $gap
    utl::info ECO 6 [format "%s: reference %s, %.2f ps from the mean" $name [get_full_name $pin] $gap]
}
proc port_aim {path} {
    global margin pick_gap env
    set gap 0.0
    if {[catch {get_name [get_property $path startpoint_clock]} clock] || ![dict exists $pick_gap $clock]} {
        foreach value [dict values $pick_gap] {
            set gap [expr {max($gap, $value)}]
        }
    } else {
        set gap [dict get $pick_gap $clock]
    }
    return [expr {$margin + $env(ECO_PORT_MARGIN) + 2.0 * $gap}]
}
set widest [expr {$margin + $env(ECO_PORT_MARGIN) + 2.0 * max(0.0, [tcl::mathfunc::max 0.0 {*}[dict values $pick_gap]])}]

set report [open $env(ECO_REPORT) w]
set edits {}
foreach path [find_timing_paths -path_delay min -slack_max $widest \
                  -group_path_count 100000 -endpoint_path_count 1] {
    set end   [get_full_name [get_property $path endpoint]]
    set start [get_full_name [get_property $path startpoint]]
    set slack [get_property $path slack]
    set aim   [expr {[dict exists $ports $start] ? [port_aim $path] : $margin}]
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
    set buffers [expr {min($buffers, $env(ECO_MOST))}]
    if {$buffers > 0} {
        dict set edits $end $buffers
    }
    utl::info ECO 1 [format "hold %.1f ps at %s from %s, aim %.1f" $slack $end $start $aim]
}
close $report

foreach {side kind} {min hold max setup} {
    set worst [lindex [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack] 0]
    if {$worst ne ""} {
        utl::info ECO 7 [format "worst %s %.1f ps at %s" $kind [get_property $worst slack] \
            [get_full_name [get_property $worst endpoint]]]
    }
}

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
