create_clock -name scan_clk -period 40.0 [get_ports scan_clk]
create_clock -name core_clk -period 40.0 [get_ports core_clk]
set_input_delay 0.0 -clock core_clk [get_ports data_in]
set_output_delay 0.0 -clock core_clk [get_ports data_out]
