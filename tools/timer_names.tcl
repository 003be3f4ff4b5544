# =============================================================================
# timer_names.tcl  Standard timer commands under laypnr's names
# =============================================================================

if {[info commands all_fanin] eq ""} {
    proc all_fanin {args} {
        return [get_fanin {*}$args]
    }
}
