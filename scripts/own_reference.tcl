# =============================================================================
# own_reference.tcl  Port budget reference among a level's own registers
# =============================================================================
# Sourced by the timer sessions that link a level's blocks from their
# netlists. Sign-off times a level with its blocks as timing views, so a port
# budget counts from a register of the level itself, nearest the mean clock
# arrival over those registers. Linked flat, the blocks' registers would join
# that mean. own_reference::install replaces at_mean_arrival once the SDC has
# sourced its helper, so that the budgets keep the sign-off's reference.

namespace eval own_reference {
    variable blocks {}
    variable chosen {}
    variable pins
}

# -----------------------------------------------------------------------------
# Arrivals
# -----------------------------------------------------------------------------
# Midway between early and late arrival of each rising-edge register's clock,
# in ps from the clock's rising edge. Memories and clock gates are left out,
# as sign-off leaves out macros and the cells that drive a clock.
# all_registers also returns the registers of the clocks generated from this
# one, so a register counts only where this clock is the one it takes.
proc own_reference::arrivals {clock} {
    variable blocks
    variable pins
    set rise [expr {[lindex [$clock waveform] 0] * 1e12}]
    set own {}
    set every {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set cell [get_cells -of_objects $pin]
        set clocks [get_property $pin clocks]
        if {[get_property $cell is_memory] || [llength $clocks] != 1
                || [get_full_name [lindex $clocks 0]] ne [get_full_name $clock]} {
            continue
        }
        set gate 0
        foreach output [get_pins -of_objects $cell -filter "direction == output"] {
            if {[sta::is_clock $output]} {
                set gate 1
            }
        }
        set late  [get_property $pin arrival_max_rise]
        set early [get_property $pin arrival_min_rise]
        if {$gate || ![string is double -strict $late] || ![string is double -strict $early]} {
            continue
        }
        set name [get_full_name $pin]
        set pins($name) $pin
        set arrival [expr {($early + $late) / 2.0 - $rise}]
        dict set every $name $arrival
        if {[lindex [split $name /] 0] ni $blocks} {
            dict set own $name $arrival
        }
    }
    return [list $own $every]
}

proc own_reference::mean {arrivals} {
    if {[dict size $arrivals] == 0} {
        return ""
    }
    expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}
}

# -----------------------------------------------------------------------------
# Reference
# -----------------------------------------------------------------------------
# The words '-clock CLOCK -reference_pin PIN' for the own register nearest the
# mean, the first by name among equals. Each choice is kept for the session's
# table: clock, own mean, own registers, pin, its arrival, and the mean and
# count over every register.
proc own_reference::at_mean_arrival {name} {
    variable chosen
    variable pins
    set clock [get_clocks $name]
    foreach other [all_clocks] {
        if {![get_property $other is_virtual]} {
            set_propagated_clock $other
        }
    }
    lassign [arrivals $clock] own every
    set mean [mean $own]
    if {$mean eq ""} {
        error "own_reference: $name reaches no register of the level itself"
    }
    set best ""
    foreach pin [lsort [dict keys $own]] {
        set gap [expr {abs([dict get $own $pin] - $mean)}]
        if {$best eq "" || $gap < $closest} {
            set best $pin
            set closest $gap
        }
    }
    dict set chosen [get_full_name $clock] [list $mean [dict size $own] $best [dict get $own $best] \
        [mean $every] [dict size $every]]
    list -clock [get_full_name $clock] -reference_pin $pins($best)
}

# The helper defines at_mean_arrival each time an SDC sources it, so the
# replacement is made after every source command that left one behind.
proc own_reference::after_source {command code result operation} {
    if {[info commands ::at_mean_arrival] eq ""
            || [string match *own_reference* [info body ::at_mean_arrival]]} {
        return
    }
    rename ::at_mean_arrival {}
    proc ::at_mean_arrival {clock} {
        ::own_reference::at_mean_arrival $clock
    }
}

proc own_reference::install {level_blocks} {
    variable blocks $level_blocks
    trace add execution source leave ::own_reference::after_source
}
