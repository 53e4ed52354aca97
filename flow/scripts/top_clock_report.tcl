source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(REPORT_STAGE)
load_design $stage.odb $stage.sdc
set_propagated_clock [all_clocks]
if {$stage eq "6_final"} {
  read_spef $::env(RESULTS_DIR)/6_final.spef
} elseif {[string index $stage 0] == 5} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

source [file join [file dirname [info script]] view_latency.tcl]

proc summary {values} {
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathfunc::double [::tcl::mathop::+ {*}$values]] / [llength $values]}]
  return [list $low $high $mean]
}

set view [lsearch -inline -glob $::env(SLOW_LIB_FILES) *csirx_port_slow.lib]
set report_file $::env(REPORTS_DIR)/${stage}_clocks.rpt
set report [open $report_file w]

# CORE TREE
# Late arrival at the slow corner, derate included, from the core_clk pin.
set registers {}
set srams {}
foreach pin [all_registers -clock core_clk -rise_clock core_clk -clock_pins] {
  set cell [get_cells -of_objects $pin]
  set master [get_property $cell ref_name]
  if {[get_property $cell is_clock_gate] || $master eq "csirx_port"} {
    continue
  }
  if {[string match RM_IHPSG13_* $master]} {
    lappend srams [get_property $pin arrival_max_rise]
  } else {
    lappend registers [get_property $pin arrival_max_rise]
  }
}
set partition_low {}
set partition_high {}
set partition_mid {}
set partition_pins {}
for {set port 0} {$port < 4} {incr port} {
  set pin [get_pins u_port$port/core_clk]
  set arrival [get_property $pin arrival_max_rise]
  set slew [get_property $pin slew_max_rise]
  set low [expr {$arrival + [view_latency $view core_clk min $slew]}]
  set high [expr {$arrival + [view_latency $view core_clk max $slew]}]
  lappend partition_pins $arrival
  lappend partition_low $low
  lappend partition_high $high
  lappend partition_mid [expr {($low + $high) / 2}]
  puts $report [format "core_clk u_port%d pin %.3f slew %.3f registers %.3f to %.3f" $port $arrival $slew $low $high]
}
lassign [summary $registers] low high mean
puts $report [format "core_clk top_registers %d insertion_min %.3f insertion_max %.3f mean %.3f skew %.3f" \
  [llength $registers] $low $high $mean [expr {$high - $low}]]
lassign [summary $srams] sram_low sram_high sram_mean
puts $report [format "core_clk srams %d insertion_min %.3f insertion_max %.3f mean %.3f" [llength $srams] \
  $sram_low $sram_high $sram_mean]
set top_mean [lindex [summary [concat $registers $srams]] 2]
set port_mid [lindex [summary $partition_mid] 2]
puts $report [format "core_clk partition_pins max %.3f" [tcl::mathfunc::max {*}$partition_pins]]
puts $report [format "core_clk partitions_against_top %.3f" [expr {$port_mid - $top_mean}]]
set all_low [tcl::mathfunc::min {*}$registers {*}$srams {*}$partition_low]
set all_high [tcl::mathfunc::max {*}$registers {*}$srams {*}$partition_high]
puts $report [format "core_clk block insertion_min %.3f insertion_max %.3f skew %.3f" $all_low $all_high \
  [expr {$all_high - $all_low}]]

# AXI TREE
set axi {}
foreach pin [all_registers -clock axi_clk -rise_clock axi_clk -clock_pins] {
  if {![get_property [get_cells -of_objects $pin] is_clock_gate]} {
    lappend axi [get_property $pin arrival_max_rise]
  }
}
set exchange {}
foreach {from to} {axi_clk core_clk core_clk axi_clk} {
  foreach path [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay max \
    -group_path_count 100000 -endpoint_path_count 1] {
    # Scan paths through the lockup latches are no data exchange.
    if {[string match */SCD [get_full_name [get_property $path endpoint]]]} {
      continue
    }
    set pin [expr {$to eq "core_clk" ? [get_property $path endpoint] : [get_property $path startpoint]}]
    set cell [get_full_name [get_cells -of_objects $pin]]
    if {[llength [get_pins -quiet $cell/CLK]] == 0} {
      continue
    }
    dict set exchange $cell [get_property [get_pins $cell/CLK] arrival_max_rise]
  }
}
lassign [summary $axi] low high mean
puts $report [format "axi_clk registers %d insertion_min %.3f insertion_max %.3f mean %.3f skew %.3f" \
  [llength $axi] $low $high $mean [expr {$high - $low}]]
lassign [summary [dict values $exchange]] core_low core_high core_mean
puts $report [format "axi_clk core_exchange_registers %d insertion_min %.3f insertion_max %.3f mean %.3f" \
  [dict size $exchange] $core_low $core_high $core_mean]
puts $report [format "axi_clk against_core_exchange %.3f" [expr {$mean - $core_mean}]]
close $report
puts [exec cat $report_file]
