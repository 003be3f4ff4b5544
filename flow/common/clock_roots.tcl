# =============================================================================
# clock_roots.tcl  Root buffers taken off the clock ports
# =============================================================================

# The tree builder puts a buffer on every clock port, although each port here
# drives only the gates or test muxes beside it. That buffer delays every sink
# alike and balances nothing, so it is taken out again. A buffer that drives
# any register, or a port net with other loads, stays.
set removed {}
foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "CLOCK"} {
        continue
    }
    set loads [$net getITerms]
    if {[llength $loads] != 1} {
        continue
    }
    set buffer [[lindex $loads 0] getInst]
    if {![string match clkbuf_0_* [$buffer getName]] ||
        ![string match BUF* [[$buffer getMaster] getName]]} {
        continue
    }
    set gates_only 1
    foreach iterm [$buffer getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        foreach load [[$iterm getNet] getITerms] {
            if {$load eq $iterm} {
                continue
            }
            if {![regexp {^(ICG|AO22)} [[[$load getInst] getMaster] getName]]} {
                set gates_only 0
            }
        }
    }
    if {$gates_only} {
        lappend removed [$buffer getName]
    }
}
if {[llength $removed]} {
    remove_buffers [get_cells $removed]
}
utl::info FLW 852 "clock roots: [llength $removed] port buffers removed ([join $removed {, }])"
