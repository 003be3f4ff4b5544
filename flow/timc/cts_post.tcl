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

# Each SRAM clock pin joins the leaf net of its old net's tree whose driver
# stands nearest, so that it is clocked with the registers around it.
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
    $iterm connect $best
    utl::info FLW 842 [format "clock tree: %s/%s on %s, driver %.1f um away" \
        [[$iterm getInst] getName] [[$iterm getMTerm] getName] [$best getName] \
        [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]

    # An SRAM's clock pin loads a leaf as much as fifty flops, and the leaf
    # that takes it gets the largest buffer, or its edge at the registers
    # grows past the specification's clock slew at TT.
    foreach driver [$best getITerms] {
        if {![$driver isOutputSignal]} {
            continue
        }
        set buffer [$driver getInst]
        if {[regexp {^BUFx\d+f?_ASAP7_75t_SL$} [[$buffer getMaster] getName]]} {
            $buffer swapMaster [[ord::get_db] findMaster BUFx24_ASAP7_75t_SL]
            utl::info FLW 843 "clock tree: [$buffer getName] made BUFx24_ASAP7_75t_SL"
        }
    }
}

source [file dirname [file normalize [info script]]]/../common/repair_clocked.tcl
