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

# SCAN FLOP DATA INPUTS
# scan_en is held at 1, so every scan flop of the block takes its scan input and never its D
# input. The flat block mixes the partitions' shift trees with the top's, and D pins that capture
# nothing then show hold misses. The hold of the D pins of every scan flop is cut here, the paths
# from the top's ports and the partitions' pins too, as the top's own shift constraints cut them
# at the partition pins, and the scan shift simulation shows that every chain shifts. The
# partition's own constraints keep its ports' hold, which its tester budget times.
set scan_flop_data {}
foreach cell [get_cells -hierarchical -filter "ref_name =~ sg13g2_sdf*" *] {
    lappend scan_flop_data [get_pins [get_full_name $cell]/D]
}
if {[llength $scan_flop_data] == 0} {
    error "flat constraints: no scan flop found"
}
set_false_path -hold -to $scan_flop_data
