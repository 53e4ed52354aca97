# The partition's own exceptions for every copy in the flat top, with the objects of each copy
# found by query. A query that finds nothing stops the session, since its exception would then
# leave a crossing or a scan input unbounded without a word.
proc copy_objects {kind copy pattern} {
    set found [get_$kind -quiet $copy/$pattern]
    if {[llength $found] == 0} {
        error "flat constraints: no $kind match $copy/$pattern"
    }
    return $found
}

foreach copy [lmap cell [get_cells -filter "ref_name == csirx_port" *] {get_full_name $cell}] {
    # SCAN INPUTS
    # scan_en is held at 0, but the scan-input checks carry no condition on it. Where a chain
    # changes clock tree through a lockup latch these paths cross clocks, so every scan input fed
    # by a register of the copy keeps the crossing bound and its hold is checked in shift. A chain
    # that enters the copy from the top or from the copy before it keeps a whole core_clk cycle,
    # as the two levels' port budgets give it.
    set copy_registers [get_cells [lsearch -all -inline -glob [lmap cell [all_registers -cells] {get_full_name $cell}] $copy/*]]
    set scan_inputs [copy_objects pins $copy */SCD]
    set_max_delay 3.0 -ignore_clock_latency -from $copy_registers -to $scan_inputs
    set_false_path -hold -from $copy_registers -to $scan_inputs

    # BYTE CLOCK CROSSINGS
    # Gray pointers and the overflow toggles enter two-stage synchronizers in the other lane
    # domain. The bound keeps each pointer bus settled well within a byte clock, with little skew
    # between bits, and a first stage has no hold relation to its launching clock.
    set sync_inputs [copy_objects pins $copy u_lane_rx*.u_buffer.u_*_sync.meta_q*/D]
    set_max_delay 3.0 -ignore_clock_latency -to $sync_inputs
    set_false_path -hold -to $sync_inputs

    # The core reads the elastic buffer storage directly, two core edges after an entry is written
    # and before the synchronized write pointer admits it, so the read has no hold relation.
    set buffer_storage [copy_objects cells $copy u_lane_rx*.u_buffer.storage_q*]
    set_max_delay 3.0 -ignore_clock_latency -from $buffer_storage -to [get_clocks core_clk]
    set_false_path -hold -from $buffer_storage -to [get_clocks core_clk]

    # The lane reset leaves the core domain and clears the byte clock's reset synchronizer
    # asynchronously. Its release is timed on the byte clock.
    set lane_reset_pins [copy_objects pins $copy u_lane_rx*.u_reset_sync.stage_q*/RESET_B]
    set_max_delay 3.0 -ignore_clock_latency -to $lane_reset_pins
    set_false_path -hold -to $lane_reset_pins
}
