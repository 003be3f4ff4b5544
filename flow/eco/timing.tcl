# =============================================================================
# timing.tcl  Timing and repair of one mode and corner
# =============================================================================
# A path is new when it passes a cell or pin that the ECO added or rewired.
# Repairs touch new paths only, and the start's paths are reported as they
# stand.

foreach lef $env(LEFS) {
    read_lef $lef
}
foreach lib $env(LIBS) {
    read_liberty $lib
}
read_def $env(DEF_IN)
read_spef $env(SPEF)

set ::clock_tree_built 1
foreach sdc $env(SDCS) {
    read_sdc $sdc
}
set_propagated_clock [all_clocks]

set block [ord::get_db_block]

# -----------------------------------------------------------------------------
# Cells and pins of the ECO
# -----------------------------------------------------------------------------
set eco_cells {}
set eco_pins  {}
foreach file $env(ECO_FILES) {
    set handle [open $file]
    foreach line [split [read $handle] \n] {
        lassign $line kind name
        if {$kind eq "cell"} {
            dict set eco_cells $name 1
        } elseif {$kind eq "pin"} {
            dict set eco_pins $name 1
        }
    }
    close $handle
}

set through {}
foreach name [dict keys $eco_cells] {
    lappend through {*}[get_pins -quiet "$name/*"]
}
foreach name [dict keys $eco_pins] {
    lappend through {*}[get_pins -quiet $name]
}

proc new_paths {side slack_max} {
    if {[llength $::through] == 0} {
        return {}
    }
    return [find_timing_paths -path_delay $side -through $::through -slack_max $slack_max \
                -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack]
}

# -----------------------------------------------------------------------------
# Worst paths
# -----------------------------------------------------------------------------
set table [open $env(TABLE) w]
foreach {side kind} {max setup min hold} {
    set worst     [lindex [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack] 0]
    set worst_new [lindex [new_paths $side 1e30] 0]
    foreach {scope path} [list all $worst new $worst_new] {
        if {$path eq ""} {
            puts $table [format "%-5s %-3s %9s" $kind $scope -]
            continue
        }
        puts $table [format "%-5s %-3s %9.1f  %s  from %s" $kind $scope [get_property $path slack] \
            [get_full_name [get_property $path endpoint]] [get_full_name [get_property $path startpoint]]]
    }
}
close $table

set fields {fanout cap slew}
report_checks -path_delay max -group_path_count 5 -fields $fields -digits 1 > $env(REPORT)
report_checks -path_delay min -group_path_count 5 -fields $fields -digits 1 >> $env(REPORT)
if {[llength $through] > 0} {
    report_checks -path_delay max -through $through -group_path_count 5 -fields $fields -digits 1 >> $env(REPORT)
    report_checks -path_delay min -through $through -group_path_count 5 -fields $fields -digits 1 >> $env(REPORT)
}

if {$env(ECO_REPAIR) eq "none"} {
    exit
}

# -----------------------------------------------------------------------------
# Setup: the fastest Vt on new paths
# -----------------------------------------------------------------------------
# Every Vt of a cell has the same layout but for its implants, so a swap
# keeps the placement, and its nets are routed again only in case.
set touched {}
set added   {}
if {$env(ECO_REPAIR) eq "setup"} {
    set swapped {}
    foreach path [new_paths max $env(ECO_SETUP_MARGIN)] {
        utl::info FLW 651 [format "setup %.1f ps at %s" [get_property $path slack] \
            [get_full_name [get_property $path endpoint]]]
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            if {[get_property $pin is_port]} {
                continue
            }
            set inst [sta::sta_to_db_inst [get_property $pin instance]]
            if {![dict exists $eco_cells [$inst getName]] || [dict exists $swapped [$inst getName]]} {
                continue
            }
            set fast [regsub {_(R|L)$} [[$inst getMaster] getName] _SL]
            set master [[ord::get_db] findMaster $fast]
            if {$master eq "NULL" || [get_lib_cells -quiet */$fast] eq ""} {
                continue
            }
            dict set swapped [$inst getName] [[$inst getMaster] getName]
            $inst swapMaster $master
            foreach iterm [$inst getITerms] {
                if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
                    dict set touched [[$iterm getNet] getName] 1
                }
            }
        }
    }
    dict for {name old} $swapped {
        utl::info FLW 652 "$name from $old to [[[$block findInst $name] getMaster] getName]"
    }
    foreach path [new_paths max $env(ECO_SETUP_MARGIN)] {
        utl::warn FLW 653 [format "setup %.1f ps at %s after the swaps" [get_property $path slack] \
            [get_full_name [get_property $path endpoint]]]
    }
}

# -----------------------------------------------------------------------------
# Hold: buffers on new paths
# -----------------------------------------------------------------------------
# Inputs fed from a port count from the reference register that the SDC
# helper picks nearest each clock's mean arrival, and sign-off picks it in
# another timer, so their aim is raised by twice the distance of this
# timer's pick from the mean, as in the 1.0 hold ECO.
if {$env(ECO_REPAIR) eq "hold"} {
    set margin $env(ECO_HOLD_MARGIN)
    set step   $env(ECO_BUFFER_PS)
    set widest_gap 0.0
    set pick_gap {}
    foreach clock [all_clocks] {
        set words [at_mean_arrival [get_name $clock]]
        if {[llength $words] < 4} {
            continue
        }
        set pin [lindex $words end]
        set gap 0.0
        dict for {scene pins} [::clock_arrival::sinks [get_name $clock]] {
            if {[dict exists $pins $pin]} {
                set gap [expr {max($gap, abs([dict get $pins $pin] - [::clock_arrival::mean $pins]))}]
            }
        }
        dict set pick_gap [get_name $clock] $gap
        set widest_gap [expr {max($widest_gap, $gap)}]
    }
    set port_aim [expr {$margin + $env(ECO_PORT_MARGIN)}]

    set edits {}
    set new_ends {}
    foreach path [new_paths min [expr {$port_aim + 2.0 * $widest_gap}]] {
        set end   [get_full_name [get_property $path endpoint]]
        set start [get_property $path startpoint]
        set slack [get_property $path slack]
        dict set new_ends $end 1
        set aim $margin
        if {[get_property $start is_port]} {
            set gap $widest_gap
            if {![catch {get_name [get_property $path startpoint_clock]} clock] && [dict exists $pick_gap $clock]} {
                set gap [dict get $pick_gap $clock]
            }
            set aim [expr {$port_aim + 2.0 * $gap}]
        }
        if {$slack >= $aim} {
            continue
        }
        if {[string first / $end] < 0} {
            utl::warn FLW 654 [format "hold %.1f ps at output port %s: no buffer" $slack $end]
            continue
        }
        # A buffer costs about three steps of setup slack at this corner,
        # which covers its larger delay at the slow corner.
        set buffers [expr {int(ceil(($aim - $slack) / $step))}]
        set late [lindex [find_timing_paths -path_delay max -to [get_pins $end] -group_path_count 1] 0]
        if {$late ne ""} {
            set room [expr {int(floor(([get_property $late slack] - $margin) / (3.0 * $step)))}]
            if {$room < $buffers} {
                utl::warn FLW 655 "$end: setup leaves room for $room of $buffers buffers"
                set buffers [expr {max($room, 0)}]
            }
        }
        if {$buffers > 0} {
            dict set edits $end $buffers
        }
        utl::info FLW 656 [format "hold %.1f ps at %s, aim %.1f, %d buffers" $slack $end $aim $buffers]
    }
    foreach path [find_timing_paths -path_delay min -slack_max $margin -group_path_count 100000 \
                      -endpoint_path_count 1] {
        set end [get_full_name [get_property $path endpoint]]
        if {![dict exists $new_ends $end]} {
            utl::warn FLW 657 [format "hold %.1f ps at %s on a start path: left alone" \
                [get_property $path slack] $end]
        }
    }

    set old_cells {}
    foreach inst [$block getInsts] {
        dict set old_cells [$inst getName] [list [$inst getPlacementStatus] [$inst getLocation] [$inst getOrient]]
    }
    dict for {end buffers} $edits {
        for {set index 0} {$index < $buffers} {incr index} {
            dict set touched [[[sta::sta_to_db_pin [get_pins $end]] getNet] getName] 1
            insert_buffer -load_pins [get_pins $end] -buffer_cell $env(ECO_HOLD_BUFFER) \
                -buffer_name $env(ECO_PREFIX)_hold -net_name $env(ECO_PREFIX)_hold_net
        }
    }

    # The buffers are legalized with every other cell locked.
    foreach inst [$block getInsts] {
        if {[dict exists $old_cells [$inst getName]]} {
            if {[$inst getPlacementStatus] ne "FIXED"} {
                $inst setPlacementStatus LOCKED
            }
            continue
        }
        lappend added [$inst getName]
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
                dict set touched [[$iterm getNet] getName] 1
            }
        }
    }
    if {[llength $added] > 0} {
        detailed_placement
    }
    set moved 0
    dict for {name entry} $old_cells {
        lassign $entry status location orient
        set inst [$block findInst $name]
        $inst setPlacementStatus $status
        if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
            utl::warn FLW 658 "$name moved"
            incr moved
        }
    }
    if {$moved > 0} {
        utl::error FLW 659 "$moved placed cells moved"
    }
    check_placement
    utl::info FLW 660 "[llength $added] hold buffers on [dict size $edits] endpoints"
}

set out [open $env(NETS_OUT) w]
puts $out [join [dict keys $touched] \n]
close $out
set out [open $env(CELLS_OUT) w]
foreach name $added {
    puts $out [list cell $name]
}
close $out
write_def $env(DEF_OUT)
