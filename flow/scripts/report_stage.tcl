source $::env(SCRIPTS_DIR)/load.tcl
set stage [expr {[info exists ::env(REPORT_STAGE)] ? $::env(REPORT_STAGE) : "3_place"}]
load_design $stage.odb $stage.sdc
set tree_built [expr {[string index $stage 0] >= 4}]
if {$tree_built} {
  set_propagated_clock [all_clocks]
}
if {$stage eq "6_final"} {
  read_spef $::env(RESULTS_DIR)/6_final.spef
} elseif {[string index $stage 0] == 5} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

set block [ord::get_db_block]
file delete $::env(REPORTS_DIR)/${stage}_paths.rpt
set report_file $::env(REPORTS_DIR)/${stage}_summary.rpt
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

  # The functional constraints hold scan_en at 0, but the scan flops' SCD checks carry no condition,
  # so shift paths through the lockup latches are timed across trees. The worst path that ends
  # anywhere else is reported beside them.
  foreach path [find_timing_paths -path_group $name -scenes slow -path_delay max -sort_by_slack \
    -group_path_count 1000 -endpoint_path_count 1] {
    if {![string match */SCD [get_full_name [get_property $path endpoint]]]} {
      puts $report [format "clock %s setup_wns_without_scan_inputs %.3f" $name [get_property $path slack]]
      break
    }
  }
}

# HOLD
foreach scene {slow fast} {
  set worst [find_timing_paths -scenes $scene -path_delay min -sort_by_slack -group_path_count 1]
  if {[llength $worst] > 0} {
    puts $report [format "hold_wns_%s %.3f" $scene [get_property [lindex $worst 0] slack]]
  }
}

# CLOCK TREES
# Insertion delay from the clock pin to every register and SRAM clock pin at the slow corner, late
# arrival with the derate, and its spread. Clock gates are part of the tree, not its sinks.
if {$tree_built} {
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set latencies {}
    foreach pin [all_registers -clock $name -rise_clock $name -clock_pins] {
      set cell [get_cells -of_objects $pin]
      if {[get_property $cell is_clock_gate]} {
        continue
      }
      lappend latencies [get_property $pin arrival_max_rise]
    }
    if {[llength $latencies] == 0} {
      continue
    }
    set low [tcl::mathfunc::min {*}$latencies]
    set high [tcl::mathfunc::max {*}$latencies]
    puts $report [format "clock %s sinks %d insertion_min %.3f insertion_max %.3f skew %.3f" $name \
      [llength $latencies] $low $high [expr {$high - $low}]]
  }
}
close $report

# WORST PATHS
foreach clock [all_clocks] {
  report_checks -path_group [get_name $clock] -scenes slow -path_delay max -group_path_count 3 \
    -fields {fanout capacitance slew} -digits 3 >> $::env(REPORTS_DIR)/${stage}_paths.rpt
}
foreach scene {slow fast} {
  report_checks -scenes $scene -path_delay min -group_path_count 5 \
    -fields {fanout capacitance slew} -digits 3 >> $::env(REPORTS_DIR)/${stage}_paths.rpt
}
puts [exec cat $report_file]
