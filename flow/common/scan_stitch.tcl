# =============================================================================
# scan_stitch.tcl  Stitch scan chains by placed location
# =============================================================================
# Run after global placement with SCAN_IN_PORTS and SCAN_OUT_PORTS set, one
# chain for each pair of ports.

# Cells that only a dead scan output net kept alive go with it.
proc scan_remove_dead_net {net} {
    if {[llength [$net getBTerms]]} {
        return
    }
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            return
        }
        lappend drivers [$iterm getInst]
    }
    set inputs {}
    foreach inst $drivers {
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend inputs [$iterm getNet]
            }
        }
        odb::dbInst_destroy $inst
    }
    odb::dbNet_destroy $net
    foreach input [lsort -unique $inputs] {
        scan_remove_dead_net $input
    }
}

proc scan_port_net {block name} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        utl::error FLW 811 "scan stitch: no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

proc scan_output_net {block inst} {
    set iterm [$inst findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_scan_out"]
        $iterm connect $net
    }
    return $net
}

# Flops are ordered by clock, then in a serpentine over bands of rows, and
# the order is cut into equal chains, so that a chain changes clock only
# where one clock's flops run out. The clocks follow clock_order, with any
# clock that it leaves out after those in it, by name. A chain never ends on
# a synchronizer's first stage, whose output would then reach a port without
# a second flop behind it.
proc scan_stitch {scan_ins scan_outs {clock_order {}} {band_rows 8} {keep_off_end "*first_stage*"}} {
    set block [ord::get_db_block]
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    set band [expr {$band_rows * $row_height}]

    set flops {}
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} {
            continue
        }
        lassign [$inst getLocation] x y
        set row [expr {$y / $band}]
        set key [expr {$row % 2 ? -$x : $x}]
        set pin [sta::find_pin "[$inst getName]/CLK"]
        set clocks [lsort [lmap clock [get_property $pin clocks] {get_name $clock}]]
        set rank [lsearch -exact $clock_order [lindex $clocks 0]]
        if {$rank < 0} {
            set rank [llength $clock_order]
        }
        lappend flops [list [format "%02d %s" $rank $clocks] $row $key $inst]
    }
    set flops [lsort -integer -index 2 $flops]
    set flops [lsort -integer -index 1 $flops]
    set flops [lsort -index 0 $flops]

    set chains [llength $scan_ins]
    set total  [llength $flops]
    if {$total < $chains} {
        utl::error FLW 812 "scan stitch: $total scan flops for $chains chains"
    }

    for {set chain 0} {$chain < $chains} {incr chain} {
        set first [expr {$chain * $total / $chains}]
        set last  [expr {($chain + 1) * $total / $chains - 1}]
        set order [lmap entry [lrange $flops $first $last] {lindex $entry 3}]

        set end [expr {[llength $order] - 1}]
        for {set index $end} {$index > 0} {incr index -1} {
            if {![string match $keep_off_end [[lindex $order $index] getName]]} {
                break
            }
        }
        if {$index != $end} {
            set tail [lindex $order $index]
            set order [lreplace $order $index $index]
            lappend order $tail
        }

        set previous [scan_port_net $block [lindex $scan_ins $chain]]
        foreach inst $order {
            set si [$inst findITerm SI]
            if {[$si getNet] ne "NULL"} {
                $si disconnect
            }
            $si connect $previous
            set previous [scan_output_net $block $inst]
        }

        # A tie net left with other loads keeps the port's name, which a
        # netlist writer would join to the port, so it is renamed.
        set out_port [$block findBTerm [lindex $scan_outs $chain]]
        set old_net [$out_port getNet]
        if {$old_net ne "NULL"} {
            $out_port disconnect
            if {[$old_net getName] eq [$out_port getName] && [llength [$old_net getITerms]]} {
                $old_net rename "[$out_port getName]_tie"
            }
            scan_remove_dead_net $old_net
        }
        $out_port connect $previous

        set domains {}
        foreach inst $order {
            set clock [get_name [lindex [get_property [sta::find_pin "[$inst getName]/CLK"] clocks] 0]]
            if {[lindex $domains end 0] ne $clock} {
                lappend domains [list $clock 0]
            }
            lset domains end 1 [expr {[lindex $domains end 1] + 1}]
        }
        utl::info FLW 813 "scan chain $chain: [llength $order] flops,\
            [lindex $scan_ins $chain] to [lindex $scan_outs $chain], clocks [join $domains {, }]"
    }
}

set clock_order {}
if {[info exists ::env(SCAN_CLOCK_ORDER)]} {
    set clock_order $::env(SCAN_CLOCK_ORDER)
}
scan_stitch $::env(SCAN_IN_PORTS) $::env(SCAN_OUT_PORTS) $clock_order
