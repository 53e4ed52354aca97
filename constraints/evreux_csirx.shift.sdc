source /opt/signoff/sdc.tcl

# CLOCKS
# In shift mode every clock mux passes scan_clk, so it is the only clock.
set scan_period 40.0
create_clock -name scan_clk -period $scan_period [get_ports scan_clk]

set_clock_uncertainty -setup 0.2 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.05 [get_clocks scan_clk]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# MODE
# Scan mode: every clock mux selects scan_clk and the reset synchronizers pass the held reset pin.
set_case_analysis 1 [get_ports scan_mode]
# Shift: every scan flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# TESTER PORTS
# The tester drives and samples every port on scan_clk. The budgets count from the mean scan_clk
# arrival over the top's own registers, against which the top is signed off. In a flat session
# the partitions' registers are in the design too, and they take scan_clk at their own pins and
# come on average 0.6 ns later at the slow corner (runs shift_mode), so the reference is then the
# top's register nearest that mean at every corner.
proc top_register_reference {clock} {
    # The arrivals are read with the tree propagated, as the sign-off helper reads them once told
    # that the tree stands. On ideal clocks every register had the same arrival, and the first one
    # found was taken, an AXI register behind its delay chain.
    if {[info exists ::clock_tree_built] && $::clock_tree_built} {
        set_propagated_clock [all_clocks]
    }
    set partitions [lmap cell [get_cells -filter "ref_name == csirx_port" *] {get_full_name $cell}]
    set scenes [lmap scene [get_scenes] {get_name $scene}]
    set arrivals {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set name [get_full_name $pin]
        if {[lsearch -exact $partitions [lindex [split $name /] 0]] >= 0} {
            continue
        }
        set cell [get_cells -of_objects $pin]
        if {[get_property $cell is_macro] || [get_property $cell is_memory] || [get_property $cell is_clock_gate]} {
            continue
        }
        foreach scene $scenes {
            with_output_to_variable text [list report_arrival -scene $scene -digits 6 $pin]
            if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
                dict set arrivals $pin $scene [expr {($early + $late) / 2}]
            }
        }
    }
    set registers [dict keys [dict filter $arrivals script {pin times} {expr {[dict size $times] == [llength $scenes]}}]]
    if {[llength $registers] == 0} {
        error "shift constraints: no register of the top on $clock"
    }
    set spread [lmap pin $registers {dict get $arrivals $pin [lindex $scenes 0]}]
    if {[tcl::mathfunc::max {*}$spread] == [tcl::mathfunc::min {*}$spread]} {
        error "shift constraints: every register of the top has one $clock arrival, so the tree is not propagated"
    }
    foreach scene $scenes {
        set mean($scene) [expr {[tcl::mathop::+ {*}[lmap pin $registers {dict get $arrivals $pin $scene}]] / [llength $registers]}]
    }
    set best ""
    foreach pin $registers {
        set gap [tcl::mathfunc::max {*}[lmap scene $scenes {expr {abs([dict get $arrivals $pin $scene] - $mean($scene))}}]]
        if {$best eq "" || $gap < $best_gap} {
            set best $pin
            set best_gap $gap
        }
    }
    return [list -clock $clock -reference_pin $best]
}

set flat [expr {[lsearch [lmap cell [get_cells u_port*] {get_property $cell is_hierarchical}] 1] >= 0}]
if {$flat} {
    set scan_outside [top_register_reference scan_clk]
} else {
    set scan_outside [at_mean_arrival scan_clk]
}
set tester_inputs [delete_from_list [all_inputs] [get_ports scan_clk]]
set_input_delay {*}$scan_outside -min 0.0 $tester_inputs
set_input_delay {*}$scan_outside -max 10.0 $tester_inputs
set_output_delay {*}$scan_outside -min 0.0 [all_outputs]
set_output_delay {*}$scan_outside -max 10.0 [all_outputs]

# BOUNDARY DATA PINS
# The partitions' PPI and configuration inputs feed only data inputs of scan flops inside them,
# and their status and result outputs only data inputs of the top's scan flops. In shift those
# flops take their scan input, so where the partitions are timed by their shift views (the layout
# flow and its checks) these holds are cut, as the flat constraints cut them at the flops. The
# functional mode times the same paths on the same trees behind the clock muxes.
set shift_views [expr {[lsearch -glob [lmap library [get_libs *] {get_name $library}] csirx_port_shift_*] >= 0}]
if {$shift_views} {
    set_false_path -hold -to [get_pins "u_port*/lane*_rx_* u_port*/cfg_*"]
    set_false_path -hold -through [get_pins "u_port*/sts_* u_port*/res0_* u_port*/res1_*"]
}
