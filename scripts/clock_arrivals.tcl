# =============================================================================
# clock_arrivals.tcl  Clock arrivals and cross-ratio paths of one corner
# =============================================================================
# Run in openroad. Settings come from the environment: DEF, SPEF (empty to
# estimate from the placement), LEFS, LIBS, SDCS and TABLE, the output, with
# the annotation table beside it (TABLE's name ending in _annotation).

set platform $env(FLOW_HOME)/platforms/asap7
set clocks   {clk_dac clk_half clk_qtr}

# -----------------------------------------------------------------------------
# Design
# -----------------------------------------------------------------------------
foreach lef $env(LEFS) {
    read_lef $lef
}
foreach lib $env(LIBS) {
    read_liberty $lib
}
read_def $env(DEF)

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

# The SDC is sourced at global level, so that the variables it sets can be
# used again below to find the paths of each exception.
set ::clock_tree_built 1
foreach sdc $env(SDCS) {
    source $sdc
}
set_propagated_clock [all_clocks]

# A routed level without a SPEF is extracted with the platform's rules.
source $platform/setRC.tcl
set routed 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {$env(SPEF) ne ""} {
    read_spef $env(SPEF)
    set parasitics "read from $env(SPEF)"
} elseif {$routed} {
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    set spef [file rootname $env(TABLE)].spef
    write_spef $spef
    read_spef $spef
    set parasitics "extracted with the platform's rules"
} else {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    set parasitics "estimated from the placement, clock wires at M5's RC"
}

# -----------------------------------------------------------------------------
# Drivers without parasitics
# -----------------------------------------------------------------------------
# A driver that the SPEF leaves out is timed with its pin loads alone, which
# the report fails. An output that drives nothing has no net in the SPEF and
# is only counted. A cell's own pins are not its loads, because the full
# adder's CON drives SN inside the cell. The figures go to a table of their
# own beside the main one, because the cross-ratio report reads the main
# table too and takes no line that it does not know.
set annotation [open [file rootname $env(TABLE)]_annotation.tsv w]
if {[string match estimated* $parasitics]} {
    puts $annotation "annotation\testimated"
} else {
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set report [sta::redirect_string_end]
    if {![regexp {Found (\d+) unannotated} $report -> unannotated]
            || ![regexp {Found (\d+) partially} $report -> partial]} {
        error "no counts in the annotation report"
    }
    set unloaded 0
    set loaded {}
    set listed [string range $report [string first \n $report] [string first "Found $partial" $report]-1]
    foreach line [split $listed \n] {
        set name [string trim $line]
        if {$name eq "" || [string match Found* $name]} {
            continue
        }
        set pin [get_pins -quiet $name]
        if {$pin eq ""} {
            set pin [get_ports -quiet $name]
        }
        if {$pin eq ""} {
            lappend loaded $name
            continue
        }
        set cell [string range $name 0 [string last / $name]]
        set loads 0
        foreach load [get_fanout -from $pin -pin_levels 1] {
            set load [get_full_name $load]
            if {$load ne $name && ($cell eq "" || [string first $cell $load] != 0)} {
                incr loads
            }
        }
        if {$loads == 0} {
            incr unloaded
        } else {
            lappend loaded $name
        }
    }
    puts $annotation "annotation\t$unannotated\t$unloaded\t[llength $loaded]\t$partial"
    foreach name $loaded {
        puts $annotation "unannotated\t$name"
    }
    append parasitics ", $unannotated drivers unannotated, [llength $loaded] of them with loads"
}
puts $annotation "end"
close $annotation

set table [open $env(TABLE) w]
puts $table "layout\t$env(DEF)\t[clock format [file mtime $env(DEF)] -format {%Y-%m-%d %H:%M} -gmt 1]"
puts $table "parasitics\t$parasitics"

# -----------------------------------------------------------------------------
# Arrivals at the level's own flops
# -----------------------------------------------------------------------------
# Rising arrivals at each standard-cell register's clock pin, late and early
# with the SDC's derates. Macros and hardened blocks are left out.
foreach clock $clocks {
    set late {}
    set early {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        set master [get_property [get_cells -of_objects $pin] ref_name]
        if {![string match *_ASAP7_75t_* $master]} {
            continue
        }
        lappend late  [get_property $pin arrival_max_rise]
        lappend early [get_property $pin arrival_min_rise]
    }
    if {[llength $late] == 0} {
        puts $table "domain\t$clock\t0"
        continue
    }
    set late  [lsort -real $late]
    set early [lsort -real $early]
    set mean  [expr {[tcl::mathop::+ {*}$late] / [llength $late]}]
    puts $table [format "domain\t%s\t%d\t%.2f\t%.2f\t%.2f\t%.2f\t%.2f" $clock [llength $late] \
        [lindex $late 0] [lindex $late end] $mean [lindex $early 0] [lindex $early end]]
}

# -----------------------------------------------------------------------------
# Arrivals at the lanes' clock pins
# -----------------------------------------------------------------------------
foreach pin [get_pins -quiet u_lane*/clk_*] {
    puts $table [format "lanepin\t%s\t%.2f\t%.2f" [get_full_name $pin] \
        [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
}

# -----------------------------------------------------------------------------
# Paths between the synchronous clocks
# -----------------------------------------------------------------------------
proc path_line {kind from to delay ends} {
    if {[llength $ends] == 0} {
        return "$kind\t$from\t$to\t$delay\tnone"
    }
    set end [lindex $ends 0]
    format "%s\t%s\t%s\t%s\t%.2f\t%s\t%s" $kind $from $to $delay [get_property $end slack] \
        [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]
}

foreach from $clocks {
    foreach to $clocks {
        if {$from eq $to} {
            continue
        }
        foreach delay {max min} {
            set ends [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] \
                -path_delay $delay -group_path_count 1]
            puts $table [path_line group $from $to $delay $ends]
        }
    }
}

# -----------------------------------------------------------------------------
# Exceptions
# -----------------------------------------------------------------------------
# Each exception of the SDC is evaluated again with its own -from, -through
# and -to lists, which gives the clocks of the paths that it covers.
proc exception_paths {args} {
    set points {}
    for {set i 0} {$i < [llength $args]} {incr i} {
        set word [lindex $args $i]
        if {[regexp {^-(rise_|fall_)?(from|to|through)$} $word]} {
            lappend points $word [lindex $args [incr i]]
        }
    }
    set found {}
    foreach delay {max min} {
        set ends [find_timing_paths {*}$points -path_delay $delay -group_path_count 1000 -endpoint_path_count 1]
        foreach end $ends {
            set launch  [get_property $end startpoint_clock]
            set capture [get_property $end endpoint_clock]
            set launch  [expr {$launch  in {"" NULL} ? "none" : [get_name $launch]}]
            set capture [expr {$capture in {"" NULL} ? "none" : [get_name $capture]}]
            dict incr found "$launch $capture"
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
        if {[regexp {^\s*(set_multicycle_path|set_false_path|set_max_delay|set_min_delay)\s} $command -> name]
                && [dict exists $applied "[file normalize $sdc]:$start"]} {
            set probe [regsub "^\\s*$name" [string map {"\\\n" " "} $command] exception_paths]
            set found [uplevel #0 $probe]
            if {[dict size $found] == 0} {
                puts $table "exception\t$sdc\t$start\tnone"
            }
            dict for {pair count} $found {
                puts $table "exception\t$sdc\t$start\t[lindex $pair 0]\t[lindex $pair 1]\t$count"
            }
        }
        set command ""
    }
    close $handle
}

puts $table "end"
close $table
