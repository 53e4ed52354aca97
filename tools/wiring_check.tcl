# The router's own check of the routed wires by metal alone, for opens, dead ends and loops.
# OpenROAD has no such command, so the checks on the routed layout source this file.
set ::wiring_faults [check_wiring]
