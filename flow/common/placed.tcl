# =============================================================================
# placed.tcl  Timing, checks and DEF of a placed level
# =============================================================================
# Settings come from the environment: LEVEL, DESIGN_DB, DESIGN_SDC, LIBS,
# REPORT, DEF_OUT, LEGAL (1 once detailed placed) and CLOCKED (1 once the
# tree is built). The run fails on an
# unconstrained endpoint, an unclocked register, an illegal placement or
# macro, or an open supply; a constraint that matches nothing only warns
# here, and the make recipe fails on that warning.

foreach lib $env(LIBS) {
    read_liberty $lib
}
read_db $env(DESIGN_DB)

# Once the tree is built, the SDC counts port budgets from its mean arrival.
set clocked [expr {[info exists env(CLOCKED)] && $env(CLOCKED)}]
if {$clocked} {
    set ::clock_tree_built 1
}
read_sdc $env(DESIGN_SDC)
if {$clocked} {
    set_propagated_clock [all_clocks]
}
source $env(FLOW_HOME)/platforms/asap7/setRC.tcl

# A routed level is extracted; before that, wires are estimated.
set routed 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
# Extraction fills the database only; the timer reads the SPEF written here.
if {$routed} {
    extract_parasitics -ext_model_file $env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
    set spef [file rootname $env(REPORT)].spef
    write_spef $spef
    read_spef $spef
} else {
    estimate_parasitics -placement
}

set report $env(REPORT)
set out [open $report w]
set failures {}

# -----------------------------------------------------------------------------
# Design
# -----------------------------------------------------------------------------
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]

set cells 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {![$master isFiller]} {
        incr cells
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

puts $out "level        $env(LEVEL)"
puts $out "parasitics   [expr {$routed ? {extracted} : {estimated from the placement}}]"
puts $out [format "die          %.3f x %.3f um" [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}]]
puts $out [format "core         %.3f x %.3f um" [expr {double([$core dx]) / $dbu}] [expr {double([$core dy]) / $dbu}]]
puts $out [format "cells        %d" $cells]
puts $out [format "cell area    %.1f um2" $cell_area]
puts $out [format "macro area   %.1f um2" $macro_area]
puts $out [format "utilization  %.1f %%" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]

# -----------------------------------------------------------------------------
# Timing per clock
# -----------------------------------------------------------------------------
puts $out "\nclock        slack (ps)  WNS (ps)    TNS (ps)  failing"
foreach clock [all_clocks] {
    set name [get_name $clock]
    set worst inf
    set total 0.0
    set failing 0
    foreach path [find_timing_paths -path_delay max -to $clock -group_path_count 100000 \
                      -endpoint_path_count 1 -sort_by_slack] {
        set slack [get_property $path slack]
        if {$slack < 0} {
            set total [expr {$total + $slack}]
            incr failing
        }
        set worst [expr {min($worst, $slack)}]
    }
    puts $out [format "%-12s %10.1f %9.1f %11.1f %8d" $name $worst [expr {min(0.0, $worst)}] $total $failing]
}

if {$clocked} {
    puts $out "\nhold"
    puts $out "clock        slack (ps)"
    foreach clock [all_clocks] {
        set worst inf
        foreach path [find_timing_paths -path_delay min -to $clock -group_path_count 1 -endpoint_path_count 1] {
            set worst [expr {min($worst, [get_property $path slack])}]
        }
        puts $out [format "%-12s %10.1f" [get_name $clock] $worst]
    }
}

# Early arrivals at the clock pins of flops and of blocks, by clock.
if {$clocked} {
    puts $out "\nclock arrival (early, ps)"
    puts $out "clock        sinks                 count      min     mean      max"
    foreach clock [all_clocks] {
        set arrivals {}
        foreach pin [all_registers -clock $clock -clock_pins] {
            if {[get_name [lindex [get_property $pin clocks] end]] ne [get_name $clock]} {
                continue
            }
            set inst [[sta::sta_to_db_pin $pin] getInst]
            set kind [expr {[$inst isBlock] ? [[$inst getMaster] getName] : "flops"}]
            dict lappend arrivals $kind [get_property $pin arrival_min_rise]
        }
        foreach kind [lsort [dict keys $arrivals]] {
            set values [dict get $arrivals $kind]
            set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
            puts $out [format "%-12s %-20s %6d %8.1f %8.1f %8.1f" [get_name $clock] $kind \
                [llength $values] [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values]]
        }
    }
}

puts $out "\nworst paths"
close $out
if {$clocked} {
    report_clock_skew -include_internal_latency >> $report
    report_clock_latency >> $report
    report_clock_latency -include_internal_latency >> $report
}
report_checks -path_delay max -group_path_count 5 -format end >> $report
report_checks -path_delay max -group_path_count 1 -fields {fanout} >> $report
set out [open $report a]

# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------
close $out
check_setup -verbose -unconstrained_endpoints -no_clock > $report.setup
set text [read [set channel [open $report.setup]]]
close $channel
set out [open $report a]
puts $out "\nconstraint checks"
puts $out [string trim $text]
if {[string trim $text] ne ""} {
    lappend failures "unconstrained endpoints or unclocked registers"
}

# Cells are legal only after detailed placement; before it only the macros
# are held to their places.
set legal [expr {[info exists env(LEGAL)] && $env(LEGAL)}]
if {$legal} {
    if {[catch {check_placement -verbose} message]} {
        puts $out "placement  $message"
        lappend failures "illegal placement"
    } else {
        puts $out "placement  legal"
    }
}

set grid   [[ord::get_db_tech] getManufacturingGrid]
set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
set bad_macros 0
foreach macro $macros {
    set box [$macro getBBox]
    lassign [$macro getOrigin] x y
    set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin]
                      && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
    set placed [expr {[$macro getPlacementStatus] in {PLACED FIRM LOCKED FIXED}}]
    set on_grid [expr {$x % $grid == 0 && $y % $grid == 0}]
    set overlap 0
    foreach other $macros {
        set near [$other getBBox]
        if {$other ne $macro && [$box xMin] < [$near xMax] && [$near xMin] < [$box xMax]
            && [$box yMin] < [$near yMax] && [$near yMin] < [$box yMax]} {
            set overlap 1
        }
    }
    if {!($inside && $placed && $on_grid && !$overlap)} {
        puts $out "illegal macro  [$macro getName] inside $inside placed $placed grid $on_grid overlap $overlap"
        incr bad_macros
    }
}
puts $out "macros  [llength $macros], illegal $bad_macros"
if {$bad_macros} {
    lappend failures "$bad_macros illegal macros"
}

set open_supply 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr open_supply
        }
    }
}
puts $out "open supply pins  $open_supply"
if {$open_supply} {
    lappend failures "$open_supply supply pins on no net"
}
set grid_check [expr {$legal ? {} : {-floorplanning}}]
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net {*}$grid_check} message]} {
        puts $out "grid $net: $message"
        lappend failures "grid $net not connected"
    }
}

puts $out "\nresult       [expr {[llength $failures] ? "FAIL: [join $failures {, }]" : "PASS"}]"
close $out

write_def $env(DEF_OUT)
exit [expr {[llength $failures] ? 1 : 0}]
