source $::env(SCRIPTS_DIR)/load.tcl

# SHIFT CONSTRAINTS
# The functional constraints cut the scan inputs' hold, and the flow repairs in the functional mode
# alone, so hold between neighbours of a chain was never repaired. Here the tree stands, and the
# database is read once more with the shift constraints for a hold repair at both corners.
set ::clock_tree_built 1
load_design 4_cts.odb 4_cts_shift.sdc
source [file join [file dirname [info script]] dont_use.tcl]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_worst_slack -min

# The margin is the functional 0.1 ns. At 0.07 ns the routed top still missed shift hold at the
# fast corner by 0.6 ps on an AXI input, and at 0.03 ns by up to 0.034 ns on 6 endpoints.
set ::env(HOLD_SLACK_MARGIN) 0.1
repair_timing_helper -hold
detailed_placement
estimate_parasitics -placement
utl::info FLW 93 "Placement violations after the shift hold repair [check_placement -verbose]."
report_worst_slack -min

orfs_write_db $::env(RESULTS_DIR)/4_cts.odb
