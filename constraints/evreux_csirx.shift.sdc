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

# PARTITIONS AS SHIFT VIEWS
# The layout flow and its checks time the top alone, on the partitions' shift views, where the
# mean arrival below covers the top's registers only. The block's mean over every register lies
# later, and on the views the outputs need up to 0.26 ns more hold at the slow corner to meet it
# (runs shift_mode). An output delay holds at every corner, so the fast corner keeps 0.26 ns too.
set shift_views [expr {[lsearch -glob [lmap library [get_libs *] {get_name $library}] csirx_port_shift_*] >= 0}]
set view_output_hold [expr {$shift_views ? 0.26 : 0.0}]

# TESTER PORTS
# The tester drives and samples every port on scan_clk.
set scan_outside [at_mean_arrival scan_clk]
set tester_inputs [delete_from_list [all_inputs] [get_ports scan_clk]]
set_input_delay {*}$scan_outside -min 0.0 $tester_inputs
set_input_delay {*}$scan_outside -max 10.0 $tester_inputs
set_output_delay {*}$scan_outside -min [expr {-$view_output_hold}] [all_outputs]
set_output_delay {*}$scan_outside -max 10.0 [all_outputs]

# BOUNDARY DATA PINS
# The partitions' PPI and configuration inputs feed only data inputs of scan flops inside them,
# and their status and result outputs only data inputs of the top's scan flops. In shift those
# flops take their scan input, so on the shift views these holds are cut, as the flat constraints
# cut them at the flops. The functional mode times the same paths on the same trees behind the
# clock muxes.
if {$shift_views} {
    set_false_path -hold -to [get_pins "u_port*/lane*_rx_* u_port*/cfg_*"]
    set_false_path -hold -through [get_pins "u_port*/sts_* u_port*/res0_* u_port*/res1_*"]
}
