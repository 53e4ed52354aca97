source [file join [file dirname [info script]] flat_load.tcl]

set session "$::env(FLAT_MODE)_$::env(FLAT_CORNER)"
set report_file [file join $::env(REPORT_DIR) flat_timing_$session.rpt]
set paths_file [file join $::env(REPORT_DIR) flat_timing_${session}_paths.rpt]
file delete $paths_file
set report [open $report_file w]
puts $report "flat timing of evreux_csirx with [join $partitions {, }], mode $::env(FLAT_MODE), corner $::env(FLAT_CORNER)"
puts $report "slacks in ns, TNS over failing endpoints"

# PORT REFERENCES
# The register that each clock's port budgets count from, as the constraints chose it: in the
# functional mode the one nearest the mean clock arrival of the whole block, and in shift the
# top's register nearest the mean over the top's own registers. The PPI inputs count from their
# byte clock's pin.
foreach {clock reference} {core_clk core_outside axi_clk axi_outside scan_clk scan_outside} {
  if {[info exists ::$reference] && [llength [set ::$reference]] == 4} {
    puts $report [format "reference %s %s" $clock [get_full_name [lindex [set ::$reference] 3]]]
  }
}

# SLACK BY PATH GROUP
proc group_slack {group delay} {
  set worst [find_timing_paths -path_group [list $group] -path_delay $delay -sort_by_slack -group_path_count 1]
  if {[llength $worst] == 0} {
    return {}
  }
  set failing [find_timing_paths -path_group [list $group] -path_delay $delay -slack_max 0 \
    -group_path_count 1000000 -endpoint_path_count 1]
  set tns 0.0
  set at_ports 0
  foreach path $failing {
    set tns [expr {$tns + [get_property $path slack]}]
    if {[llength [get_ports -quiet [get_full_name [get_property $path endpoint]]]] > 0} {
      incr at_ports
    }
  }
  return [list [get_property [lindex $worst 0] slack] $tns [llength $failing] $at_ports]
}

set clock_names [lmap clock [all_clocks] {get_name $clock}]
set failures {}
puts $report [format "%-22s %10s %10s %8s %10s %10s %8s" group setup_wns setup_tns failing hold_wns hold_tns failing]
foreach group [sta::path_group_names] {
  if {$group eq "unconstrained"} {
    continue
  }
  set row [format "%-22s" [string map {" " _} $group]]
  set timed 0
  foreach delay {max min} check {setup hold} {
    set slack [group_slack $group $delay]
    if {$slack eq {}} {
      append row [format " %10s %10s %8s" none none 0]
      continue
    }
    incr timed
    lassign $slack wns tns count at_ports
    append row [format " %10.3f %10.3f %8d" $wns $tns $count]
    if {$wns < 0} {
      lappend failures "$check $group [format %.3f $wns], $at_ports of $count failing endpoints at ports"
    }
    report_checks -path_group [list $group] -path_delay $delay -group_path_count 3 -endpoint_path_count 1 \
      -fields {fanout capacitance slew} -digits 3 >> $paths_file
  }
  puts $report $row
  if {$group in $clock_names && $timed == 0} {
    lappend failures "no path is timed in the group of $group"
  }
}

# RESULT
foreach failure $failures {
  puts $report "FAIL $failure"
}
puts $report [expr {[llength $failures] ? "flat_timing $session: FAIL" : "flat_timing $session: PASS"}]
close $report
puts [exec cat $report_file]
exit [expr {[llength $failures] > 0}]
