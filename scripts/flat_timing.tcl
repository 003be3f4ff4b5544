# =============================================================================
# flat_timing.tcl  Flat setup and hold of one mode and corner
# =============================================================================
# Run in the router's timer. Settings come from the environment: NETLISTS (the level's
# own first), TOP, SPEF, BLOCK and BLOCK_SPEF (the module linked from its
# netlist and the SPEF read into each of its instances, both empty for a
# level without blocks), LIBS, SDCS and TABLE, the output.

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
# The SDC is sourced at global level, so that the reference pins of the port
# budgets can be read from its variables below.
set ::clock_tree_built 1
sta::redirect_string_begin
foreach sdc $env(SDCS) {
    source $sdc
}
set_propagated_clock [all_clocks]
messages constraints [sta::redirect_string_end]

# The port budgets count from one register near the mean arrival. In the flat
# design the mean takes in the blocks' registers too, which the top's own
# sign-off run does not see, so the pin is listed.
foreach name [lsort [info globals]] {
    if {[array exists ::$name] || [catch {llength [set ::$name]} length] || $length ni {2 4}
            || [lindex [set ::$name] 0] ne "-clock"} {
        continue
    }
    lassign [set ::$name] -> clock -> pin
    puts $table "reference\t$clock\t[expr {$pin eq "" ? "none" : [get_full_name $pin]}]"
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

puts $table "end"
close $table
