[options]
mode prove
depth 4

[engines]
smtbmc z3

[script]
read_slang --top chirp_buffer_ports --single-unit csirx_chirp_ram.sv csirx_chirp_buffer.sv kit_models.sv chirp_buffer_ports.sv
read_verilog -formal -DMITER=chirp_buffer_ports -DSTIMULUS_BITS=32 -DSETTING_BITS=1 driver_cycles.v
prep -top formal_driver
chformal -remove c:*one_address
delete t:$print
setundef -undriven -anyseq

[files]
rtl/csirx_chirp_ram.sv
rtl/csirx_chirp_buffer.sv
tests/formal/kit_models.sv
tests/formal/chirp_buffer_ports.sv
tests/formal/driver_cycles.v
