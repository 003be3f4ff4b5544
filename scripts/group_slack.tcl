# =============================================================================
# group_slack.tcl  Worst slack and failing endpoints by path group
# =============================================================================
# Run in the timer or in openroad, one mode and corner a session. Settings come
# from the environment as scripts/grade_first.mk gives them. A fault ends the
# session before TABLE is written, so a missing table is a failed session.

set table {}

proc fault {text} {
    puts stderr "FAULT  $text"
    exit 1
}

# -----------------------------------------------------------------------------
# Inputs
# -----------------------------------------------------------------------------
if {$env(SPEF) eq "" || $env(SDCS) eq "" || $env(LIBS) eq "" || ($env(DEF) eq "" && $env(NETLISTS) eq "")} {
    fault "no design, SPEF, SDC or library given"
}
foreach {kind paths} [list lib $env(LIBS) lef $env(LEFS) layout $env(DEF) netlist $env(NETLISTS) \
        spef $env(SPEF) block_spef $env(BLOCK_SPEF) sdc $env(SDCS)] {
    foreach path $paths {
        if {![file isfile $path]} {
            fault "missing $kind $path"
        }
        if {$kind ni {lib lef}} {
            set date [clock format [file mtime $path] -format {%Y-%m-%d %H:%M} -gmt 1]
            lappend table [list input $kind $path $date]
        }
    }
}

# -----------------------------------------------------------------------------
# Design
# -----------------------------------------------------------------------------
# A layout is read as sign-off reads it, in openroad with its LEFs. Netlists
# are linked from Liberty alone.
foreach lib $env(LIBS) {
    read_liberty $lib
}
if {$env(DEF) ne ""} {
    foreach lef $env(LEFS) {
        read_lef $lef
    }
    read_def $env(DEF)
} else {
    foreach netlist $env(NETLISTS) {
        read_verilog $netlist
    }
    link_design $env(TOP)
}

# Every leaf with pins needs a Liberty cell, and a hierarchical instance is
# allowed only as a block linked from its own netlist at the top. Fill and tap
# cells of a layout have no pins here.
set blocks {}
set unlinked {}
foreach cell [get_cells -hierarchical *] {
    set name [get_full_name $cell]
    set master [get_property $cell ref_name]
    if {[get_property $cell is_hierarchical]} {
        if {$master eq $env(BLOCK) && [string first / $name] < 0} {
            lappend blocks $name
        } else {
            dict incr unlinked "$master (hierarchical)"
        }
    } elseif {[get_property $cell liberty_cell] in {"" NULL} && [llength [get_pins -of_objects $cell]] > 0} {
        dict incr unlinked $master
    }
}
dict for {master count} $unlinked {
    puts stderr "unlinked $master: $count instances"
}
if {[dict size $unlinked] > 0} {
    fault "[dict size $unlinked] masters without a Liberty cell or netlist"
}
if {$env(BLOCK) ne "" && [llength $blocks] == 0} {
    fault "no instance of $env(BLOCK) linked"
}
lappend table [list cells [llength [get_cells -hierarchical *]] [llength $blocks]]

# -----------------------------------------------------------------------------
# Parasitics
# -----------------------------------------------------------------------------
# Blocks first, as the flat check reads them.
foreach block $blocks {
    read_spef -path $block $env(BLOCK_SPEF)
}
read_spef $env(SPEF)

sta::redirect_string_begin
report_parasitic_annotation
set report [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated} $report -> unannotated]
        || ![regexp {Found (\d+) partially} $report -> partial]} {
    fault "no counts in the annotation report"
}
lappend table [list annotation $unannotated $partial]

# -----------------------------------------------------------------------------
# Constraint wrappers
# -----------------------------------------------------------------------------
# An object query on an SDC line that finds nothing is a fault. Calls made
# inside procs, such as the port budget helper's, are left to their callers.
namespace eval sdc {
    variable files {}
    variable empty {}
    variable exceptions {}
    variable held {}
}
foreach sdc $env(SDCS) {
    lappend sdc::files [file normalize $sdc]
}

proc sdc::site {frame} {
    variable files
    if {[dict exists $frame file] && [file normalize [dict get $frame file]] in $files} {
        return "[file tail [dict get $frame file]]:[dict get $frame line]"
    }
    return ""
}

# The timer's own warnings read each frame's command as a list, so the
# wrappers below call through linsert rather than an expanded list.
foreach command {get_ports get_pins get_cells get_clocks get_nets get_lib_cells} {
    rename ::$command ::sdc::$command
    proc ::$command args [format {
        set found [uplevel 1 [linsert $args 0 ::sdc::%1$s]]
        set site [::sdc::site [info frame -1]]
        if {$site ne "" && [llength $found] == 0 && "-quiet" ni $args} {
            lappend ::sdc::empty "$site %1$s $args"
        }
        return $found
    } $command]
}

# Each exception is kept with its site and its -from, -through and -to lists,
# so that one that times no path can be named after the tables.
proc sdc::lists {arguments} {
    set lists {}
    set side min_max
    for {set index 0} {$index < [llength $arguments]} {incr index} {
        set word [lindex $arguments $index]
        switch -regexp -- $word {
            {^-(rise_|fall_)?(from|through|to)$} {
                lappend lists $word [lindex $arguments [incr index]]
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
    rename ::$command ::sdc::$command
    proc ::$command args [format {
        lassign [::sdc::lists $args] lists side
        set site [::sdc::site [info frame -1]]
        lappend ::sdc::exceptions [dict create command %1$s site $site lists $lists side $side taken_back 0]
        uplevel 1 [linsert $args 0 ::sdc::%1$s]
    } $command]
}

rename ::set_case_analysis ::sdc::set_case_analysis
proc ::set_case_analysis {value objects} {
    foreach object $objects {
        lappend ::sdc::held [get_full_name $object]
    }
    uplevel 1 [list ::sdc::set_case_analysis $value $objects]
}

rename ::unset_path_exceptions ::sdc::unset_path_exceptions
proc ::unset_path_exceptions args {
    lassign [::sdc::lists $args] lists
    set kept {}
    foreach exception $::sdc::exceptions {
        if {[dict get $exception lists] eq $lists} {
            dict set exception taken_back 1
        }
        lappend kept $exception
    }
    set ::sdc::exceptions $kept
    uplevel 1 [linsert $args 0 ::sdc::unset_path_exceptions]
}

# -----------------------------------------------------------------------------
# Constraints
# -----------------------------------------------------------------------------
# The port budgets of a level with linked blocks count from its own registers,
# as sign-off counts them on the blocks' views.
if {[llength $blocks] > 0} {
    source [file join [file dirname [info script]] own_reference.tcl]
    own_reference::install $blocks
}

set ::clock_tree_built 1
sta::redirect_string_begin
foreach sdc $env(SDCS) {
    uplevel #0 [list source $sdc]
}
set_propagated_clock [all_clocks]
set messages [sta::redirect_string_end]

# A warning that an object or path was not found fails the session, unless it
# names an exception that a later SDC takes back, as the flat design's SDC
# does with the tap update. Other warnings are kept in the table.
set taken_back {}
foreach exception $sdc::exceptions {
    if {[dict get $exception taken_back]} {
        lappend taken_back [dict get $exception site]
    }
}
set warnings 0
foreach line [split $messages \n] {
    set line [string trim $line]
    if {![regexp -nocase {warning} $line]} {
        continue
    }
    set excused 0
    if {[regexp {(\S+\.sdc),? line (\d+)} $line -> file number]} {
        set excused [expr {"[file tail $file]:$number" in $taken_back}]
    }
    if {!$excused && [regexp -nocase {not found|no path|nothing|no such|matches no} $line]} {
        puts stderr "SDC warning: $line"
        incr warnings
    } else {
        lappend table [list message $line]
    }
}
foreach call $sdc::empty {
    puts stderr "nothing matched: $call"
}
if {$warnings > 0 || [llength $sdc::empty] > 0} {
    fault "$warnings SDC warnings and [llength $sdc::empty] queries that match nothing"
}

foreach clock [all_clocks] {
    lappend table [list clock [get_name $clock] [get_property $clock period]]
}

# Reference pins of the port budgets, as the SDCs' variables hold them
foreach name [lsort [info globals]] {
    if {[array exists ::$name] || [catch {llength [set ::$name]} length] || $length != 4
            || [lindex [set ::$name] 0] ne "-clock" || [lindex [set ::$name] 2] ne "-reference_pin"} {
        continue
    }
    lassign [set ::$name] -> clock -> pin
    lappend table [list reference $clock [get_full_name $pin]]
}

# The recovery stage sources this script for the timed design alone
if {[info exists ::design_only]} {
    return
}

# -----------------------------------------------------------------------------
# Path groups
# -----------------------------------------------------------------------------
# A path from a port takes the group of that port, a path from a register to
# a port that of the port, and a path between registers that of its clocks.
set families(lane) {
    {scan_in* scan_mode scan_en scan_out*} {scan ports}
    {win_*}                                {input win_*}
    {coef_*}                               {input coef_*}
    {rep_*}                                {input rep_*}
    {acc_tap*}                             {input acc_tap*}
    {rst_*}                                {input rst_*}
    {out_*}                                {output out_*}
    {acc_data*}                            {output acc_data*}
}
set families(timc) {
    {scan_in* scan_mode scan_en scan_out*} {scan ports}
    {in_*}                                 {input in_*}
    {rst_dac_n}                            {input rst_dac_n}
    {dac_*}                                {output dac_*}
    {obs_* rst_obs_n}                      {observation}
    {ring_* rst_ring_n}                    {ring}
}
set ratio_clocks {clk_dac clk_half clk_qtr}

proc port_group {port} {
    foreach {patterns group} $::families($::env(LEVEL)) {
        foreach pattern $patterns {
            if {[string match $pattern $port]} {
                return $group
            }
        }
    }
    return ""
}

proc lane_of {name} {
    if {[regexp {^(u_lane\d+)/} $name -> lane]} {
        return $lane
    }
    return ""
}

# The tap update leaves a lane at acc_data on clk_half for the top's clk_qtr
# registers. Its start is the lane's clk_half pin on a timing view, or an
# accumulator in the flat design.
proc group_of {start end launch capture} {
    if {[string first / $start] < 0} {
        return [port_group $start]
    }
    if {[string first / $end] < 0} {
        return [port_group $end]
    }
    if {$launch eq "" || $capture eq ""} {
        return ""
    }
    if {$launch eq "scan_clk" && $capture eq "scan_clk"} {
        return scan_clk
    }
    if {"clk_obs" in [list $launch $capture]} {
        return observation
    }
    if {"clk_ring" in [list $launch $capture]} {
        return ring
    }
    if {$launch ni $::ratio_clocks || $capture ni $::ratio_clocks} {
        return ""
    }
    if {$launch eq $capture} {
        return $launch
    }
    set lane [lane_of $start]
    if {$launch eq "clk_half" && $capture eq "clk_qtr" && $lane ne "" && [lane_of $end] ne $lane} {
        return "tap update"
    }
    return cross-ratio
}

proc clock_of {clock} {
    if {$clock in {"" NULL}} {
        return ""
    }
    return [get_name $clock]
}

# -----------------------------------------------------------------------------
# Slack by endpoint and group
# -----------------------------------------------------------------------------
# Each query keeps the worst path of every endpoint, so a group's path that is
# not the worst at its endpoint needs a query of its own: the whole design,
# each family of data inputs, each pair of launch and capture clocks, the
# flops of each clock, lane by lane and at the top, and the tap update.
# The flops' paths are looked for through their outputs, because the sta
# binary stalled on a query from the clock pin of the top's port budget
# reference. The macros' paths are found by the clock pairs alone, since a
# lane's acc_data outputs also pass paths from acc_tap.
proc collect {delay args} {
    global found unclassified endpoint_objects
    foreach path [find_timing_paths {*}$args -path_delay $delay -group_path_count 100000000 \
            -endpoint_path_count 1] {
        set slack [get_property $path slack]
        set endpoint [get_property $path endpoint]
        set start [get_full_name [get_property $path startpoint]]
        set end [get_full_name $endpoint]
        set launch [clock_of [get_property $path startpoint_clock]]
        set capture [clock_of [get_property $path endpoint_clock]]
        set group [group_of $start $end $launch $capture]
        if {$group eq ""} {
            dict set unclassified $end "$start ($launch) to $end ($capture)"
            continue
        }
        set endpoint_objects($end) $endpoint
        if {![dict exists $found $delay $group $end] || $slack < [lindex [dict get $found $delay $group $end] 0]} {
            dict set found $delay $group $end [list $slack $start]
        }
    }
}

set clock_sources {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_sources [get_full_name $source]
    }
}
# A data input held by case analysis starts no path, and a query from it
# can stall the timer, so it is left out.
set families_found {}
foreach port [all_inputs] {
    set name [get_full_name $port]
    set group [port_group $name]
    if {$name ni $clock_sources && $name ni $sdc::held && $group ne ""} {
        dict lappend families_found $group $port
    }
}
set flop_outputs {}
foreach pin [all_registers -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_macro] || [get_property $cell is_memory]} {
        continue
    }
    set clocks [lsort [lmap clock [get_property $pin clocks] {get_name $clock}]]
    set key [list $clocks [lane_of [get_full_name $pin]]]
    foreach output [get_pins -of_objects $cell -filter "direction == output"] {
        dict lappend flop_outputs $key $output
    }
}
set tap_pins [get_pins -quiet u_lane*/acc_data*]

set found {}
set unclassified {}
foreach delay {max min} {
    collect $delay
    dict for {group ports} $families_found {
        collect $delay -from $ports
    }
    foreach launch [all_clocks] {
        foreach capture [all_clocks] {
            collect $delay -from $launch -to $capture
        }
    }
    dict for {key outputs} $flop_outputs {
        collect $delay -through $outputs
    }
    if {[llength $tap_pins] > 0 && [llength [get_clocks -quiet {clk_half clk_qtr}]] == 2} {
        collect $delay -from [get_clocks clk_half] -through $tap_pins -to [get_clocks clk_qtr]
    }
}
dict for {end text} $unclassified {
    puts stderr "no group: $text"
}
if {[dict size $unclassified] > 0} {
    fault "[dict size $unclassified] endpoints that no group takes"
}

# Each failing endpoint is counted once, in the group of its worst path. A
# group's worst slack is over all of its paths.
foreach {check delay} {setup max hold min} {
    set worst_at {}
    dict for {group ends} [dict get $found $delay] {
        dict for {end figures} $ends {
            lassign $figures slack start
            if {![dict exists $worst_at $end] || $slack < [lindex [dict get $worst_at $end] 0]} {
                dict set worst_at $end [list $slack $group $start]
            }
        }
    }
    set worst_by_check($check) $worst_at
    set owned {}
    set overall {}
    dict for {end figures} $worst_at {
        lassign $figures slack group
        if {$slack < 0} {
            dict incr owned $group
        }
        if {$overall eq "" || $slack < [lindex $overall 0]} {
            set overall [list $slack $end]
        }
    }
    set failing [tcl::mathop::+ 0 {*}[dict values $owned]]
    lappend table [list overall $check [format %.2f [lindex $overall 0]] $failing [dict size $worst_at] \
        [lindex $overall 1]]
    dict for {group ends} [dict get $found $delay] {
        set worst ""
        set failing_here 0
        dict for {end figures} $ends {
            lassign $figures slack start
            if {$slack < 0} {
                incr failing_here
            }
            if {$worst eq "" || $slack < $worst} {
                set worst $slack
                set worst_start $start
                set worst_end $end
            }
        }
        set count [expr {[dict exists $owned $group] ? [dict get $owned $group] : 0}]
        lappend table [list group $check $group [format %.2f $worst] $count $failing_here [dict size $ends] \
            $worst_start $worst_end]
    }
    set worst_ends($check) [lmap item [lrange [lsort -real -index 1 [lmap {end figures} $worst_at \
        {list $end [lindex $figures 0]}]] 0 4] {lindex $item 0}]
    foreach group [dict keys [dict get $found $delay]] {
        set ends [dict get $found $delay $group]
        set worst_group_end($check,$group) [lindex [lsort -real -index 1 [lmap {end figures} $ends \
            {list $end [lindex $figures 0]}]] 0 0]
    }
}

# -----------------------------------------------------------------------------
# Boundary paths
# -----------------------------------------------------------------------------
# On a level with the blocks as timing views, the worst path at each endpoint
# among those launched at a view, passing through one or captured at one. In a
# level with linked blocks, the worst slack through each pin of a block.
set boundary {}
if {$env(VIEWS) ne ""} {
    set views [get_cells -quiet -filter "ref_name == $env(VIEWS)" *]
    if {[llength $views] == 0} {
        fault "no instance of the view $env(VIEWS)"
    }
    set view_outputs [get_pins -of_objects $views -filter "direction == output"]
    foreach delay {max min} {
        foreach query [list [list -through $view_outputs] [list -to $views]] {
            foreach path [find_timing_paths {*}$query -path_delay $delay -group_path_count 100000000 \
                    -endpoint_path_count 1] {
                set slack [get_property $path slack]
                set end [get_full_name [get_property $path endpoint]]
                if {![dict exists $boundary $delay $end] || $slack < [lindex [dict get $boundary $delay $end] 0]} {
                    dict set boundary $delay $end [list $slack [get_full_name [get_property $path startpoint]]]
                }
            }
        }
    }
}

set block_pins {}
foreach block $blocks {
    foreach pin [get_pins $block/*] {
        foreach delay {max min} {
            set slack [get_property $pin slack_$delay]
            if {![string is double -strict $slack] || abs($slack) > 1e9} {
                set slack inf
            }
            lappend block_pins [list $delay [get_full_name $pin] $slack]
        }
    }
}

# -----------------------------------------------------------------------------
# Worst setup paths
# -----------------------------------------------------------------------------
# The five worst endpoints and the worst of each group, with every pin and
# the clock paths in full. The timer's warnings that the reports bring out,
# such as clocks with no common period, go to the table.
set reported {}
foreach end $worst_ends(setup) {
    lappend reported $end
}
foreach key [lsort [array names worst_group_end setup,*]] {
    if {$worst_group_end($key) ni $reported} {
        lappend reported $worst_group_end($key)
    }
}
set text {}
set report_messages {}
foreach end $reported {
    sta::redirect_string_begin
    report_checks -path_delay max -to $endpoint_objects($end) -sort_by_slack -group_path_count 1 \
        -endpoint_path_count 1 -format full_clock_expanded -fields {input_pin fanout cap slew} -digits 2
    set report [sta::redirect_string_end]
    foreach line [split $report \n] {
        if {[regexp -nocase {^\s*\[?warning} $line]} {
            dict set report_messages [string trim $line] 1
        } else {
            append text $line \n
        }
    }
}
foreach line [dict keys $report_messages] {
    lappend table [list message $line]
}

# -----------------------------------------------------------------------------
# Exceptions that time nothing
# -----------------------------------------------------------------------------
# Each exception must find a path between its lists. A false path of one
# check is looked for on the other, which it leaves timed. A full false path
# is taken back first and its paths looked for unconstrained, because the
# timer reports no path that such an exception removes.
set idle 0
foreach exception $sdc::exceptions {
    dict with exception {
        if {$taken_back} {
            continue
        }
        set search [list -path_delay [expr {$side eq "min_max" ? "max" : $side}]]
        if {$command eq "set_false_path"} {
            set search [dict get {max {-path_delay min} min {-path_delay max} min_max {-path_delay max -unconstrained}} \
                $side]
            if {$side eq "min_max"} {
                catch {sdc::unset_path_exceptions {*}$lists}
            }
        }
        if {[catch {llength [find_timing_paths {*}$lists {*}$search -group_path_count 1 \
                -endpoint_path_count 1]} paths] || $paths == 0} {
            puts stderr "exception at $site times no path"
            incr idle
        }
        lappend table [list exception $site $command $side]
    }
}
if {$idle > 0} {
    fault "$idle exceptions that time no path"
}

# -----------------------------------------------------------------------------
# Output
# -----------------------------------------------------------------------------
set file [open $env(PATHS) w]
puts -nonewline $file $text
close $file

# Slack of every endpoint, boundary path and block pin, for the comparison of
# a level with the flat design
set file [open $env(ENDPOINTS) w]
foreach {check delay} {setup max hold min} {
    dict for {end figures} $worst_by_check($check) {
        lassign $figures slack group start
        puts $file [join [list endpoint $check $end [format %.2f $slack] $group $start] \t]
    }
    if {[dict exists $boundary $delay]} {
        dict for {end figures} [dict get $boundary $delay] {
            lassign $figures slack start
            puts $file [join [list boundary $check $end [format %.2f $slack] $start] \t]
        }
    }
}
foreach row $block_pins {
    lassign $row delay pin slack
    set check [dict get {max setup min hold} $delay]
    puts $file [join [list pin $check $pin [expr {$slack eq "inf" ? $slack : [format %.2f $slack]}]] \t]
}
puts $file end
close $file

set file [open $env(TABLE) w]
foreach row $table {
    puts $file [join $row \t]
}
puts $file end
close $file
