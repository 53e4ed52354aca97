[options]
mode prove
depth 4
multiclock on

[engines]
smtbmc z3

[script]
read_slang --top core_regs_ports --single-unit csirx_pkg.sv csirx_clock_gate.sv csirx_event_counter.sv csirx_port_status.sv csirx_core_regs.sv csirx_event_counter_release.sv csirx_port_status_release.sv csirx_core_regs_release.sv kit_models.sv core_regs_ports.sv
read_verilog -formal -DMITER=core_regs_ports -DSTIMULUS_BITS=169 -DSETTING_BITS=1 driver_free_reset.v
prep -top formal_driver

[files]
rtl/csirx_pkg.sv
rtl/csirx_clock_gate.sv
rtl/csirx_event_counter.sv
rtl/csirx_port_status.sv
rtl/csirx_core_regs.sv
tests/formal/csirx_event_counter_release.sv
tests/formal/csirx_port_status_release.sv
tests/formal/csirx_core_regs_release.sv
tests/formal/kit_models.sv
tests/formal/core_regs_ports.sv
tests/formal/driver_free_reset.v
