# =============================================================================
# lane_model.tcl  Slack through each block pin, flat or on views
# =============================================================================
# Run in the router's timer, one mode and corner a session. MODEL is flat (the
# block linked from NETLISTS, with BLOCK_SPEF read into each instance) or view
# (the block's Liberty view BLOCK_LIB). Other settings: NETLISTS, TOP, SPEF,
# BLOCK, LIBS, SDCS and TABLE. Both models read the same SDCs, so an exception
# that names a block's pins acts alike in both, or fails alike.

set table [open $env(TABLE) w]
set flat [expr {$env(MODEL) eq "flat"}]

# -----------------------------------------------------------------------------
# Inputs
# -----------------------------------------------------------------------------
set inputs {}
foreach netlist $env(NETLISTS) {
    lappend inputs netlist $netlist
}
lappend inputs spef $env(SPEF)
set libs $env(LIBS)
if {$flat} {
    lappend inputs block_spef $env(BLOCK_SPEF)
} else {
    lappend inputs view $env(BLOCK_LIB)
    lappend libs $env(BLOCK_LIB)
}
foreach sdc $env(SDCS) {
    lappend inputs sdc $sdc
}
foreach {kind path} $inputs {
    if {$path eq "" || ![file isfile $path]} {
        puts $table "missing\t$kind\t$path"
        close $table
        exit 1
    }
    set date [clock format [file mtime $path] -format {%Y-%m-%d %H:%M} -gmt 1]
    puts $table "input\t$kind\t$path\t$date"
}

# -----------------------------------------------------------------------------
# Design
# -----------------------------------------------------------------------------
foreach lib $libs {
    read_liberty $lib
}
foreach netlist $env(NETLISTS) {
    read_verilog $netlist
}
link_design $env(TOP)

# Each instance of the block is hierarchical in the flat design and a leaf
# with a Liberty cell on views.
set blocks {}
foreach cell [get_cells *] {
    if {[get_property $cell ref_name] ne $env(BLOCK)} {
        continue
    }
    set hierarchical [get_property $cell is_hierarchical]
    set name [get_full_name $cell]
    if {$hierarchical == $flat && ($flat || [get_property $cell liberty_cell] ne "NULL")} {
        lappend blocks $name
        puts $table "block\t$name\t$env(MODEL)"
    } else {
        puts $table "unlinked\t$name\t$env(BLOCK)"
    }
}

sta::redirect_string_begin
if {$flat} {
    foreach block $blocks {
        read_spef -path $block $env(BLOCK_SPEF)
    }
}
read_spef $env(SPEF)
sta::redirect_string_end

# -----------------------------------------------------------------------------
# Constraints
# -----------------------------------------------------------------------------
# The port budgets count from the top's own registers in both models.
source [file join [file dirname [info script]] own_reference.tcl]
own_reference::install $blocks

set ::clock_tree_built 1
sta::redirect_string_begin
foreach sdc $env(SDCS) {
    source $sdc
}
set_propagated_clock [all_clocks]
set messages [sta::redirect_string_end]
foreach line [split $messages \n] {
    if {[string trim $line] ne ""} {
        puts $table "message\tconstraints\t[string trim $line]"
    }
}

# -----------------------------------------------------------------------------
# Slack through each pin
# -----------------------------------------------------------------------------
# On views the block pin is a leaf pin with its own slack. In the flat design
# it is a hierarchical pin, and a path through it passes the loads of its net
# on the far side: inside the block for an input, outside for an output.
proc worst {pins property} {
    set worst ""
    foreach pin $pins {
        set slack [get_property $pin $property]
        if {[string is double -strict $slack] && abs($slack) < 1e6 && ($worst eq "" || $slack < $worst)} {
            set worst $slack
        }
    }
    expr {$worst eq "" ? "none" : [format %.2f $worst]}
}

foreach block $blocks {
    foreach pin [get_pins $block/*] {
        set port [string range [get_full_name $pin] [string length $block/] end]
        set direction [get_property $pin direction]
        if {$flat} {
            set loads {}
            foreach load [get_fanout -from $pin -pin_levels 1] {
                set inside [string match $block/* [get_full_name $load]]
                if {[get_property $load direction] eq "input" && $inside == ($direction eq "input")} {
                    lappend loads $load
                }
            }
        } else {
            set loads [list $pin]
        }
        puts $table "pin\t$block\t$port\t$direction\t[worst $loads slack_max]\t[worst $loads slack_min]\t[llength $loads]"
    }
}

puts $table "end"
close $table
