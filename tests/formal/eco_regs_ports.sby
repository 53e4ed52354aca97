[options]
mode prove
depth 4
multiclock on

[engines]
smtbmc z3

[script]
read_slang --top eco_regs_ports --single-unit csirx_pkg.sv csirx_clock_gate.sv csirx_event_counter.sv csirx_port_status.sv csirx_core_regs.sv csirx_axi_regs.sv csirx_event_counter_eco.sv csirx_port_status_eco.sv csirx_core_regs_eco.sv csirx_axi_regs_eco.sv kit_models.sv eco_regs_ports.sv
read_verilog -formal -DMITER=eco_regs_ports -DSTIMULUS_BITS=194 -DRESET_BITS=3 driver_two_clocks.v
prep -top formal_driver

[files]
rtl/csirx_pkg.sv
rtl/csirx_clock_gate.sv
rtl/csirx_event_counter.sv
rtl/csirx_port_status.sv
rtl/csirx_core_regs.sv
rtl/csirx_axi_regs.sv
build/rtl_proofs/eco/csirx_event_counter_eco.sv
build/rtl_proofs/eco/csirx_port_status_eco.sv
build/rtl_proofs/eco/csirx_core_regs_eco.sv
build/rtl_proofs/eco/csirx_axi_regs_eco.sv
tests/formal/kit_models.sv
tests/formal/eco_regs_ports.sv
tests/formal/driver_two_clocks.v
