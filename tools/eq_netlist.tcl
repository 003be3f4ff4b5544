# =============================================================================
# eq_netlist.tcl  Netlist of a stage for eqcheck
# =============================================================================
# Run by laypnr with DESIGN_DB, REMOVE_PORTS and NETLIST_OUT set. The scan
# outputs are taken off this copy, as off the reference, because the
# reference has no chains; tap cells have no function and are left out.

read_db $env(DESIGN_DB)

set block [ord::get_db_block]
foreach pattern $env(REMOVE_PORTS) {
    foreach bterm [$block getBTerms] {
        if {[string match $pattern [$bterm getName]]} {
            set net [$bterm getNet]
            $bterm disconnect
            odb::dbBTerm_destroy $bterm
        }
    }
}

write_verilog -remove_cells {TAPCELL*} $env(NETLIST_OUT)
