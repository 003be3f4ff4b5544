# =============================================================================
# clock_stages.tcl  Arrival of one clock at each stage of its tree
# =============================================================================
# Run in openroad at one corner. Settings come from the environment: DEF,
# SPEF, LEFS, LIBS, SDCS, CLOCK and TABLE, the output.

set clock $env(CLOCK)
set table [open $env(TABLE) w]

foreach {kind path} [list layout $env(DEF) spef $env(SPEF)] {
    if {![file isfile $path]} {
        puts $table "missing\t$kind\t$path"
        close $table
        exit 1
    }
    puts $table "$kind\t$path\t[clock format [file mtime $path] -format {%Y-%m-%d %H:%M} -gmt 1]"
}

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

set ::clock_tree_built 1
foreach sdc $env(SDCS) {
    source $sdc
}
set_propagated_clock [all_clocks]

source $env(FLOW_HOME)/platforms/asap7/setRC.tcl
read_spef $env(SPEF)
sta::redirect_string_begin
report_parasitic_annotation
regexp {Found (\d+) unannotated} [sta::redirect_string_end] -> unannotated
puts $table "parasitics\t$unannotated drivers unannotated"

set block [ord::get_db_block]
set scene [sta::cmd_scene]

# -----------------------------------------------------------------------------
# Pin and net figures
# -----------------------------------------------------------------------------
proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc pin_clocks {pin} {
    set names {}
    foreach found [get_property $pin clocks] {
        lappend names [get_name $found]
    }
    return $names
}

proc carries {iterm} {
    set pin [sta::find_pin [pin_name $iterm]]
    if {$pin eq "NULL" || $pin eq ""} {
        return 0
    }
    foreach name [pin_clocks $pin] {
        if {$name in $::family} {
            return 1
        }
    }
    return 0
}

proc arrival {name} {
    return [get_property [get_pins $name] arrival_max_rise]
}

proc net_figures {net} {
    set sta_net [sta::find_net [$net getName]]
    set load [expr {[$sta_net capacitance $::scene max] * 1e15}]
    set wire [expr {[$sta_net wire_capacitance $::scene max] * 1e15}]
    utl::redirectStringBegin
    report_wire_length -net [$net getName] -detailed_route
    set text [utl::redirectStringEnd]
    set length 0.0
    regexp {wire length: ([0-9.]+)um} $text -> length
    return [list $load $wire $length]
}

# -----------------------------------------------------------------------------
# Registers of the clock
# -----------------------------------------------------------------------------
# The clock check counts every standard-cell register that the clock reaches,
# those of its divided clocks included, and so do the sums below.
set registers {}
set family [list $clock]
foreach pin [all_registers -clock $clock -clock_pins] {
    if {![string match *_ASAP7_75t_* [get_property [get_cells -of_objects $pin] ref_name]]} {
        continue
    }
    set names [pin_clocks $pin]
    dict set registers [pin_name [sta::sta_to_db_pin $pin]] [list [get_property $pin arrival_max_rise] $names]
    foreach name $names {
        if {$name ni $family} {
            lappend family $name
        }
    }
}
puts $table "family\t[join $family ,]"

# -----------------------------------------------------------------------------
# Tree from the port
# -----------------------------------------------------------------------------
# A load whose cell passes the clock on is a tree cell, a register clock pin
# on a standard cell is a sink, a macro pin is a block sink, and anything else
# (the divided clocks' gates among them) is counted as another load.
set cells  {}
set sinks  {}
set blocks {}
set others {}

proc visit {net parent depth} {
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst   [$iterm getInst]
        set master [$inst getMaster]
        set name   [pin_name $iterm]
        if {[$master isBlock]} {
            dict set ::blocks $name [list $parent [$master getName]]
            continue
        }
        set output ""
        foreach candidate [$inst getITerms] {
            if {[$candidate isOutputSignal] && [$candidate getNet] ne "NULL" && [carries $candidate]} {
                set output $candidate
            }
        }
        if {$output ne ""} {
            dict set ::cells [$inst getName] [list $parent $depth [$master getName] $name [pin_name $output] \
                [$output getNet]]
            visit [$output getNet] [$inst getName] [expr {$depth + 1}]
        } elseif {[get_property [sta::find_pin $name] is_register_clock]} {
            dict set ::sinks $name [list $parent [$master getName]]
        } else {
            dict set ::others $name [list $parent [$master getName]]
        }
    }
}

set port [$block findBTerm $clock]
if {$port eq "NULL"} {
    puts $table "missing\tport\t$clock"
    close $table
    exit 1
}
visit [$port getNet] port 1

# -----------------------------------------------------------------------------
# Stage of each tree cell
# -----------------------------------------------------------------------------
# The first cell is the root mux. A clock gate that starts a divided clock is
# a divider gate, the first other gate on a path the root gate, and a buffer
# above every gate a root buffer. Below the gates a cell is named for what it
# drives: a tap bank's SRAM clock pin, registers (a leaf), or only other tree
# cells (the trunk, counted in levels). Hold buffers, of the repair or of the
# hold ECO, and delay chains are kept apart by name.
proc ancestors {inst} {
    set found {}
    set inst [lindex [dict get $::cells $inst] 0]
    while {$inst ne "port"} {
        lappend found $inst
        set inst [lindex [dict get $::cells $inst] 0]
    }
    return $found
}

proc drives {inst kind} {
    set found 0
    dict for {pin entry} [set ::$kind] {
        if {[lindex $entry 0] eq $inst && ($kind eq "sinks" || [lindex $entry 1] in $::tap_srams)} {
            incr found
        }
    }
    return $found
}

set tap_srams {fakeram_256x64}
dict for {inst entry} $cells {
    lassign $entry parent depth master input output
    set gets   [pin_clocks [sta::find_pin $input]]
    set passes [pin_clocks [sta::find_pin $output]]
    set divides 0
    foreach name $passes {
        if {$name ni $gets} {
            set divides 1
        }
    }
    set gated 0
    foreach above [ancestors $inst] {
        if {[string match ICG* [lindex [dict get $cells $above] 2]]} {
            set gated 1
        }
    }
    set loads [drives $inst sinks]
    if {$depth == 1} {
        set stage "root mux"
    } elseif {[regexp {^hold} $inst]} {
        set stage "hold buffer"
    } elseif {[regexp {^clk_[a-z]+_delay} $inst]} {
        set stage "delay chain"
    } elseif {$divides} {
        set stage "divider gate"
    } elseif {[string match ICG* $master]} {
        set stage [expr {$gated ? "gate" : "root gate"}]
    } elseif {[drives $inst blocks] > 0} {
        set stage "tap bank buffer"
    } elseif {$loads > 0} {
        set stage "leaf buffer"
    } else {
        set stage [expr {$gated ? "trunk" : "root buffer"}]
    }
    dict set stages $inst $stage
    dict set cell_clock $inst [lindex $passes 0]
    dict set register_count $inst $loads
}

# Trunk levels count the trunk buffers from the root down.
proc trunk_level {inst} {
    set level 1
    foreach above [ancestors $inst] {
        if {[dict get $::stages $above] eq "trunk"} {
            incr level
        }
    }
    return $level
}

# -----------------------------------------------------------------------------
# Tree cells
# -----------------------------------------------------------------------------
puts $table [join {columns cell name master stage level parent in_ps out_ps slew_ps load_fF wire_fF wire_um fanout
    registers} \t]
set port_arrival [get_property [sta::find_pin $clock] arrival_max_rise]
dict for {inst entry} $cells {
    lassign $entry parent depth master input output net
    set stage [dict get $stages $inst]
    set level [expr {$stage eq "trunk" ? [trunk_level $inst] : ""}]
    set out [arrival $output]
    lassign [net_figures $net] load wire length
    dict set out_arrival $inst $out
    dict set figures $inst [list $load $wire $length]
    puts $table [format "cell\t%s\t%s\t%s\t%s\t%s\t%.2f\t%.2f\t%.2f\t%.2f\t%.2f\t%.1f\t%d\t%d" \
        $inst $master $stage $level $parent [arrival $input] $out \
        [get_property [get_pins $output] slew_max_rise] $load $wire $length \
        [expr {[llength [$net getITerms]] - 1}] [dict get $register_count $inst]]
}

# -----------------------------------------------------------------------------
# Stage summaries
# -----------------------------------------------------------------------------
# One line a stage, and one a trunk level: cells, masters, the arrival at
# their outputs, and their output nets' wire and load.
set groups {}
dict for {inst stage} $stages {
    set key "[dict get $cell_clock $inst] $stage"
    if {$stage eq "trunk"} {
        append key " [trunk_level $inst]"
    }
    dict lappend groups $key $inst
}
puts $table "columns\tstage\tname\tcells\tmasters\tmin_ps\tmean_ps\tmax_ps\twire_um\tload_mean_fF"
foreach key [lsort -dictionary [dict keys $groups]] {
    set members [dict get $groups $key]
    set arrivals {}
    set length 0.0
    set load 0.0
    set masters {}
    foreach inst $members {
        lappend arrivals [dict get $out_arrival $inst]
        lassign [dict get $figures $inst] net_load wire net_length
        set length [expr {$length + $net_length}]
        set load [expr {$load + $net_load}]
        dict incr masters [lindex [dict get $cells $inst] 2]
    }
    set arrivals [lsort -real $arrivals]
    set master_list {}
    dict for {master count} $masters {
        lappend master_list "$count $master"
    }
    puts $table [format "stage\t%s\t%d\t%s\t%.2f\t%.2f\t%.2f\t%.1f\t%.2f" $key [llength $members] \
        [join $master_list {, }] [lindex $arrivals 0] \
        [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] [lindex $arrivals end] \
        $length [expr {$load / [llength $members]}]]
}

# -----------------------------------------------------------------------------
# Sinks and each stage's share of their arrival
# -----------------------------------------------------------------------------
# The sinks are the top's own standard-cell registers, as the clock check
# counts them. Each one's arrival is split along its path into the delay of
# each cell with the wire into it, summed by stage, and the leaf net.
proc value_or {values args} {
    if {[dict exists $values {*}$args]} {
        return [dict get $values {*}$args]
    }
    return 0.0
}

proc path_of {inst} {
    set path {}
    while {$inst ne "port"} {
        set path [linsert $path 0 $inst]
        set inst [lindex [dict get $::cells $inst] 0]
    }
    return $path
}

set totals {}
set counted {}
set latest ""
set latest_arrival -inf
set outside 0
set arrivals {}
dict for {pin entry} $registers {
    lassign $entry sink_arrival names
    set group [lindex $names 0]
    dict lappend arrivals all $sink_arrival
    dict lappend arrivals $group $sink_arrival
    if {![dict exists $sinks $pin]} {
        incr outside
        continue
    }
    set previous $port_arrival
    set share {}
    set path [path_of [lindex [dict get $sinks $pin] 0]]
    foreach inst $path {
        set out [dict get $out_arrival $inst]
        set key [dict get $stages $inst]
        dict set share $key [expr {[value_or $share $key] + $out - $previous}]
        set previous $out
    }
    dict set share "leaf net" [expr {$sink_arrival - $previous}]
    dict set share levels [llength $path]
    foreach key [dict keys $share] {
        foreach total_group [list all $group] {
            set sum [expr {[value_or $totals $total_group $key] + [dict get $share $key]}]
            dict set totals $total_group $key $sum
        }
    }
    dict incr counted all
    dict incr counted $group
    if {$sink_arrival > $latest_arrival} {
        set latest $pin
        set latest_arrival $sink_arrival
        set latest_share $share
    }
}

set groups [list all {*}$family]
puts $table "columns\tsinks\tgroup\tcount\tmin_ps\tmean_ps\tmax_ps"
foreach group $groups {
    if {![dict exists $arrivals $group]} {
        continue
    }
    set values [lsort -real [dict get $arrivals $group]]
    puts $table [format "sinks\t%s\t%d\t%.2f\t%.2f\t%.2f" $group [llength $values] [lindex $values 0] \
        [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [lindex $values end]]
}
puts $table "outside\t$outside"

# Mean share of each stage over the sinks of each group, and at the latest
# sink. A sink that does not pass a stage counts 0 there.
puts $table "columns\tshare\tstage\t[join $groups \t]\tlatest"
set share_keys {"root mux" "root buffer" "root gate" "divider gate" trunk gate "tap bank buffer" "leaf buffer"
    "hold buffer" "delay chain" "leaf net" levels}
foreach key $share_keys {
    set line [list share $key]
    foreach group $groups {
        if {[dict exists $counted $group]} {
            lappend line [format %.2f [expr {[value_or $totals $group $key] / [dict get $counted $group]}]]
        } else {
            lappend line -
        }
    }
    lappend line [format %.2f [value_or $latest_share $key]]
    puts $table [join $line \t]
}

# The path to the latest register, cell by cell.
puts $table "columns\tpath\tcell\tmaster\tstage\tin_ps\tout_ps\twire_um\tload_fF"
foreach inst [path_of [lindex [dict get $sinks $latest] 0]] {
    lassign [dict get $cells $inst] parent depth master input
    lassign [dict get $figures $inst] load wire length
    puts $table [format "path\t%s\t%s\t%s\t%.2f\t%.2f\t%.1f\t%.2f" $inst $master [dict get $stages $inst] \
        [arrival $input] [dict get $out_arrival $inst] $length $load]
}
puts $table [format "path\t%s\t%s\tsink\t%.2f" $latest [lindex [dict get $sinks $latest] 1] $latest_arrival]

# -----------------------------------------------------------------------------
# Block sinks and other loads
# -----------------------------------------------------------------------------
dict for {pin entry} $blocks {
    lassign $entry parent master
    puts $table [format "block\t%s\t%s\t%.2f\tdriver %s %s" $pin $master [arrival $pin] $parent \
        [expr {$parent eq "port" ? "" : [lindex [dict get $cells $parent] 2]}]]
}
dict for {pin entry} $others {
    lassign $entry parent master
    puts $table "other\t$pin\t$master\tdriver $parent"
}

# -----------------------------------------------------------------------------
# Hold buffers and delay chains on any clock
# -----------------------------------------------------------------------------
# The repair names its hold buffers holdN and the hold ECO hold_ecoN. Each
# such cell, and each delay chain cell, whose input carries a clock is listed.
set counts {hold 0 hold_eco 0 delay 0}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp {^hold_eco} $name]} {
        dict incr counts hold_eco
    } elseif {[regexp {^hold} $name]} {
        dict incr counts hold
    } elseif {[regexp {^clk_[a-z]+_delay} $name]} {
        dict incr counts delay
    } else {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        set pin [sta::find_pin [pin_name $iterm]]
        set on {}
        foreach found [get_property $pin clocks] {
            lappend on [get_name $found]
        }
        if {[llength $on]} {
            set out [get_pins -of_objects [get_cells $name] -filter "direction == output"]
            puts $table [format "clocked\t%s\t%s\t%s\t%.2f\t%.2f" $name [[$inst getMaster] getName] [join $on ,] \
                [get_property $pin arrival_max_rise] [get_property $out arrival_max_rise]]
        }
    }
}

dict for {kind count} $counts {
    puts $table "count\t$kind\t$count"
}

puts $table "end"
close $table
