# =============================================================================
# recovery_apply.tcl  Threshold swaps on a routed database
# =============================================================================
# Settings come from the environment: DB_IN, LIBS, SWAPS (the stage's table),
# DB_OUT, DEF_OUT and VERILOG_OUT. Only masters change: no placement, no
# routing, no new cell.

foreach lib $env(LIBS) {
    read_liberty $lib
}
read_db $env(DB_IN)

set db    [ord::get_db]
set block [ord::get_db_block]

# -----------------------------------------------------------------------------
# Swaps
# -----------------------------------------------------------------------------
# Each row names the instance, its master in the start database and the new
# one. A row that does not match the database stops the session.
set file [open $env(SWAPS)]
gets $file
set count 0
while {[gets $file line] >= 0} {
    lassign [split $line \t] scope name from to
    set instance [$block findInst $name]
    if {$instance eq "NULL"} {
        puts stderr "FAULT  no instance $name"
        exit 1
    }
    set current [[$instance getMaster] getName]
    if {$current ne $from} {
        puts stderr "FAULT  $name is $current, the table says $from"
        exit 1
    }
    set master [$db findMaster $to]
    if {$master eq "NULL"} {
        puts stderr "FAULT  no master $to"
        exit 1
    }
    set location [$instance getLocation]
    set orient [$instance getOrient]
    if {![$instance swapMaster $master]} {
        puts stderr "FAULT  $name: $from can't be swapped for $to"
        exit 1
    }
    if {[$instance getLocation] ne $location || [$instance getOrient] ne $orient} {
        puts stderr "FAULT  $name moved in the swap"
        exit 1
    }
    incr count
}
close $file
puts "swapped $count cells"

# -----------------------------------------------------------------------------
# Outputs
# -----------------------------------------------------------------------------
# The netlist leaves out the cells that have no timing view, as the flow's
# final netlist does.
set physical {}
foreach lib [$db getLibs] {
    foreach master [$lib getMasters] {
        if {![$master isBlock] && [get_lib_cells -quiet */[$master getName]] eq ""} {
            lappend physical [$master getName]
        }
    }
}

write_db $env(DB_OUT)
write_def $env(DEF_OUT)
write_verilog -remove_cells $physical $env(VERILOG_OUT)
