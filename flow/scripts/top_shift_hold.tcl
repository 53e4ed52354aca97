source $::env(SCRIPTS_DIR)/load.tcl

# SHIFT CONSTRAINTS
# The functional constraints cut the scan inputs' hold, and the flow repairs in the functional mode
# alone, so hold between neighbours of a chain was never repaired. Here the tree stands, and the
# database is read once more with the shift constraints for a hold repair at both corners.
set ::clock_tree_built 1
load_design 4_cts.odb 4_cts_shift.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_worst_slack -min

# Neighbours in a chain have no SRAM among them, so the margin is smaller than the functional
# 0.1 ns, with which the repair took 581 buffers where sign-off found 48 misses. At 0.03 ns
# sign-off still found 6 misses of up to 0.034 ns.
set ::env(HOLD_SLACK_MARGIN) 0.07
repair_timing_helper -hold
detailed_placement
estimate_parasitics -placement
utl::info FLW 93 "Placement violations after the shift hold repair [check_placement -verbose]."
report_worst_slack -min

orfs_write_db $::env(RESULTS_DIR)/4_cts.odb
