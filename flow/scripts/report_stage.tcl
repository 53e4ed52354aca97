source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

set block [ord::get_db_block]
file delete $::env(REPORTS_DIR)/3_place_paths.rpt
set report_file $::env(REPORTS_DIR)/3_place_summary.rpt
set report [open $report_file w]

# CELLS AND AREA
set cells 0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller]} {
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [ord::dbu_to_microns [$box dx]] * [ord::dbu_to_microns [$box dy]]}]
}
puts $report [format "cells %d" $cells]
puts $report [format "cell_area_um2 %.0f" $cell_area]
puts $report [format "row_area_um2 %.0f" $row_area]
puts $report [format "utilization %.3f" [expr {$cell_area / $row_area}]]

# SETUP BY CLOCK
# Slow corner, with the derates and uncertainties of the constraints.
foreach clock [all_clocks] {
  set name [get_name $clock]
  set worst [find_timing_paths -path_group $name -scenes slow -path_delay max -sort_by_slack -group_path_count 1]
  if {[llength $worst] == 0} {
    puts $report "clock $name setup_wns none setup_tns none"
    continue
  }
  set failing [find_timing_paths -path_group $name -scenes slow -path_delay max -slack_max 0 \
    -group_path_count 100000 -endpoint_path_count 1]
  set tns 0.0
  foreach path $failing {
    set tns [expr {$tns + [get_property $path slack]}]
  }
  puts $report [format "clock %s setup_wns %.3f setup_tns %.2f failing_endpoints %d" $name \
    [get_property [lindex $worst 0] slack] $tns [llength $failing]]
}

# HOLD
foreach scene {slow fast} {
  set worst [find_timing_paths -scenes $scene -path_delay min -sort_by_slack -group_path_count 1]
  if {[llength $worst] > 0} {
    puts $report [format "hold_wns_%s %.3f" $scene [get_property [lindex $worst 0] slack]]
  }
}
close $report

# WORST PATHS
foreach clock [all_clocks] {
  report_checks -path_group [get_name $clock] -scenes slow -path_delay max -group_path_count 3 \
    -fields {fanout capacitance slew} -digits 3 >> $::env(REPORTS_DIR)/3_place_paths.rpt
}
puts [exec cat $report_file]
