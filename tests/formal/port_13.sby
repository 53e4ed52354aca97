[options]
mode prove
depth 4

[engines]
smtbmc z3

[script]
read_slang --top fft_array_13_miter --single-unit csirx_pkg.sv csirx_clock_gate.sv csirx_chirp_ram.sv csirx_chirp_buffer.sv csirx_delay_ram.sv csirx_delay_line.sv csirx_twiddle_rom.sv csirx_butterfly.sv csirx_twiddle_multiplier.sv csirx_fft.sv csirx_fft_array.sv mutant.sv kit_models.sv fft_array_13.sv
read_verilog -formal -DMITER=fft_array_13_miter -DSTIMULUS_BITS=36 -DSETTING_BITS=1 driver_cycles.v
prep -top formal_driver
chformal -remove c:*one_address
delete t:$print
setundef -undriven -anyseq

[files]
rtl/csirx_pkg.sv
rtl/csirx_clock_gate.sv
rtl/csirx_chirp_ram.sv
rtl/csirx_chirp_buffer.sv
rtl/csirx_delay_ram.sv
rtl/csirx_delay_line.sv
rtl/csirx_twiddle_rom.sv
rtl/csirx_butterfly.sv
rtl/csirx_twiddle_multiplier.sv
rtl/csirx_fft.sv
rtl/csirx_fft_array.sv
build/formal/port_13/mutant.sv
tests/formal/kit_models.sv
tests/formal/fft_array_13.sv
tests/formal/driver_cycles.v
