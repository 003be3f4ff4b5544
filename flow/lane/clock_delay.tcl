# =============================================================================
# clock_delay.tcl  clk_half and clk_qtr delayed to clk_dac's arrival
# =============================================================================

# Without their root buffers, clk_half and clk_qtr reach the lane's registers
# about 57 and 38 ps before clk_dac, while the lane's own constraints in both
# modes have all three ports switch together. The coefficient swap from the
# clk_qtr shadow registers into the clk_dac active ones then missed hold at
# 217 ends, which took about half of the clock-tree stage's hold buffers. A
# chain of buffers behind each of the two ports brings their trees to
# clk_dac's mean arrival. The chain is SLVT like the trees, so that it scales
# with them from the slow corner to the fast one.
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]

proc lane_mean_arrival {clock corner} {
    estimate_parasitics -placement
    return [mean_clock_arrival $clock $corner]
}

set delay_cell BUFx2_ASAP7_75t_SL
set corners    $::env(CORNERS)
set block      [ord::get_db_block]
set unit       [$block getDbUnitsPerMicron]

foreach clock {clk_half clk_qtr} {
    set net [[$block findBTerm $clock] getNet]
    set gate [[lindex [$net getITerms] 0] getInst]
    lassign [$gate getLocation] x y
    set location [list [expr {double($x) / $unit}] [expr {double($y) / $unit}]]

    set before {}
    set target {}
    foreach corner $corners {
        dict set before $corner [lane_mean_arrival $clock $corner]
        dict set target $corner [lane_mean_arrival clk_dac $corner]
    }

    # Buffers go in one at a time until the next would overshoot by more
    # than it closes, judged at the slow corner.
    set corner  [lindex $corners 0]
    set arrival [dict get $before $corner]
    set count   0
    while {$count < 10} {
        insert_buffer -buffer_cell $delay_cell -net [$net getName] -location $location \
            -buffer_name ${clock}_delay -net_name ${clock}_delay
        incr count
        set next [lane_mean_arrival $clock $corner]
        set step [expr {$next - $arrival}]
        set arrival $next
        if {[dict get $target $corner] - $arrival < $step / 2.0} {
            break
        }
    }

    foreach corner $corners {
        set after [lane_mean_arrival $clock $corner]
        utl::info FLW 871 [format "clock delay: %s at %s from %.1f to %.1f ps with %d buffers\
            (clk_dac %.1f ps)" $clock $corner [dict get $before $corner] $after $count \
            [dict get $target $corner]]
    }
}
detailed_placement
