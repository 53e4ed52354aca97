# LIBRARIES
# One corner per session, the partitions as their timing view of that corner and mode.
foreach liberty [concat $::env(FLAT_LIBERTY) $::env(VIEW_LIBERTY)] {
  read_liberty $liberty
}

# DESIGN
read_verilog $::env(TOP_VERILOG)
link_design evreux_csirx
read_spef $::env(TOP_SPEF)
set clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]

# SLACK BY PATH GROUP
set session "$::env(VIEW_MODE)_$::env(VIEW_CORNER)"
set report_file [file join $::env(REPORT_DIR) view_timing_$session.rpt]
set report [open $report_file w]
puts $report "evreux_csirx on the partition's views, mode $::env(VIEW_MODE), corner $::env(VIEW_CORNER)"
puts $report "views: [file tail [lindex $::env(VIEW_LIBERTY) 0]], top wires: $::env(TOP_SPEF)"
puts $report [format "%-22s %10s %10s" group setup_wns hold_wns]
set worst {max {} min {}}
foreach group [sta::path_group_names] {
  if {$group eq "unconstrained"} {
    continue
  }
  set row [format "%-22s" [string map {" " _} $group]]
  foreach delay {max min} {
    set path [find_timing_paths -path_group [list $group] -path_delay $delay -sort_by_slack -group_path_count 1]
    if {[llength $path] == 0} {
      append row [format " %10s" none]
      continue
    }
    set slack [get_property [lindex $path 0] slack]
    append row [format " %10.3f" $slack]
    if {[dict get $worst $delay] eq {} || $slack < [dict get $worst $delay]} {
      dict set worst $delay $slack
    }
  }
  puts $report $row
}
puts $report [format "worst setup %.3f hold %.3f" [dict get $worst max] [dict get $worst min]]

# ACROSS THE PARTITION EDGE
# The paths that the views' own arcs time: those into the partitions' inputs and those out of
# their outputs.
set partition_pins [get_pins -of_objects [get_cells -filter "ref_name == csirx_port" *]]
set inputs [lsearch -all -inline -not -exact [lmap pin $partition_pins {
  expr {[get_property $pin direction] eq "input" && ![string match *clk [get_property $pin lib_pin_name]] ? $pin : ""}
}] ""]
set outputs [lsearch -all -inline -not -exact [lmap pin $partition_pins {
  expr {[get_property $pin direction] eq "output" ? $pin : ""}
}] ""]
foreach {label option pins} [list into -to $inputs out_of -through $outputs] {
  set row [format "%-22s" ${label}_partitions]
  foreach delay {max min} {
    set path [find_timing_paths $option $pins -path_delay $delay -sort_by_slack -group_path_count 1]
    if {[llength $path]} {
      append row [format " %10.3f" [get_property [lindex $path 0] slack]]
    } else {
      append row [format " %10s" none]
    }
  }
  puts $report "$row ([llength $pins] pins)"
}
close $report
puts [exec cat $report_file]
