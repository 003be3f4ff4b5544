# =============================================================================
# scan_swap.tcl  Replace plain flip-flops by scan flip-flops
# =============================================================================
# Run before the floorplan with SCAN_ENABLE_PORT set. Each DFFHQN becomes
# the SDFH of the same drive and threshold, with SE on the scan enable and SI
# left for the stitching after global placement. Both cells store the
# complement of D, so the function does not change. Flops with an
# asynchronous reset have no scan twin in the kit and stay as they are.

proc scan_swap {enable_port} {
    set db    [ord::get_db]
    set block [ord::get_db_block]

    set enable_net [[$block findBTerm $enable_port] getNet]
    if {$enable_net eq "NULL"} {
        utl::error FLW 801 "scan swap: port $enable_port drives no net"
    }

    set swapped 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
            continue
        }
        set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
        if {$scan_master eq "NULL"} {
            utl::error FLW 802 "scan swap: no SDFHx${drive}_ASAP7_75t_$vt in the libraries"
        }

        set name [$inst getName]
        set nets {}
        foreach pin {D CLK QN} {
            dict set nets $pin [[$inst findITerm $pin] getNet]
        }

        set scan_inst [odb::dbInst_create $block $scan_master "${name}_scan"]
        dict for {pin net} $nets {
            if {$net ne "NULL"} {
                [$scan_inst findITerm $pin] connect $net
            }
        }
        [$scan_inst findITerm SE] connect $enable_net

        odb::dbInst_destroy $inst
        $scan_inst rename $name
        incr swapped
    }
    utl::info FLW 803 "scan swap: $swapped flip-flops replaced by scan flip-flops"
    return $swapped
}

scan_swap $::env(SCAN_ENABLE_PORT)
