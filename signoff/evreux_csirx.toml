include = ["signoff/evreux_csirx.limits.toml", "signoff/evreux_csirx.common.toml"]
design = "build/bench_sources/evreux_csirx.json"   # written by make bench-sources with the testbench patch in eco/

# A run of a pinned netlist in another build folder names its folders with -D.
[vars]
netlist = "build/evreux_csirx/synth"
layout = "build/evreux_csirx/pnr/results/ihp-sg13g2/evreux_csirx/base"
views = "build/csirx_port/views"

[files]
synth = "$netlist/evreux_csirx.v"
def = "$layout/6_final.def"
gds = "$layout/6_final.gds"

# RELEASE 1.3 GOALS
[[goal]]
figure = "power_mw"                 # the workload at the typical corner, about 5% below release 1.2
max = 170.0
