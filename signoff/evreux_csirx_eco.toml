include = ["signoff/evreux_csirx.limits.toml", "signoff/evreux_csirx.common.toml"]
design = "build/eco/evreux_csirx.json"      # written by make eco-sources from the patches in eco/

[vars]
netlist = "build/eco/synth"
layout = "build/evreux_csirx/pnr/results/ihp-sg13g2/evreux_csirx/eco"
start = "build/evreux_csirx/pnr/results/ihp-sg13g2/evreux_csirx/base"
views = "build/csirx_port/views"

# The reference of the equivalence check is the patched RTL, synthesized.
[files]
synth = "$netlist/evreux_csirx.v"
def = "$layout/6_final.def"
gds = "$layout/6_final.gds"

# RELEASE 1.4 METAL ECO
# The routed top of release 1.3 against the ECO's. The ECO moves one gate input a port to a tie
# net and routes those eight nets again on Metal2 to Metal4.
[frozen]
start = "$start/6_final.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["Via4", "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "ERROR_FLAGS bit 0 leaves the error interrupt as a metal-only change of release 1.3"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"            # bit 0's net and the tie net of each of the four ports
max = 8

[[goal]]
figure = "power_mw"                 # the workload at the typical corner, as in release 1.3
max = 170.0
