# =============================================================================
# clock_delay.tcl  Delay after the ring's test mux
# =============================================================================

# In shift, scan_clk reaches every tree through the test muxes, and the short
# clk_ring tree launched into the long clk_half and clk_qtr trees of the
# register file and the engine, which took hundreds of hold buffers. A chain
# of buffers after the ring's mux brings its tree to the divided clocks' mean
# arrival. In function clk_ring is asynchronous to the rest and its port
# budgets count from its own mean arrival, so the chain costs only its power.
# clk_obs needs none: the repaired scan_clk net reaches its mux about 145 ps
# after the clk_dac mux at FF, which makes up for its short tree in shift,
# and a chain there moved 360 hold buffers onto the obs_data inputs. The
# chain is SLVT like the trees, so that it scales with them from the slow
# corner to the fast one.
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# The hook is sourced inside a procedure, so the corner is kept globally.
set ::delay_corner [lindex $::env(CORNERS) 0]
proc mean_arrival {clock} {
    estimate_parasitics -placement
    return [mean_clock_arrival $clock $::delay_corner]
}

set target [expr {([mean_arrival clk_half] + [mean_arrival clk_qtr]) / 2.0}]
set delay_cell BUFx2_ASAP7_75t_SL
set block [ord::get_db_block]
set unit  [$block getDbUnitsPerMicron]

foreach {clock mux} {clk_ring u_clocks.u_ring_mux.u_cell} {
    set inst [$block findInst $mux]
    set net  [[$inst findITerm Y] getNet]
    lassign [$inst getLocation] x y
    set location [list [expr {double($x) / $unit}] [expr {double($y) / $unit}]]

    # One buffer gives its delay, and the rest of the chain follows from it.
    set before [mean_arrival $clock]
    insert_buffer -buffer_cell $delay_cell -net [$net getName] -location $location \
        -buffer_name ${clock}_delay -net_name ${clock}_delay
    set step [expr {[mean_arrival $clock] - $before}]
    set count [expr {$step > 0 ? int(round(($target - $before) / $step)) : 1}]
    for {set index 1} {$index < $count} {incr index} {
        insert_buffer -buffer_cell $delay_cell -net [$net getName] -location $location \
            -buffer_name ${clock}_delay -net_name ${clock}_delay
    }
    utl::info FLW 861 [format "clock delay: %s from %.1f to %.1f ps with %d buffers (aim %.1f ps)" \
        $clock $before [mean_arrival $clock] [expr {max($count, 1)}] $target]
}
detailed_placement
