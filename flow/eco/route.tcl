# =============================================================================
# route.tcl  Incremental route of the nets that the ECO touched
# =============================================================================

foreach lef $env(LEFS) {
    read_lef $lef
}
foreach lib $env(LIBS) {
    read_liberty $lib
}
read_def $env(DEF_IN)

set block [ord::get_db_block]

# The top's layers, as the flow routed it
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

# -----------------------------------------------------------------------------
# Global route of the touched nets
# -----------------------------------------------------------------------------
set names {}
foreach file $env(NETS_FILES) {
    set handle [open $file]
    foreach name [split [read $handle] \n] {
        if {$name ne ""} {
            dict set names $name 1
        }
    }
    close $handle
}

if {[dict size $names] == 0} {
    utl::info FLW 643 "no net to route"
    write_def $env(DEF_OUT)
    exit
}

global_route -start_incremental
set destroyed 0
foreach name [dict keys $names] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        utl::error FLW 641 "no net $name to route"
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr destroyed
    }
}
utl::info FLW 642 "[dict size $names] nets to route, $destroyed of them lost their wires"
global_route -end_incremental

# -----------------------------------------------------------------------------
# Detailed route
# -----------------------------------------------------------------------------
# The router moves wires of untouched nets to make way, clock trunks among
# them, so every untouched clock net's wire is fixed for the route and set
# back after it. Signal nets stay free: with every wire fixed, the trials
# ended with violations.
set held {}
foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK" && [$net getWire] ne "NULL" && ![dict exists $names [$net getName]]} {
        lappend held [list $net [$net getWireType]]
        $net setWireType FIXED
    }
}

detailed_route -droute_end_iter 64 -verbose 1 -output_drc $env(DRC_OUT)
if {[file size $env(DRC_OUT)] > 0} {
    utl::error FLW 644 "the route left violations, listed in $env(DRC_OUT)"
}
foreach entry $held {
    lassign $entry net type
    $net setWireType $type
}

write_def $env(DEF_OUT)
