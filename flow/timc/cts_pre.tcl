# =============================================================================
# cts_pre.tcl  Clock wires and SRAM clock pins before the tree
# =============================================================================

source [file dirname [file normalize [info script]]]/../common/clock_cells.tcl

# The tree builder puts SRAMs on a macro tree of their own, which can clock
# them well apart from the registers that they talk to. The clock pins of the
# SRAMs in LEVEL_SRAMS leave their nets here, and cts_post.tcl hangs each on
# the nearest leaf of the register tree.
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ni $::env(LEVEL_SRAMS)} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$iterm isInputSignal]} {
            continue
        }
        set pin [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
        if {![get_property $pin is_register_clock]} {
            continue
        }
        lappend ::sram_clock_pins [list $iterm [$net getName]]
        $iterm disconnect
    }
}
utl::info FLW 841 "clock tree: [llength $::sram_clock_pins] SRAM clock pins held out"
