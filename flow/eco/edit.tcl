# =============================================================================
# edit.tcl  Netlist edits of the ECO on the routed start
# =============================================================================

foreach lef $env(LEFS) {
    read_lef $lef
}
foreach lib $env(LIBS) {
    read_liberty $lib
}
read_def $env(DEF_IN)

set block [ord::get_db_block]
set db    [ord::get_db]

remove_fillers

# -----------------------------------------------------------------------------
# Edit commands
# -----------------------------------------------------------------------------
set touched {}
set new_cells {}
set new_pins {}

proc find_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        utl::error FLW 601 "no instance $name"
    }
    return $inst
}

proc find_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        utl::error FLW 602 "no net $name"
    }
    return $net
}

proc find_iterm {inst_name pin} {
    set iterm [[find_inst $inst_name] findITerm $pin]
    if {$iterm eq "NULL"} {
        utl::error FLW 603 "no pin $pin on $inst_name"
    }
    return $iterm
}

# A net may not share its name with an instance: the sign-off's timer then
# reads the net's nodes in the SPEF as pins of the instance, and leaves the
# net without parasitics.
proc eco_net_add {name} {
    if {[$::block findNet $name] ne "NULL"} {
        utl::error FLW 604 "net $name exists already"
    }
    if {[$::block findInst $name] ne "NULL"} {
        utl::error FLW 612 "net $name would share its name with an instance"
    }
    odb::dbNet_create $::block $name
    dict set ::touched $name 1
}

proc eco_cell_add {name master_name} {
    set master [$::db findMaster $master_name]
    if {$master eq "NULL"} {
        utl::error FLW 605 "no master $master_name for $name"
    }
    if {[get_lib_cells -quiet */$master_name] eq ""} {
        utl::error FLW 606 "master $master_name of $name has no timing view"
    }
    if {[$::block findInst $name] ne "NULL"} {
        utl::error FLW 607 "instance $name exists already"
    }
    if {[$::block findNet $name] ne "NULL"} {
        utl::error FLW 613 "instance $name would share its name with a net"
    }
    odb::dbInst_create $::block $master $name
    dict set ::new_cells $name 1
}

proc eco_connect {inst_name pin net_name} {
    set iterm [find_iterm $inst_name $pin]
    if {[$iterm getNet] ne "NULL"} {
        utl::error FLW 608 "$inst_name/$pin is still on [[$iterm getNet] getName]"
    }
    $iterm connect [find_net $net_name]
    dict set ::touched $net_name 1
    if {![dict exists $::new_cells $inst_name]} {
        dict set ::new_pins $inst_name/$pin 1
    }
}

proc eco_disconnect {inst_name pin} {
    set iterm [find_iterm $inst_name $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        utl::error FLW 609 "$inst_name/$pin is on no net"
    }
    dict set ::touched [$net getName] 1
    $iterm disconnect
}

# Clock joins wait for the placement of the new registers.
proc eco_clock {inst_name pin root} {
    find_iterm $inst_name $pin
}

proc eco_cell_remove {name} {
    set inst [find_inst $name]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set ::touched [$net getName] 1
        }
    }
    odb::dbInst_destroy $inst
}

source $env(EDITS)

# -----------------------------------------------------------------------------
# Nets left without pins
# -----------------------------------------------------------------------------
set kept {}
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        utl::info FLW 610 "net $name has no pins left and is removed"
        odb::dbNet_destroy $net
    } else {
        lappend kept $name
    }
}

utl::info FLW 611 "[dict size $new_cells] cells to place, [llength $kept] nets touched"

set out [open $env(NETS_OUT) w]
puts $out [join $kept \n]
close $out
set out [open $env(CELLS_OUT) w]
foreach name [dict keys $new_cells] {
    puts $out [list cell $name]
}
foreach name [dict keys $new_pins] {
    puts $out [list pin $name]
}
close $out
write_def $env(DEF_OUT)
