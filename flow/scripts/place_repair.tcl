source [file join [file dirname [info script]] dont_use.tcl]

# SETUP REPAIR
# The stock flow first repairs timing behind the clock tree. Setup is repaired here already, on
# ideal clocks, so that the placement is judged on repaired paths. Hold waits for the tree.
source [file join [file dirname [info script]] slow_rc.tcl]
if {[info exists ::env(REPAIR_SETUP_MARGIN)]} {
  set ::env(SETUP_SLACK_MARGIN) $::env(REPAIR_SETUP_MARGIN)
}
estimate_parasitics -placement
repair_timing_helper -setup

detailed_placement
optimize_mirroring
utl::info FLW 90 "Placement violations after setup repair [check_placement -verbose]."
estimate_parasitics -placement
report_wns
report_tns
