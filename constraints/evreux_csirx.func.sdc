source /opt/signoff/sdc.tcl

# CLOCKS
# axi_clk comes from the same generator as core_clk, divided by 2 with its rising edges aligned,
# so the two are declared with a common zero and timed together.
set core_period 6.666
set axi_period 13.332
set byte_period 8.888
create_clock -name core_clk -period $core_period -waveform [list 0 [expr {$core_period / 2}]] [get_ports core_clk]
create_clock -name axi_clk -period $axi_period -waveform [list 0 [expr {$axi_period / 2}]] [get_ports axi_clk]
foreach port {0 1 2 3} {
    foreach lane {0 1 2 3} {
        set name phy${port}_lane${lane}_byte_clk
        create_clock -name $name -period $byte_period [get_ports $name]
    }
}

set_clock_uncertainty -setup 0.2 [get_clocks core_clk]
set_clock_uncertainty -setup 0.4 [get_clocks axi_clk]
set_clock_uncertainty -setup 0.3 [get_clocks phy*_lane*_byte_clk]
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
# checked in shift. Paths from the scan_in ports keep their port budget below. The partitions'
# scan outputs feed the heads of the top's chains on the same core tree, and the chains' heads lie
# across the strip, so those paths keep the core_clk period instead of the bound.
set scan_inputs [get_pins */SCD]
set chain_registers {}
foreach register [all_registers] {
    if {![string match u_port* [get_full_name $register]]} {
        lappend chain_registers $register
    }
}
set_max_delay 3.0 -ignore_clock_latency -from $chain_registers -to $scan_inputs
set_false_path -hold -from [all_registers] -to $scan_inputs

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# SOUTH EDGE, PPI
# PPI data and controls change 1.0 to 3.5 ns after the byte clock's edge at the pin, so the
# budget counts from the pin and not from the registers' mean clock arrival.
foreach port {0 1 2 3} {
    foreach lane {0 1 2 3} {
        set name phy${port}_lane${lane}
        set ppi [get_ports "${name}_rx_data* ${name}_rx_valid ${name}_rx_active"]
        set_input_delay -clock ${name}_byte_clk -min 1.0 $ppi
        set_input_delay -clock ${name}_byte_clk -max 3.5 $ppi
    }
}

set core_outside [at_mean_arrival core_clk]
set_output_delay {*}$core_outside -min 0.0 [get_ports phy*_lane*_enable]
set_output_delay {*}$core_outside -max 3.0 [get_ports phy*_lane*_enable]

# NORTH EDGE, DSP READ PORT
set dsp_inputs [get_ports "dsp_req_valid dsp_req_addr* dsp_rsp_ready"]
set dsp_outputs [get_ports "dsp_req_ready dsp_rsp_valid dsp_rsp_data*"]
set_input_delay {*}$core_outside -min 0.0 $dsp_inputs
set_input_delay {*}$core_outside -max 3.0 $dsp_inputs
set_output_delay {*}$core_outside -min 0.0 $dsp_outputs
set_output_delay {*}$core_outside -max 3.3 $dsp_outputs

# WEST EDGE, AXI4-LITE
set axi_outside [at_mean_arrival axi_clk]
set axi_inputs [get_ports "s_axi_*" -filter "direction == input"]
set axi_outputs [concat [get_ports "s_axi_*" -filter "direction == output"] [get_ports irq]]
set_input_delay {*}$axi_outside -min 0.0 $axi_inputs
set_input_delay {*}$axi_outside -max 5.3 $axi_inputs
set_output_delay {*}$axi_outside -min 0.0 $axi_outputs
set_output_delay {*}$axi_outside -max 5.3 $axi_outputs

# WEST EDGE, SCAN
# The scan data ports carry nothing in functional mode. A small core_clk budget keeps them
# constrained, since the last chain ends in the partition farthest from the west pins.
set_input_delay {*}$core_outside -min 0.0 [get_ports scan_in*]
set_input_delay {*}$core_outside -max [expr {0.2 * $core_period}] [get_ports scan_in*]
set_output_delay {*}$core_outside -min 0.0 [get_ports scan_out*]
set_output_delay {*}$core_outside -max [expr {0.2 * $core_period}] [get_ports scan_out*]

# WEST EDGE, RESETS
set reset_inputs [get_ports "core_rst_n axi_rst_n"]
# Both resets are asynchronous inputs into reset synchronizers placed beside the west pins.
set_max_delay 3.0 -ignore_clock_latency -from $reset_inputs
# An asynchronous reset has no hold relation to either clock.
set_false_path -hold -from $reset_inputs
