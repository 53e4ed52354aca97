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
# The tester drives and samples every port on scan_clk.
set scan_outside [at_mean_arrival scan_clk]
set tester_inputs [delete_from_list [all_inputs] [get_ports scan_clk]]
set_input_delay {*}$scan_outside -min 0.0 $tester_inputs
set_input_delay {*}$scan_outside -max 10.0 $tester_inputs
set_output_delay {*}$scan_outside -min 0.0 [all_outputs]
set_output_delay {*}$scan_outside -max 10.0 [all_outputs]

# BYTE CLOCK SYNCHRONIZERS
# In shift the first synchronizer stages take their scan input, and their functional input has no
# hold relation to its launching byte clock, as in the functional mode.
set_false_path -hold -to [get_pins u_lane_rx*.u_buffer.u_*_sync.meta_q*/D]
