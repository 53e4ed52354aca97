# CLOCKS
# The core period can be shortened from the environment to make a test fail.
set core_period [expr {[info exists ::env(TEST_CORE_PERIOD)] ? $::env(TEST_CORE_PERIOD) : 6.666}]
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name axi_clk -period [expr {2 * $core_period}] [get_ports axi_clk]
create_clock -name phy0_lane0_byte_clk -period 8.888 [get_ports phy0_lane0_byte_clk]
set_clock_uncertainty -setup 0.2 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [all_clocks]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay
