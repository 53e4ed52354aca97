[tasks]
prove_32 prove
prove_16 prove
prove_8 prove
prove_4 prove
prove_2 prove
prove_1 prove
cover_32 cover
cover_16 cover
cover_8 cover
cover_4 cover
cover_2 cover
cover_1 cover
held_8 cover
held_4 cover
ports_16 bmc
ports_8 bmc

[options]
prove: mode prove
prove: depth 4
cover: mode cover
cover_32: depth 72
cover_16: depth 40
cover_8: depth 24
held_8: depth 24
cover_4: depth 16
held_4: depth 16
cover_2: depth 12
cover_1: depth 12
bmc: mode bmc
bmc: depth 40
multiclock on

[engines]
smtbmc z3

[script]
prove_32: read_slang --top delay_line_ports -G WIDTH=30 -G DEPTH=32 -G BANKS=4 --single-unit csirx_clock_gate.sv csirx_delay_line.sv csirx_delay_line_release.sv kit_models.sv delay_line_ports.sv
prove_16: read_slang --top delay_line_ports -G WIDTH=32 -G DEPTH=16 -G BANKS=4 --single-unit csirx_clock_gate.sv csirx_delay_line.sv csirx_delay_line_release.sv kit_models.sv delay_line_ports.sv
prove_8: read_slang --top delay_line_ports -G WIDTH=32 -G DEPTH=8 -G BANKS=2 --single-unit csirx_clock_gate.sv csirx_delay_line.sv csirx_delay_line_release.sv kit_models.sv delay_line_ports.sv
prove_4: read_slang --top delay_line_ports -G WIDTH=32 -G DEPTH=4 -G BANKS=2 --single-unit csirx_clock_gate.sv csirx_delay_line.sv csirx_delay_line_release.sv kit_models.sv delay_line_ports.sv
prove_2: read_slang --top delay_line_ports -G WIDTH=32 -G DEPTH=2 -G BANKS=1 --single-unit csirx_clock_gate.sv csirx_delay_line.sv csirx_delay_line_release.sv kit_models.sv delay_line_ports.sv
prove_1: read_slang --top delay_line_ports -G WIDTH=32 -G DEPTH=1 -G BANKS=1 --single-unit csirx_clock_gate.sv csirx_delay_line.sv csirx_delay_line_release.sv kit_models.sv delay_line_ports.sv
cover_32: read_slang --top delay_line_ports -G WIDTH=30 -G DEPTH=32 -G BANKS=4 --single-unit csirx_clock_gate.sv csirx_delay_line.sv csirx_delay_line_release.sv kit_models.sv delay_line_ports.sv
cover_16: read_slang --top delay_line_ports -G WIDTH=32 -G DEPTH=16 -G BANKS=4 --single-unit csirx_clock_gate.sv csirx_delay_line.sv csirx_delay_line_release.sv kit_models.sv delay_line_ports.sv
cover_8: read_slang --top delay_line_ports -G WIDTH=32 -G DEPTH=8 -G BANKS=2 --single-unit csirx_clock_gate.sv csirx_delay_line.sv csirx_delay_line_release.sv kit_models.sv delay_line_ports.sv
cover_4: read_slang --top delay_line_ports -G WIDTH=32 -G DEPTH=4 -G BANKS=2 --single-unit csirx_clock_gate.sv csirx_delay_line.sv csirx_delay_line_release.sv kit_models.sv delay_line_ports.sv
cover_2: read_slang --top delay_line_ports -G WIDTH=32 -G DEPTH=2 -G BANKS=1 --single-unit csirx_clock_gate.sv csirx_delay_line.sv csirx_delay_line_release.sv kit_models.sv delay_line_ports.sv
cover_1: read_slang --top delay_line_ports -G WIDTH=32 -G DEPTH=1 -G BANKS=1 --single-unit csirx_clock_gate.sv csirx_delay_line.sv csirx_delay_line_release.sv kit_models.sv delay_line_ports.sv
held_8: read_slang --top delay_line_ports -G WIDTH=32 -G DEPTH=8 -G BANKS=2 -G HELD_SEARCH=1 --single-unit csirx_clock_gate.sv csirx_delay_line.sv csirx_delay_line_release.sv kit_models.sv delay_line_ports.sv
held_4: read_slang --top delay_line_ports -G WIDTH=32 -G DEPTH=4 -G BANKS=2 -G HELD_SEARCH=1 --single-unit csirx_clock_gate.sv csirx_delay_line.sv csirx_delay_line_release.sv kit_models.sv delay_line_ports.sv
ports_16: read_slang --top delay_line_ports -G WIDTH=32 -G DEPTH=16 -G BANKS=4 -G MAPPING=0 --single-unit csirx_clock_gate.sv csirx_delay_line.sv csirx_delay_line_release.sv kit_models.sv delay_line_ports.sv
ports_8: read_slang --top delay_line_ports -G WIDTH=32 -G DEPTH=8 -G BANKS=2 -G MAPPING=0 --single-unit csirx_clock_gate.sv csirx_delay_line.sv csirx_delay_line_release.sv kit_models.sv delay_line_ports.sv
read_verilog -formal -DMITER=delay_line_ports -DSTIMULUS_BITS=33 -DSETTING_BITS=1 driver_free_reset.v
prep -top formal_driver
memory_map
opt_clean

[files]
rtl/csirx_clock_gate.sv
rtl/csirx_delay_line.sv
tests/formal/csirx_delay_line_release.sv
tests/formal/kit_models.sv
tests/formal/delay_line_ports.sv
tests/formal/driver_free_reset.v
