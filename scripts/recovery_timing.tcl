# =============================================================================
# recovery_timing.tcl  Endpoint and cell slack with threshold swaps applied
# =============================================================================
# Run in the timer, one mode and corner a session. The design, parasitics and
# constraints are read by group_slack.tcl from the same environment. ROLE is
# setup or hold, SWAPS the swap list (scope, instance, master), GUARDS an
# optional table of guards, and OUT the prefix of the tables written. A
# session that stops early leaves no OUT.done, which the stage counts as a
# failure.

set ::design_only 1
source [file join [file dirname [info script]] group_slack.tcl]

# The timer's own names for standard commands, where it has them
if {$env(TIMER_SETUP) ne ""} {
    source $env(TIMER_SETUP)
}

set delay [expr {$env(ROLE) eq "setup" ? "max" : "min"}]

# -----------------------------------------------------------------------------
# Swaps
# -----------------------------------------------------------------------------
# A lane swap is made in the lane itself, or in every linked lane instance of
# the flat design. A top swap applies wherever the top's cells are.
set top_level [expr {[llength [get_cells -quiet -filter "ref_name == timc_lane" *]] > 0 || [llength $blocks] > 0}]
set swapped 0
set file [open $env(SWAPS)]
while {[gets $file line] >= 0} {
    if {[string trim $line] eq "" || [string index $line 0] eq "#"} {
        continue
    }
    lassign [split $line \t] scope name master
    set names {}
    if {$scope eq "lane" && !$top_level} {
        set names [list $name]
    } elseif {$scope eq "lane"} {
        foreach block $blocks {
            lappend names $block/$name
        }
    } elseif {$scope eq "top" && $top_level} {
        set names [list $name]
    }
    set cell [get_lib_cells -quiet */$master]
    if {[llength $cell] != 1} {
        fault "no single library cell $master"
    }
    foreach full $names {
        set instance [get_cells -quiet [list $full]]
        if {[llength $instance] != 1} {
            fault "no instance $full"
        }
        replace_cell $instance $cell
        incr swapped
    }
}
close $file
puts "swaps applied: $swapped"

# -----------------------------------------------------------------------------
# Endpoints
# -----------------------------------------------------------------------------
# The worst path of every endpoint, of every endpoint reached from an SRAM or
# ending at one, and in the flat design of every path through a lane pin.
set srams [get_cells -quiet -filter "ref_name =~ fake*" *]
set lane_pins {}
foreach block $blocks {
    set lane_pins [concat $lane_pins [get_pins $block/*]]
}

set queries [list all {}]
if {[llength $srams] > 0} {
    lappend queries sram [list -from $srams] sram [list -to $srams]
}
if {[llength $lane_pins] > 0} {
    lappend queries lane_pin [list -through $lane_pins]
}

set ends {}
foreach {kind query} $queries {
    foreach path [find_timing_paths {*}$query -path_delay $delay -group_path_count 100000000 \
            -endpoint_path_count 1] {
        set slack [get_property $path slack]
        set endpoint [get_property $path endpoint]
        set name [get_full_name $endpoint]
        if {![dict exists $ends $kind $name] || $slack < [lindex [dict get $ends $kind $name] 0]} {
            dict set ends $kind $name [list $slack [get_full_name [get_property $path startpoint]]]
            set endpoint_object($name) $endpoint
        }
        if {$kind eq "all"} {
            continue
        }
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            if {[get_property $pin is_hierarchical] || [get_property $pin is_port]} {
                continue
            }
            set cell [get_full_name [get_cells -of_objects $pin]]
            if {![info exists kind_slack($kind,$cell)] || $slack < $kind_slack($kind,$cell)} {
                set kind_slack($kind,$cell) $slack
            }
        }
    }
}

set file [open $env(OUT).ends w]
dict for {kind table} $ends {
    dict for {name figures} $table {
        puts $file [join [list $kind $name {*}$figures] \t]
    }
}
close $file

# -----------------------------------------------------------------------------
# Cells
# -----------------------------------------------------------------------------
# For each standard cell: its worst slack over its pins, its worst slack on
# the SRAM and lane pin paths found above, whether a pin other than a
# register's clock pin is on a clock network, and in setup sessions its delay,
# the latest arrival at an output less the latest at its clock pin or else at
# an input.
set file [open $env(OUT).cells w]
foreach cell [get_cells -hierarchical *] {
    if {[get_property $cell is_hierarchical] || ![string match *_ASAP7_75t_* [get_property $cell ref_name]]} {
        continue
    }
    set worst inf
    set latest_in -inf
    set latest_clock -inf
    set latest_out -inf
    set clock 0
    foreach pin [get_pins -of_objects $cell] {
        set slack [get_property $pin slack_$delay]
        if {[string is double -strict $slack] && abs($slack) < 1e9 && $slack < $worst} {
            set worst $slack
        }
        set register_clock [get_property $pin is_register_clock]
        if {[llength [get_property $pin clocks]] > 0 && !$register_clock} {
            set clock 1
        }
        if {$delay eq "max"} {
            set arrival [get_property $pin arrival_max]
            if {![string is double -strict $arrival] || abs($arrival) > 1e9} {
                continue
            }
            if {[get_property $pin direction] eq "output"} {
                set latest_out [expr {max($latest_out, $arrival)}]
            } elseif {$register_clock} {
                set latest_clock [expr {max($latest_clock, $arrival)}]
            } else {
                set latest_in [expr {max($latest_in, $arrival)}]
            }
        }
    }
    if {$latest_clock > -1e9} {
        set latest_in $latest_clock
    }
    set cell_delay ""
    if {$latest_out > -1e9 && $latest_in > -1e9} {
        set cell_delay [format %.2f [expr {$latest_out - $latest_in}]]
    }
    set name [get_full_name $cell]
    set kinds {}
    foreach kind {sram lane_pin} {
        lappend kinds [expr {[info exists kind_slack($kind,$name)] ? $kind_slack($kind,$name) : "inf"}]
    }
    puts $file [join [list $name $worst {*}$kinds $clock $cell_delay] \t]
}
close $file

# -----------------------------------------------------------------------------
# Paths under their guards
# -----------------------------------------------------------------------------
# For each endpoint under its guard, the cells of its worst path of that kind,
# the cells loading the path's nets, whose input pins load the path, and the
# registers on the clock nets of its start and end, whose clock pins load
# the clock's last buffer. A second row gives the endpoint's fan-in cone.
if {$env(GUARDS) ne ""} {
    set file [open $env(GUARDS)]
    set guards {}
    while {[gets $file line] >= 0} {
        lassign [split $line \t] kind name guard
        dict set guards $kind $name $guard
    }
    close $file

    set out [open $env(OUT).paths w]
    dict for {kind table} $guards {
        dict for {name guard} $table {
            if {![dict exists $ends $kind $name]} {
                puts $out [join [list path $kind $name untimed] \t]
                continue
            }
            set slack [lindex [dict get $ends $kind $name] 0]
            if {$slack >= $guard} {
                continue
            }
            set endpoint $endpoint_object($name)
            set query [list -to $endpoint]
            if {$kind eq "sram" && ![get_property $endpoint is_port]
                    && ![string match fake* [get_property [get_cells -of_objects $endpoint] ref_name]]} {
                set query [list -from $srams -to $endpoint]
            } elseif {$kind eq "lane_pin"} {
                set query [list -through $lane_pins -to $endpoint]
            }
            set path [find_timing_paths {*}$query -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
            set cells {}
            set points [get_property [lindex $path 0] points]
            foreach point [list [lindex $points 0] [lindex $points end]] {
                set pin [get_property $point pin]
                if {[get_property $pin is_port]} {
                    continue
                }
                foreach clock_pin [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "is_register_clock == 1"] {
                    foreach load [get_pins -quiet -of_objects [get_nets -of_objects $clock_pin]] {
                        if {![get_property $load is_hierarchical] && ![get_property $load is_port]
                                && [get_property $load direction] eq "input"} {
                            dict set cells [get_full_name [get_cells -of_objects $load]] 1
                        }
                    }
                }
            }
            foreach point $points {
                set pin [get_property $point pin]
                if {[get_property $pin is_hierarchical] || [get_property $pin is_port]} {
                    continue
                }
                dict set cells [get_full_name [get_cells -of_objects $pin]] 1
                if {[get_property $pin direction] eq "output"} {
                    foreach load [get_pins -quiet -of_objects [get_nets -of_objects $pin]] {
                        if {![get_property $load is_hierarchical] && ![get_property $load is_port]
                                && [get_property $load direction] eq "input"} {
                            dict set cells [get_full_name [get_cells -of_objects $load]] 1
                        }
                    }
                }
            }
            puts $out [join [list path $kind $name $slack {*}[dict keys $cells]] \t]

            # A cell off the path can still slow it, as the slew at a pin is
            # the worst of all its arcs, so the whole fan-in cone is given too.
            set cone {}
            foreach cell [all_fanin -to $endpoint -flat -only_cells] {
                if {![catch {get_full_name $cell} cell_name] && $cell_name ne ""} {
                    lappend cone $cell_name
                }
            }
            puts $out [join [list cone $kind $name $slack {*}$cone] \t]
        }
    }
    close $out
}

set file [open $env(OUT).done w]
puts $file "swaps $swapped"
close $file
