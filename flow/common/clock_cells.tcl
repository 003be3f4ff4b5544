# =============================================================================
# clock_cells.tcl  Clock gates and test muxes on SLVT
# =============================================================================

# The RTL instantiates its clock gates and test muxes as RVT cells, and every
# sink's insertion delay passes through them. Their SLVT twins have the same
# footprint, so they are swapped in place before the tree is built.
set db      [ord::get_db]
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(ICGx\d+|AO22x2)_ASAP7_75t_R$} $master -> base]} {
        continue
    }
    if {$base eq "AO22x2" && ![string match *_mux.u_cell [$inst getName]]} {
        continue
    }
    set twin [$db findMaster ${base}_ASAP7_75t_SL]
    if {$twin eq "NULL"} {
        utl::error FLW 850 "clock cells: no ${base}_ASAP7_75t_SL in the libraries"
    }
    $inst swapMaster $twin
    incr swapped
}
utl::info FLW 851 "clock cells: $swapped gates and muxes on SLVT"

source [file dirname [file normalize [info script]]]/clock_wires.tcl
