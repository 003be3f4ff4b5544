# =============================================================================
# layout_netlist.tcl  Verilog netlist of a placed or routed DEF
# =============================================================================
# Run in openroad. Settings come from the environment: LEFS, DEF and NETLIST.

foreach lef $env(LEFS) {
    read_lef $lef
}
read_def $env(DEF)

# A net may carry a port's name without being the port's net (a tie net of
# the top is named after scan_out[8]). Verilog would join the two, so such a
# net is renamed first.
set block [ord::get_db_block]
foreach net [$block getNets] {
    set port [$block findBTerm [$net getName]]
    if {$port ne "NULL" && [[$port getNet] getName] ne [$net getName]} {
        $net rename "[$net getName]_inner"
    }
}

# Physical cells carry no logic and have no simulation model.
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $env(NETLIST)
