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

# SCAN FLOP DATA INPUTS
# scan_en is held at 1, so every scan flop takes its scan input and never its D input, whose hold
# from the registers is cut. The elastic-buffer reads and the byte clock synchronizers, which have
# no hold relation in the functional mode, then get no hold buffers in shift either. The scan
# shift simulation shows that every chain shifts. The scan inputs' hold stays timed, and so does
# the hold from the ports, whose setup the tester budget times.
set scan_flop_data {}
foreach cell [get_cells -hierarchical -filter "ref_name =~ sg13g2_sdf*" *] {
    lappend scan_flop_data [get_pins [get_full_name $cell]/D]
}
if {[llength $scan_flop_data] == 0} {
    error "csirx_port shift constraints: no scan flop found"
}
set_false_path -hold -from [all_registers] -to $scan_flop_data
