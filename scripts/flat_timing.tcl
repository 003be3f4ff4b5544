# =============================================================================
# flat_timing.tcl  Flat setup and hold of one mode and corner
# =============================================================================
# Run in the router's timer. Settings come from the environment: NETLISTS (the level's
# own first), TOP, SPEF, BLOCK and BLOCK_SPEF (the module linked from its
# netlist and the SPEF read into each of its instances, both empty for a
# level without blocks), LIBS, SDCS, FLAT_SDCS (exceptions of the flat design,
# read after SDCS, may be empty) and TABLE, the output.

set table [open $env(TABLE) w]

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
foreach sdc [concat $env(SDCS) $env(FLAT_SDCS)] {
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
# No LEF is read, so the design is linked from Liberty and the netlists alone.
# The flow's netlists carry no physical-only cells.
foreach lib $env(LIBS) {
    read_liberty $lib
}
foreach netlist $env(NETLISTS) {
    read_verilog $netlist
}
link_design $env(TOP)

# Every hierarchical instance must be a block linked from its netlist, and
# every leaf must have a Liberty cell.
set blocks {}
foreach cell [get_cells -hierarchical *] {
    set name [get_full_name $cell]
    set master [get_property $cell ref_name]
    if {[get_property $cell is_hierarchical]} {
        if {$master eq $env(BLOCK) && [string first / $name] < 0} {
            lappend blocks $name
        } else {
            dict incr unlinked "$master hierarchical"
        }
    } elseif {[get_property $cell liberty_cell] eq "NULL"} {
        dict incr unlinked "$master leaf"
    }
}
if {[info exists unlinked]} {
    dict for {master count} $unlinked {
        puts $table "unlinked\t[lindex $master 0]\t[lindex $master 1]\t$count"
    }
}
foreach block $blocks {
    puts $table "block\t$block\t$env(BLOCK)\t[llength [get_cells $block/*]]"
}
puts $table "cells\t[llength [get_cells -hierarchical *]]"

# -----------------------------------------------------------------------------
# Parasitics
# -----------------------------------------------------------------------------
# The messages of this step and of the constraints go to the table.
proc messages {step text} {
    foreach line [split $text \n] {
        if {[string trim $line] ne ""} {
            puts $::table "message\t$step\t[string trim $line]"
        }
    }
}

# The blocks' SPEF is read before the top's. Read the other way round, the
# nets that cross a block's pins are counted as partly annotated, although
# their delays come out the same.
sta::redirect_string_begin
foreach block $blocks {
    read_spef -path $block $env(BLOCK_SPEF)
}
read_spef $env(SPEF)
messages parasitics [sta::redirect_string_end]

# An output that drives nothing has no net in the SPEF, and is counted apart.
# Its own cell's pins are left out of its fanout, because the full adder's
# CON drives SN inside the cell.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set report [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated} $report -> count]
        || ![regexp {Found (\d+) partially} $report -> partial]} {
    error "no counts in the annotation report"
}
set open 0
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
        incr open
    } else {
        lappend loaded $name
    }
}
puts $table "annotation\t$count\t$open\t[llength $loaded]\t$partial"
foreach name [lrange $loaded 0 19] {
    puts $table "unannotated\t$name"
}

# -----------------------------------------------------------------------------
# Constraints
# -----------------------------------------------------------------------------
# The port budgets count from the level's own registers, as in sign-off.
source [file join [file dirname [info script]] own_reference.tcl]
own_reference::install $blocks

# Each exception is kept with its file and line, so that one that matches no
# path can be named below. unset_path_exceptions with the same lists marks an
# exception as taken back, as the flat SDC does for exceptions that name a
# block's pins.
namespace eval flat {
    variable exceptions {}
}

proc flat::where {frame} {
    if {[dict exists $frame file]} {
        return "[file tail [dict get $frame file]]:[dict get $frame line]"
    }
    return "session"
}

# The -from, -through and -to lists of an exception, and the check it applies to
proc flat::lists {arguments} {
    set lists {}
    set side min_max
    for {set index 0} {$index < [llength $arguments]} {incr index} {
        set word [lindex $arguments $index]
        switch -regexp -- $word {
            {^-(rise_|fall_)?(from|through|to)$} {
                lappend lists $word [lindex $arguments [incr index]]
            }
            {^-comment$} {
                incr index
            }
            {^-setup$} {
                set side max
            }
            {^-hold$} {
                set side min
            }
        }
    }
    return [list $lists $side]
}

foreach command {set_false_path set_multicycle_path set_max_delay set_min_delay} {
    rename ::$command ::flat::$command
    proc ::$command args [format {
        lassign [::flat::lists $args] lists side
        lappend ::flat::exceptions [dict create command %1$s where [::flat::where [info frame -1]] \
            lists $lists side $side state timed]
        uplevel 1 [list ::flat::%1$s {*}$args]
    } $command]
}

rename ::unset_path_exceptions ::flat::unset_path_exceptions
proc ::unset_path_exceptions args {
    lassign [::flat::lists $args] lists
    set kept {}
    foreach exception $::flat::exceptions {
        if {[dict get $exception lists] eq $lists} {
            dict set exception state "taken back at [::flat::where [info frame -1]]"
        }
        lappend kept $exception
    }
    set ::flat::exceptions $kept
    uplevel 1 [list ::flat::unset_path_exceptions {*}$args]
}

# The SDC is sourced at global level, so that the reference pins of the port
# budgets can be read from its variables below.
set ::clock_tree_built 1
sta::redirect_string_begin
foreach sdc [concat $env(SDCS) $env(FLAT_SDCS)] {
    source $sdc
}
set_propagated_clock [all_clocks]
messages constraints [sta::redirect_string_end]

# Reference pins of the port budgets, and how each was chosen
foreach name [lsort [info globals]] {
    if {[array exists ::$name] || [catch {llength [set ::$name]} length] || $length ni {2 4}
            || [lindex [set ::$name] 0] ne "-clock"} {
        continue
    }
    lassign [set ::$name] -> clock -> pin
    puts $table "reference\t$clock\t[expr {$pin eq "" ? "none" : [get_full_name $pin]}]"
}
dict for {clock figures} $own_reference::chosen {
    lassign $figures mean count pin arrival every_mean every_count
    puts $table [format "own_reference\t%s\t%.2f\t%d\t%s\t%.2f\t%.2f\t%d" $clock $mean $count $pin $arrival \
        $every_mean $every_count]
}

# -----------------------------------------------------------------------------
# Slack by endpoint
# -----------------------------------------------------------------------------
# Each endpoint counts once, with its worst path, in the region of that path's
# ends: to or from a port of the top, inside one block, across a block's
# boundary, or between the top's own cells.
proc region {start end} {
    if {[string first / $start] < 0 || [string first / $end] < 0} {
        return port
    }
    set inside {}
    foreach name [list $start $end] {
        set head [lindex [split $name /] 0]
        lappend inside [expr {$head ne $name && $head in $::blocks ? $head : ""}]
    }
    lassign $inside from to
    if {$from ne "" && $from eq $to} {
        return block
    }
    if {$from ne "" || $to ne ""} {
        return boundary
    }
    return top
}

foreach {check delay} {setup max hold min} {
    foreach group {all block boundary port top} {
        dict set found $group {worst {} tns 0.0 failing 0 endpoints 0 start {} end {}}
    }
    foreach path [find_timing_paths -path_delay $delay -group_path_count 10000000 -endpoint_path_count 1] {
        set slack [get_property $path slack]
        set start [get_full_name [get_property $path startpoint]]
        set end   [get_full_name [get_property $path endpoint]]
        foreach group [list all [region $start $end]] {
            set figures [dict get $found $group]
            dict incr figures endpoints
            if {$slack < 0} {
                dict incr figures failing
                dict set figures tns [expr {[dict get $figures tns] + $slack}]
            }
            set worst [dict get $figures worst]
            if {$worst eq "" || $slack < $worst} {
                dict set figures worst $slack
                dict set figures start $start
                dict set figures end $end
            }
            dict set found $group $figures
        }
    }
    dict for {group figures} $found {
        dict with figures {
            if {$endpoints == 0} {
                puts $table "$check\t$group\tnone"
            } else {
                puts $table [format "%s\t%s\t%.2f\t%.2f\t%d\t%d\t%s\t%s" $check $group \
                    $worst $tns $failing $endpoints $start $end]
            }
        }
    }
}

# -----------------------------------------------------------------------------
# Multicycle paths, with the exception and without it
# -----------------------------------------------------------------------------
proc flat::figures {lists delay} {
    set worst ""
    set failing 0
    set endpoints 0
    set start ""
    set end ""
    if {[catch {find_timing_paths {*}$lists -path_delay $delay -group_path_count 10000000 \
            -endpoint_path_count 1} paths]} {
        set paths {}
    }
    foreach path $paths {
        set slack [get_property $path slack]
        incr endpoints
        if {$slack < 0} {
            incr failing
        }
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
            set start [get_full_name [get_property $path startpoint]]
            set end [get_full_name [get_property $path endpoint]]
        }
    }
    if {$endpoints == 0} {
        return none
    }
    format "%.2f\t%d\t%d\t%s\t%s" $worst $failing $endpoints $start $end
}

set multicycles {}
foreach exception $flat::exceptions {
    if {[dict get $exception command] eq "set_multicycle_path" && [dict get $exception state] eq "timed"} {
        dict lappend multicycles [dict get $exception lists] [dict get $exception where]
    }
}
foreach pass {with without} {
    if {$pass eq "without"} {
        dict for {lists where} $multicycles {
            catch {flat::unset_path_exceptions {*}$lists}
        }
    }
    dict for {lists where} $multicycles {
        foreach {check delay} {setup max hold min} {
            puts $table "multicycle\t[join $where ,]\t$pass\t$check\t[flat::figures $lists $delay]"
        }
    }
}

# -----------------------------------------------------------------------------
# Exceptions that match no path
# -----------------------------------------------------------------------------
# With every exception taken back, each must still find a path of its own
# check, timed or unconstrained, or it names nothing that the design has. An
# exception with an empty list can't be taken back, and finds no path below.
foreach exception $flat::exceptions {
    if {[dict get $exception state] eq "timed"} {
        catch {flat::unset_path_exceptions {*}[dict get $exception lists]}
    }
}
foreach exception $flat::exceptions {
    dict with exception {
        set found -
        if {$state eq "timed" && [catch {llength [find_timing_paths {*}$lists -path_delay $side -unconstrained \
                -group_path_count 1 -endpoint_path_count 1]} found]} {
            set found 0
        }
        puts $table "exception\t$where\t$command\t$state\t$found"
    }
}

puts $table "end"
close $table
