source $::env(SCRIPTS_DIR)/load.tcl

# DESIGN
# The mode's constraints are read on the final layout with its typical wires and the tree built,
# so that the port budgets take their reference register as at sign-off.
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(HANDOFF_SPEF)
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_MODE_SDC)
set_propagated_clock [all_clocks]

# CONSTRAINTS AS READ
write_sdc -no_timestamp $::env(HANDOFF_SDC)
puts "handoff_sdc: [file tail $::env(HANDOFF_MODE_SDC)] written as [file tail $::env(HANDOFF_SDC)]"
