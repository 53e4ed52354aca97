# The partition's own shift exception for every copy in the flat top, found by query. A query
# that finds nothing stops the session.
proc copy_objects {kind copy pattern} {
    set found [get_$kind -quiet $copy/$pattern]
    if {[llength $found] == 0} {
        error "flat constraints: no $kind match $copy/$pattern"
    }
    return $found
}

foreach copy [lmap cell [get_cells -filter "ref_name == csirx_port" *] {get_full_name $cell}] {
    # BYTE CLOCK SYNCHRONIZERS
    # In shift the first synchronizer stages take their scan input, and their functional input has
    # no hold relation to its launching byte clock, as in the functional mode.
    set_false_path -hold -to [copy_objects pins $copy u_lane_rx*.u_buffer.u_*_sync.meta_q*/D]
}
