# =============================================================================
# cross_paths.tcl  Paths between the synchronous clocks of one corner
# =============================================================================
# Run in the router's timer. Settings come from the environment: NETLISTS,
# TOP, SPEF, BLOCK, BLOCK_SPEF, LIBS, SDCS and TABLE, as for flat_timing.tcl.

set clocks {clk_dac clk_half clk_qtr}
set table  [open $env(TABLE) w]

# -----------------------------------------------------------------------------
# Inputs
# -----------------------------------------------------------------------------
# A missing file ends the session here, so the table has no end line.
set inputs {}
foreach netlist $env(NETLISTS) {
    lappend inputs netlist $netlist
}
lappend inputs spef $env(SPEF)
if {$env(BLOCK) ne ""} {
    lappend inputs block_spef $env(BLOCK_SPEF)
}
foreach sdc $env(SDCS) {
    lappend inputs sdc $sdc
}
foreach {kind path} $inputs {
    if {$path eq "" || ![file isfile $path]} {
        puts $table "missing\t$kind\t$path"
        close $table
        exit 1
    }
    set date [clock format [file mtime $path] -format {%Y-%m-%d %H:%M} -gmt 1]
    puts $table "input\t$kind\t$path\t$date"
}

# -----------------------------------------------------------------------------
# Design
# -----------------------------------------------------------------------------
foreach lib $env(LIBS) {
    read_liberty $lib
}
foreach netlist $env(NETLISTS) {
    read_verilog $netlist
}
link_design $env(TOP)

set blocks {}
if {$env(BLOCK) ne ""} {
    foreach cell [get_cells *] {
        if {[get_property $cell ref_name] eq $env(BLOCK)} {
            lappend blocks [get_full_name $cell]
        }
    }
}
puts $table "blocks\t[llength $blocks]"

proc messages {step text} {
    foreach line [split $text \n] {
        if {[string trim $line] ne ""} {
            puts $::table "message\t$step\t[string trim $line]"
        }
    }
}

# Blocks before the top, as in the flat check.
sta::redirect_string_begin
foreach block $blocks {
    read_spef -path $block $env(BLOCK_SPEF)
}
read_spef $env(SPEF)
messages parasitics [sta::redirect_string_end]

# -----------------------------------------------------------------------------
# Constraints
# -----------------------------------------------------------------------------
# Each exception that the constraints apply is kept by file and line. One in
# a branch that they did not take is not probed below, because its variables
# may not exist. The timer reads every calling command as a list to name the
# constraint's line in its messages, so the wrapper's call must be one.
set applied {}
foreach command {set_false_path set_multicycle_path set_max_delay set_min_delay} {
    rename ::$command ::applied_$command
    proc ::$command args [format {
        set frame [info frame -1]
        if {[dict exists $frame file]} {
            dict set ::applied "[file normalize [dict get $frame file]]:[dict get $frame line]" 1
        }
        uplevel 1 [linsert $args 0 ::applied_%1$s]
    } $command]
}

# Sourced at global level, so that the exceptions' own variables can be used
# again below.
set ::clock_tree_built 1
sta::redirect_string_begin
foreach sdc $env(SDCS) {
    source $sdc
}
set_propagated_clock [all_clocks]
messages constraints [sta::redirect_string_end]

# -----------------------------------------------------------------------------
# Path groups
# -----------------------------------------------------------------------------
# Every endpoint counts once with its worst path. A path that starts or ends
# at a port of the design is counted apart as well, because in the flat design
# the port budgets count from a block's register.
proc is_port {name} {
    expr {[string first / $name] < 0}
}

# The launching and capturing edges of an endpoint's worst path, from the
# timer's own report. Their distance shows whether an exception took effect,
# which the timer may refuse with no more than a warning.
proc edges {from end delay} {
    sta::redirect_string_begin
    report_checks -from [get_clocks $from] -to [get_property $end endpoint] -path_delay $delay -digits 1
    set report [sta::redirect_string_end]
    set times [regexp -all -inline -line {^\s*[-0-9.]+\s+([-0-9.]+)\s+clock \S+ \((rise|fall) edge\)} $report]
    if {[llength $times] != 6} {
        return unknown
    }
    return [expr {round([lindex $times 4] - [lindex $times 1])}]
}

foreach from $clocks {
    foreach to $clocks {
        if {$from eq $to} {
            continue
        }
        foreach {check delay} {setup max hold min} {
            set count 0
            set ports 0
            set worst ""
            set register_worst ""
            set spacing {}
            foreach end [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay $delay \
                    -group_path_count 10000000 -endpoint_path_count 1] {
                set slack [get_property $end slack]
                set start [get_full_name [get_property $end startpoint]]
                set stop  [get_full_name [get_property $end endpoint]]
                incr count
                dict incr spacing [edges $from $end $delay]
                if {$worst eq "" || $slack < $worst} {
                    set worst $slack
                    set path [list $start $stop]
                }
                if {[is_port $start] || [is_port $stop]} {
                    incr ports
                } elseif {$register_worst eq "" || $slack < $register_worst} {
                    set register_worst $slack
                }
            }
            if {$count == 0} {
                puts $table "group\t$from\t$to\t$check\t0"
                continue
            }
            set register_worst [expr {$register_worst eq "" ? "none" : [format %.2f $register_worst]}]
            puts $table [format "group\t%s\t%s\t%s\t%d\t%.2f\t%s\t%s\t%d\t%s" $from $to $check $count $worst \
                {*}$path $ports $register_worst]
            dict for {distance number} $spacing {
                puts $table "edges\t$from\t$to\t$check\t$distance\t$number"
            }
        }
    }
}

# -----------------------------------------------------------------------------
# Exceptions
# -----------------------------------------------------------------------------
# Each exception is found again with its own -from, -through and -to lists,
# for the checks that it names, and its endpoints are counted by clock pair.
proc exception_ends {checks args} {
    set points {}
    for {set i 0} {$i < [llength $args]} {incr i} {
        set word [lindex $args $i]
        if {[regexp {^-(rise_|fall_)?(from|to|through)$} $word]} {
            lappend points $word [lindex $args [incr i]]
        }
    }
    set found {}
    foreach {check delay} {setup max hold min} {
        if {$check ni $checks} {
            continue
        }
        foreach end [find_timing_paths {*}$points -path_delay $delay -group_path_count 10000000 \
                -endpoint_path_count 1] {
            set launch  [get_property $end startpoint_clock]
            set capture [get_property $end endpoint_clock]
            set launch  [expr {$launch  in {"" NULL} ? "none" : [get_name $launch]}]
            set capture [expr {$capture in {"" NULL} ? "none" : [get_name $capture]}]
            dict incr found "$launch $capture $check"
        }
    }
    return $found
}

foreach sdc $env(SDCS) {
    set handle [open $sdc]
    set number 0
    set command ""
    while {[gets $handle line] >= 0} {
        incr number
        if {$command eq ""} {
            set start $number
        }
        append command $line "\n"
        if {[string index [string trimright $line] end] eq "\\"} {
            continue
        }
        set command [string map {"\\\n" " "} $command]
        if {[regexp {^\s*(set_multicycle_path|set_false_path|set_max_delay|set_min_delay)\s} $command -> name]
                && [dict exists $applied "[file normalize $sdc]:$start"]} {
            switch -- $name {
                set_max_delay { set checks setup }
                set_min_delay { set checks hold }
                default {
                    set checks {}
                    foreach check {setup hold} {
                        if {[regexp -- "\\s-$check\\s" $command]} {
                            lappend checks $check
                        }
                    }
                    if {$checks eq ""} {
                        set checks {setup hold}
                    }
                }
            }
            set probe [regsub "^\\s*$name" [string trim $command] "exception_ends [list $checks]"]
            sta::redirect_string_begin
            set found [uplevel #0 $probe]
            messages "exception $sdc:$start" [sta::redirect_string_end]
            dict for {key count} $found {
                lassign $key launch capture check
                if {$launch in $clocks && $capture in $clocks} {
                    puts $table "exception\t$sdc\t$start\t$name\t$launch\t$capture\t$check\t$count"
                }
            }
            if {[dict size $found] == 0} {
                puts $table "exception\t$sdc\t$start\t$name\tnone"
            }
        }
        set command ""
    }
    close $handle
}

puts $table "end"
close $table
