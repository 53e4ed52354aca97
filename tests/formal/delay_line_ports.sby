[tasks]
prove_32 line_32 prove
prove_16 line_16 prove
prove_8 line_8 prove
prove_4 line_4 prove
prove_2 line_2 prove
prove_1 line_1 prove
cover_32 line_32 cover
cover_16 line_16 cover
cover_8 line_8 cover
cover_4 line_4 cover

[options]
prove: mode prove
prove: depth 6
cover: mode cover
cover_32: depth 80
cover_16: depth 48
cover_8: depth 32
cover_4: depth 24
multiclock on

[engines]
smtbmc z3

[script]
line_32: read_slang --top delay_line_ports -G WIDTH=30 -G DEPTH=32 -G BANKS=4 --single-unit csirx_clock_gate.sv csirx_delay_line.sv csirx_delay_line_release.sv kit_models.sv delay_line_ports.sv
line_16: read_slang --top delay_line_ports -G WIDTH=32 -G DEPTH=16 -G BANKS=4 --single-unit csirx_clock_gate.sv csirx_delay_line.sv csirx_delay_line_release.sv kit_models.sv delay_line_ports.sv
line_8: read_slang --top delay_line_ports -G WIDTH=32 -G DEPTH=8 -G BANKS=2 --single-unit csirx_clock_gate.sv csirx_delay_line.sv csirx_delay_line_release.sv kit_models.sv delay_line_ports.sv
line_4: read_slang --top delay_line_ports -G WIDTH=32 -G DEPTH=4 -G BANKS=2 --single-unit csirx_clock_gate.sv csirx_delay_line.sv csirx_delay_line_release.sv kit_models.sv delay_line_ports.sv
line_2: read_slang --top delay_line_ports -G WIDTH=32 -G DEPTH=2 -G BANKS=1 --single-unit csirx_clock_gate.sv csirx_delay_line.sv csirx_delay_line_release.sv kit_models.sv delay_line_ports.sv
line_1: read_slang --top delay_line_ports -G WIDTH=32 -G DEPTH=1 -G BANKS=1 --single-unit csirx_clock_gate.sv csirx_delay_line.sv csirx_delay_line_release.sv kit_models.sv delay_line_ports.sv
read_verilog -formal -DMITER=delay_line_ports -DSTIMULUS_BITS=34 -DSETTING_BITS=1 driver_steps.v
prep -top formal_driver
memory_map
opt_clean
setundef -undriven -anyseq

[files]
rtl/csirx_clock_gate.sv
rtl/csirx_delay_line.sv
tests/formal/csirx_delay_line_release.sv
tests/formal/kit_models.sv
tests/formal/delay_line_ports.sv
tests/formal/driver_steps.v
