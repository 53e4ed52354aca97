[options]
mode bmc
depth 40
multiclock on

[engines]
abc bmc3

[script]
read_slang --top fft_28_miter --single-unit csirx_clock_gate.sv csirx_delay_ram.sv csirx_delay_line.sv csirx_twiddle_rom.sv csirx_butterfly.sv csirx_twiddle_multiplier.sv csirx_fft.sv mutant.sv kit_models.sv fft_28.sv
read_verilog -formal -DMITER=fft_28_miter -DSTIMULUS_BITS=32 -DSETTING_BITS=1 driver_steps.v
prep -top formal_driver
chformal -remove c:*one_address
delete t:$print
setundef -undriven -anyseq

[files]
rtl/csirx_clock_gate.sv
rtl/csirx_delay_ram.sv
rtl/csirx_delay_line.sv
rtl/csirx_twiddle_rom.sv
rtl/csirx_butterfly.sv
rtl/csirx_twiddle_multiplier.sv
rtl/csirx_fft.sv
build/formal/port_28/mutant.sv
tests/formal/kit_models.sv
tests/formal/fft_28.sv
tests/formal/driver_steps.v
