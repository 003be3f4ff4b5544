# =============================================================================
# swap_paths.tcl  Flat timing of the coefficient swap, one corner
# =============================================================================
# Run in the router's timer. Settings come from the environment: LAYOUT,
# NETLIST and SPEF of the top, BLOCK, BLOCK_NETLIST and BLOCK_SPEF of the
# lane, LIBS, SDCS, FLAT_SDCS, CORNER (a name for the report) and REPORT.

set report [open $env(REPORT) w]
set failures {}

proc fail {text} {
    lappend ::failures $text
    puts $::report "FAIL  $text"
}

# -----------------------------------------------------------------------------
# Inputs
# -----------------------------------------------------------------------------
puts $report "Coefficient swap in flat timing, func mode, $env(CORNER) corner"
puts $report ""
foreach {kind path} [list layout $env(LAYOUT) netlist $env(NETLIST) spef $env(SPEF) \
        block_netlist $env(BLOCK_NETLIST) block_spef $env(BLOCK_SPEF)] {
    if {$path eq "" || ![file isfile $path]} {
        fail "input $kind missing: $path"
        close $report
        exit 1
    }
    set date [clock format [file mtime $path] -format {%Y-%m-%d %H:%M} -gmt 1]
    puts $report [format "%-14s %s of %s UTC" $kind $path $date]
}

# -----------------------------------------------------------------------------
# Design
# -----------------------------------------------------------------------------
foreach lib $env(LIBS) {
    read_liberty $lib
}
read_verilog $env(NETLIST)
read_verilog $env(BLOCK_NETLIST)
link_design timc

set blocks {}
foreach cell [get_cells *] {
    if {[get_property $cell ref_name] eq $env(BLOCK)} {
        lappend blocks [get_full_name $cell]
    }
}
if {[llength $blocks] != 4} {
    fail "[llength $blocks] instances of $env(BLOCK) linked, 4 expected"
}

# The netlist must be the layout's: every placed cell but fill, decap and
# taps, each with its master.
set placed {}
set handle [open $env(LAYOUT)]
set inside 0
while {[gets $handle line] >= 0} {
    if {[string match "COMPONENTS *" $line]} {
        set inside 1
    } elseif {[string match "END COMPONENTS*" $line]} {
        break
    } elseif {$inside && [regexp {^\s*-\s+(\S+)\s+(\S+)} $line -> name master]
            && ![regexp {^(FILLER|DECAP|TAPCELL)} $master]} {
        dict set placed [string map {\\ ""} $name] $master
    }
}
close $handle
set linked {}
foreach cell [get_cells *] {
    dict set linked [get_full_name $cell] [get_property $cell ref_name]
}
set differ 0
dict for {name master} $placed {
    if {![dict exists $linked $name] || [dict get $linked $name] ne $master} {
        incr differ
    }
}
incr differ [expr {[dict size $linked] - [dict size $placed]}]
puts $report [format "%-14s %d cells of the top, %d placed without fill, decap and taps" cells \
    [dict size $linked] [dict size $placed]]
if {$differ != 0} {
    fail "the netlist and the layout differ in $differ cells or masters"
}

# -----------------------------------------------------------------------------
# Parasitics
# -----------------------------------------------------------------------------
# The lanes' SPEF is read before the top's, as in the flat check.
foreach block $blocks {
    read_spef -path $block $env(BLOCK_SPEF)
}
read_spef $env(SPEF)

sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set unannotated {}
foreach line [split [sta::redirect_string_end] \n] {
    set name [string trim $line]
    if {$name ne "" && ![string match Found* $name]} {
        dict set unannotated [string map {\\ ""} $name] 1
    }
}

# -----------------------------------------------------------------------------
# Constraints
# -----------------------------------------------------------------------------
# The flat check's own constraints: port budgets from the top's registers and
# the flat form of the top's exceptions.
source [file join [file dirname [info script]] own_reference.tcl]
own_reference::install $blocks

set ::clock_tree_built 1
foreach sdc [concat $env(SDCS) $env(FLAT_SDCS)] {
    source $sdc
}
set_propagated_clock [all_clocks]

# -----------------------------------------------------------------------------
# Swap logic
# -----------------------------------------------------------------------------
# The register that drives the lanes' coef_swap pins, and the engine's
# registers that feed its data input.
set swap {}
foreach cell [get_fanin -to [get_pins u_lane*/coef_swap] -startpoints_only -only_cells] {
    if {[string match u_engine.* [get_full_name $cell]]} {
        lappend swap $cell
    }
}
if {[llength $swap] != 1} {
    fail "[llength $swap] engine registers drive the lanes' coef_swap pins, 1 expected"
    close $report
    exit 1
}
set swap_cells $swap
set swap_names [list [get_full_name $swap]]
foreach cell [get_fanin -to [get_pins -of_objects $swap -filter "name == D"] -startpoints_only -only_cells] {
    set name [get_full_name $cell]
    if {[string match u_engine.* $name] && $name ni $swap_names} {
        lappend swap_cells $cell
        lappend swap_names $name
    }
}
puts $report ""
puts $report "Swap registers: [join $swap_names {, }]"

# -----------------------------------------------------------------------------
# Clock arrivals at the lanes' pins
# -----------------------------------------------------------------------------
puts $report ""
puts $report "Clock arrivals at the lanes' pins, ps from the clock edge, late and early"
puts $report [format "  %-8s %17s %17s %17s %14s" lane clk_dac clk_half clk_qtr "qtr-dac late"]
foreach block $blocks {
    set line [format "  %-8s" $block]
    foreach clock {clk_dac clk_half clk_qtr} {
        set pin [get_pins $block/$clock]
        set late($clock) [get_property $pin arrival_max_rise]
        append line [format " %8.2f %8.2f" $late($clock) [get_property $pin arrival_min_rise]]
    }
    append line [format " %14.2f" [expr {$late(clk_qtr) - $late(clk_dac)}]]
    puts $report $line
}

# -----------------------------------------------------------------------------
# Path groups
# -----------------------------------------------------------------------------
# Each group's worst path of each check, with the clock's arrival at the
# launching and at the capturing clock pin: late launch and early capture for
# setup, early launch and late capture for hold. Each query asks for the
# worst path of each path group alone, because the timer hands out points
# that it can't read back once a session holds about a thousand paths.
proc clock_arrival {pin side} {
    if {$pin eq "" || $pin eq "NULL"} {
        return "-"
    }
    format "%.2f" [get_property $pin arrival_${side}_rise]
}

proc clock_name {clock} {
    if {$clock eq "" || $clock eq "NULL"} {
        return none
    }
    get_name $clock
}

proc group {name expected lists} {
    foreach {check delay launch capture} {setup max max min hold min min max} {
        set ends [find_timing_paths {*}$lists -path_delay $delay -sort_by_slack -group_path_count 1 \
            -endpoint_path_count 1]
        if {[llength $ends] == 0} {
            puts $::report [format "  %-26s %-5s no path" $name $check]
            if {$expected} {
                fail "$name: no $check path"
            }
            continue
        }
        set worst [lindex $ends 0]
        foreach end $ends {
            if {[get_property $end slack] < [get_property $worst slack]} {
                set worst $end
            }
        }
        set start [get_property $worst startpoint]
        set launch_pin [get_pins -quiet -of_objects [get_cells -of_objects $start] -filter "is_register_clock == 1"]
        set slack [get_property $worst slack]
        puts $::report [format "  %-26s %-5s %9.2f  %-8s %8s  %-8s %8s  %s -> %s" $name $check $slack \
            [clock_name [get_property $worst startpoint_clock]] [clock_arrival $launch_pin $launch] \
            [clock_name [get_property $worst endpoint_clock]] \
            [clock_arrival [get_property $worst endpoint_clock_pin] $capture] \
            [get_full_name $start] [get_full_name [get_property $worst endpoint]]]
        if {$slack < 0} {
            fail [format "%s: %s slack %.2f ps" $name $check $slack]
        }
        foreach point [get_property $worst points] {
            if {[catch {get_full_name [get_property $point pin]} pin]} {
                fail "$name: a point of the worst $check path can't be read"
                break
            } elseif {[dict exists $::unannotated $pin]} {
                fail "$name: $pin on the worst $check path has no parasitics"
            }
        }
    }
}

puts $report ""
puts $report "Worst path of each group, slack and clock arrivals in ps"
puts $report [format "  %-26s %-5s %9s  %-17s  %-17s  %s" group check slack "launch clock" "capture clock" \
    "worst path"]
set swap_pins [concat [get_pins -of_objects $swap_cells -filter "direction == output"] [get_pins u_lane*/coef_swap]]
group "swap registers" 1 [list -from $swap_cells -to $swap_cells]
foreach block $blocks {
    group "swap registers to $block" 1 [list -from $swap_cells -through [get_pins $block/coef_swap]]
}
foreach block $blocks {
    set shadow [get_cells -quiet $block/u_coefficients.shadow*]
    set active [get_cells -quiet $block/u_coefficients.active*]
    if {[llength $shadow] == 0 || [llength $active] == 0} {
        fail "$block: no shadow or no active coefficient registers found"
        continue
    }
    group "shadow to active, $block" 1 [list -from $shadow -to $active]
}
group "clk_dac to clk_qtr via swap" 0 [list -from [get_clocks clk_dac] -through $swap_pins -to [get_clocks clk_qtr]]

# -----------------------------------------------------------------------------
# Verdict
# -----------------------------------------------------------------------------
puts $report ""
if {[llength $failures] == 0} {
    puts $report "PASS  swap paths, $env(CORNER) corner"
} else {
    puts $report "FAIL  swap paths, $env(CORNER) corner: [llength $failures] failures"
}
close $report
exit [expr {[llength $failures] > 0}]
