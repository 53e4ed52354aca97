# CLOCK
# Far too short for the path between the two registers.
create_clock -name core_clk -period 0.2 [get_ports core_clk]

# PORTS
# data_out has no output delay, so it is an unconstrained endpoint.
set_input_delay 0.05 -clock core_clk [get_ports data_in]

# EXCEPTIONS
set_false_path -to [get_pins no_such_register/D]
