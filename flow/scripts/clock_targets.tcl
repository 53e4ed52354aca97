source [file join [file dirname [info script]] flat_load.tcl]

set corner $::env(FLAT_CORNER)
set binding [expr {$corner eq $::env(CLOCK_LIMIT_CORNER)}]
set report_file [file join $::env(REPORT_DIR) clock_targets_$corner.rpt]
set report [open $report_file w]
puts $report "clock targets of evreux_csirx with [join $partitions {, }], corner $corner[expr {$binding ? {, limits bind} : {, for information}}]"
puts $report "insertion: late arrival of the rising edge at the sink's clock pin from the clock's block pin, 5% late derate"
puts $report "skew: largest minus smallest insertion over the clock's sinks"

# SINKS
# Every edge-triggered register and SRAM clock pin of the flat block. Clock gates are part of the
# tree and no sink of it.
proc clock_sinks {clock} {
  set sinks {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_clock_gate]} {
      continue
    }
    set name [get_full_name $pin]
    set region [expr {[regexp {^(u_port[0-9]+)/} $name -> copy] ? $copy : "top"}]
    set kind [expr {[string match RM_* [get_property $cell ref_name]] ? "sram" : "register"}]
    lappend sinks [list $name $region $kind [get_property $pin arrival_max_rise]]
  }
  return $sinks
}

proc spread {sinks} {
  set sorted [lsort -real -index 3 $sinks]
  set low [lindex $sorted 0]
  set high [lindex $sorted end]
  return [list [lindex $low 3] [lindex $high 3] [expr {[lindex $high 3] - [lindex $low 3]}] [lindex $low 0] [lindex $high 0]]
}

set failures {}
proc judge {what value limit} {
  upvar #0 binding binding failures failures
  if {$value <= $limit} {
    return "ok"
  }
  if {$binding} {
    lappend failures [format "%s %.3f ns over %.1f" $what $value $limit]
    return "FAIL"
  }
  return "over"
}

set clocks {}
set extremes {}
foreach pattern {core_clk axi_clk phy*_lane*_byte_clk} {
  set found [get_clocks -quiet $pattern]
  if {[llength $found] == 0} {
    lappend failures "no clock matches $pattern"
  }
  lappend clocks {*}[lmap clock $found {get_name $clock}]
}

puts $report ""
puts $report [format "%-20s %-10s %6s %6s %9s %9s %7s  %s" clock region sinks srams insertion_min insertion_max skew result]
foreach clock $clocks {
  set sinks [clock_sinks $clock]
  if {[llength $sinks] == 0} {
    lappend failures "$clock reaches no register or SRAM"
    continue
  }
  set srams [llength [lsearch -all -index 2 $sinks sram]]
  lassign [spread $sinks] low high skew low_pin high_pin

  if {$clock eq "core_clk"} {
    if {$srams == 0} {
      lappend failures "core_clk reaches no SRAM clock pin"
    }
    set result "[judge "core_clk insertion" $high $::env(CORE_MAX_INSERTION)] [judge "core_clk skew" $skew $::env(CORE_MAX_SKEW)]"
    puts $report [format "%-20s %-10s %6d %6d %9.3f %9.3f %7.3f  %s" $clock block [llength $sinks] $srams $low $high $skew $result]
    foreach region [lsort -unique [lmap sink $sinks {lindex $sink 1}]] {
      set part [lsearch -all -inline -index 1 $sinks $region]
      lassign [spread $part] part_low part_high part_skew
      puts $report [format "%-20s %-10s %6d %6d %9.3f %9.3f %7.3f" "" $region [llength $part] \
        [llength [lsearch -all -index 2 $part sram]] $part_low $part_high $part_skew]
    }
  } elseif {$clock eq "axi_clk"} {
    puts $report [format "%-20s %-10s %6d %6d %9.3f %9.3f %7.3f  %s" $clock block [llength $sinks] $srams $low $high $skew "no limit"]
  } else {
    set result "[judge "$clock insertion" $high $::env(BYTE_MAX_INSERTION)] [judge "$clock skew" $skew $::env(BYTE_MAX_SKEW)]"
    set regions [lsort -unique [lmap sink $sinks {lindex $sink 1}]]
    puts $report [format "%-20s %-10s %6d %6d %9.3f %9.3f %7.3f  %s" $clock [join $regions ,] [llength $sinks] $srams $low $high $skew $result]
  }
  lappend extremes [format "%-20s earliest %.3f %s" $clock $low $low_pin]
  lappend extremes [format "%-20s latest   %.3f %s" $clock $high $high_pin]
}

puts $report ""
puts $report "limits: core_clk insertion $::env(CORE_MAX_INSERTION) ns and skew $::env(CORE_MAX_SKEW) ns block-wide,\
  byte clocks insertion $::env(BYTE_MAX_INSERTION) ns and skew $::env(BYTE_MAX_SKEW) ns within the lane, at the $::env(CLOCK_LIMIT_CORNER) corner"
puts $report ""
foreach line $extremes {
  puts $report $line
}

# RESULT
foreach failure $failures {
  puts $report "FAIL $failure"
}
puts $report [expr {[llength $failures] ? "clock_targets $corner: FAIL" : "clock_targets $corner: PASS"}]
close $report
puts [exec cat $report_file]
exit [expr {[llength $failures] > 0}]
