# =============================================================================
# finish.tcl  Fill, supplies and the ECO's layout views
# =============================================================================

foreach lef $env(LEFS) {
    read_lef $lef
}
foreach lib $env(LIBS) {
    read_liberty $lib
}
read_def $env(DEF_IN)

set block [ord::get_db_block]

filler_placement $env(FILL_CELLS)

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_placement

# The netlist leaves out the cells that have no timing view: fill, decaps
# and taps.
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {![$master isBlock] && [get_lib_cells -quiet */[$master getName]] eq ""} {
            lappend physical [$master getName]
        }
    }
}

write_def $env(DEF_OUT)
write_verilog -remove_cells $physical $env(VERILOG_OUT)
write_db $env(DB_OUT)
