# =============================================================================
# cts_post.tcl  SRAM clock pins onto the register tree, then repair
# =============================================================================

# Leaf nets of a tree below one net, through its buffers and inverters, with
# the number of inverters passed. Gated branches are left out.
proc tree_leaves {net {inversions 0}} {
    set leaves {}
    set registers 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst   [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|INV)} $master]} {
            set inverted [string match INV* $master]
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend leaves {*}[tree_leaves [$output getNet] [expr {$inversions + $inverted}]]
                }
            }
        } elseif {[get_property [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"] is_register_clock]} {
            set registers 1
        }
    }
    if {$registers} {
        lappend leaves [list $net $inversions]
    }
    return $leaves
}

proc pin_centre {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Each SRAM clock pin is clocked with the registers around it, from the leaf
# of its old net's tree whose driver stands nearest.
set block [ord::get_db_block]
foreach entry $::sram_clock_pins {
    lassign $entry iterm net_name
    set root [$block findNet $net_name]
    set best ""
    set best_distance inf
    lassign [pin_centre $iterm] x y
    foreach leaf [tree_leaves $root] {
        lassign $leaf net inversions
        if {$inversions % 2} {
            continue
        }
        foreach driver [$net getITerms] {
            if {[$driver isOutputSignal]} {
                lassign [[$driver getInst] getLocation] dx dy
                set distance [expr {abs($dx - $x) + abs($dy - $y)}]
                if {$distance < $best_distance} {
                    set best $net
                    set best_distance $distance
                }
            }
        }
    }
    if {$best eq ""} {
        set best $root
    }
    # The pin takes a buffer of its own beside it, driven from the net above
    # the chosen leaf, so that it sits at the leaf registers' depth. On the
    # leaf itself the pin loaded it as much as fifty flops at the end of a
    # long wire, and the registers there came within 2 ps of the
    # specification's clock slew at TT.
    set parent $best
    foreach driver [$best getITerms] {
        if {![$driver isOutputSignal] || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
            continue
        }
        foreach input [[$driver getInst] getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                set parent [$input getNet]
            }
        }
    }
    $iterm connect $parent
    set pin_name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    set units [$block getDbUnitsPerMicron]
    set location [list [expr {double($x) / $units - 2.0}] [expr {double($y) / $units}]]
    insert_buffer -buffer_cell BUFx12f_ASAP7_75t_SL -load_pins [sta::find_pin $pin_name] \
        -location $location -buffer_name sram_clock -net_name sram_clock
    utl::info FLW 842 [format "clock tree: %s from %s through its own buffer, leaf driver %.1f um away" \
        $pin_name [$parent getName] [expr {$best_distance / double($units)}]]
}

source [file dirname [file normalize [info script]]]/../common/repair_clocked.tcl
