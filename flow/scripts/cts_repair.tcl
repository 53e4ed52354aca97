# CONSTRAINTS ON THE BUILT TREE
# The port budgets count from the registers' mean clock arrival, which exists only now. The flow
# has dropped SDC_FILE by this step, so the file comes as TIMING_SDC_FILE.
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_wns
report_tns
report_worst_slack -min

# SETUP AND HOLD REPAIR
# Both corners are loaded, so hold is repaired at the slow and the fast corner together.
repair_timing_helper

detailed_placement
estimate_parasitics -placement
utl::info FLW 91 "Placement violations after the tree's repair [check_placement -verbose]."
report_wns
report_tns
report_worst_slack -min
