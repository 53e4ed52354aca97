# CLOCKS
create_clock -name scan_clk -period 40.0 [get_ports core_clk]
set_clock_uncertainty -hold 0.05 [all_clocks]
