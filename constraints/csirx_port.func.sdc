source /opt/signoff/sdc.tcl

# CLOCKS
set core_period 6.666
set byte_period 8.888
create_clock -name core_clk -period $core_period [get_ports core_clk]
foreach lane {0 1 2 3} {
    create_clock -name lane${lane}_byte_clk -period $byte_period [get_ports lane${lane}_byte_clk]
}

set_clock_uncertainty -setup 0.2 [get_clocks core_clk]
set_clock_uncertainty -setup 0.3 [get_clocks lane*_byte_clk]
set_clock_uncertainty -hold 0.05 [all_clocks]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# MODE
# Functional mode: the clock muxes pass the functional clocks and the reset bypasses are off.
set_case_analysis 0 [get_ports scan_mode]
# The scan path of every flop is deselected outside shift.
set_case_analysis 0 [get_ports scan_en]
# With scan_en at 0 no scan flop takes its scan input, but the library's scan-input checks carry no
# condition on the enable. Where a chain changes clock tree through a lockup latch these paths
# cross clocks, so every scan input fed by a register keeps the crossing bound, and its hold is
# checked in shift. Paths from the scan_in ports keep their port budget below.
set scan_inputs [get_pins */SCD]
set_max_delay 3.0 -ignore_clock_latency -from [all_registers] -to $scan_inputs
set_false_path -hold -from [all_registers] -to $scan_inputs

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# SOUTH EDGE, PPI
# PPI data and controls change 1.0 to 3.5 ns after the byte clock's edge at the pin, so the
# budget counts from the pin and not from the registers' mean clock arrival.
foreach lane {0 1 2 3} {
    set ppi [get_ports "lane${lane}_rx_data* lane${lane}_rx_valid lane${lane}_rx_active"]
    set_input_delay -clock lane${lane}_byte_clk -min 1.0 $ppi
    set_input_delay -clock lane${lane}_byte_clk -max 3.5 $ppi
}

set core_outside [at_mean_arrival core_clk]
set_output_delay {*}$core_outside -min 0.0 [get_ports lane*_enable]
set_output_delay {*}$core_outside -max 3.0 [get_ports lane*_enable]

# NORTH EDGE, TOP CONNECTIONS
# Both sides register these ports, so each side takes a share of the core_clk period. The top
# launches inputs by 40% of the period, and outputs are due at 40% so that the top keeps 60% for
# its longer wires to the bank sets and its own register stage.
set north_inputs [get_ports "core_rst_n cfg_* scan_in*"]
set north_outputs [get_ports "sts_* res0_* res1_* scan_out*"]
set_input_delay {*}$core_outside -min 0.0 $north_inputs
set_input_delay {*}$core_outside -max [expr {0.4 * $core_period}] $north_inputs
set_output_delay {*}$core_outside -min 0.0 $north_outputs
set_output_delay {*}$core_outside -max [expr {0.6 * $core_period}] $north_outputs

# BYTE CLOCK CROSSINGS
set sync_inputs [get_pins u_lane_rx*.u_buffer.u_*_sync.meta_q*/D]
# Gray pointers and the overflow toggles enter two-stage synchronizers in the other lane domain.
# The bound keeps each pointer bus settled well within a byte clock, with little skew between bits.
set_max_delay 3.0 -ignore_clock_latency -to $sync_inputs
# The synchronizer inputs have no hold relation to their launching clock.
set_false_path -hold -to $sync_inputs

set buffer_storage [get_cells u_lane_rx*.u_buffer.storage_q*]
# The core domain reads the elastic buffer storage directly. An entry is written two core edges
# before the synchronized write pointer admits it, so the bound keeps it settled at the read.
set_max_delay 3.0 -ignore_clock_latency -from $buffer_storage -to [get_clocks core_clk]
# The storage read has no hold relation to the core clock.
set_false_path -hold -from $buffer_storage -to [get_clocks core_clk]

set lane_reset_pins [get_pins u_lane_rx*.u_reset_sync.stage_q*/RESET_B]
# The lane reset leaves the core domain for the byte clock's reset synchronizer, whose flops it
# clears asynchronously.
set_max_delay 3.0 -ignore_clock_latency -to $lane_reset_pins
# The reset synchronizer's release is timed on the byte clock; its clear has no hold relation.
set_false_path -hold -to $lane_reset_pins
