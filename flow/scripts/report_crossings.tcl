# SRAM PAIR CROSSINGS
# Counts the signal nets that have pins both below and above each back-to-back pair of bank
# SRAMs. Over the SRAMs only TopMetal1 runs north, so these nets share its tracks. Each net is
# counted in the column under the middle of its pins and by the instance that drives it.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc

set block [ord::get_db_block]
set column_x0 12.0
set column_pitch 796.80

set bottoms {}
set tops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "RM_IHPSG13_1P_256x64_c2_bm_bist"} {
    lappend bottoms [[$inst getBBox] yMin]
    lappend tops [[$inst getBBox] yMax]
  }
}
set bottoms [lsort -unique -integer $bottoms]
set tops [lsort -unique -integer $tops]
if {[llength $bottoms] != 4 || [llength $tops] != 4} {
  error "report_crossings: expected four rows of bank SRAMs, found [llength $bottoms]"
}
set pairs [list [list [lindex $bottoms 0] [lindex $tops 1]] [list [lindex $bottoms 2] [lindex $tops 3]]]

proc pin_centre {iterm} {
  set box [expr {[[[$iterm getInst] getMaster] isBlock] ? [$iterm getBBox] : [[$iterm getInst] getBBox]}]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Groups of drivers: an instance path up to its second level, ports, and unnamed logic.
proc driver_group {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set name [[$iterm getInst] getName]
      if {[regexp {^(u_[a-z_]+[0-9]*([./]u_[a-z_]+[0-9]*)?)[./]} $name -> group]} {
        return [string map {/ .} $group]
      }
      return [expr {[regexp {^u_[a-z_]+[0-9]*$} $name] ? $name : "logic"}]
    }
  }
  return port
}

set counts [dict create]
set groups [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND CLOCK}} {
    continue
  }
  set points [lmap iterm [$net getITerms] {pin_centre $iterm}]
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      set box [$bpin getBBox]
      lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  if {[llength $points] < 2} {
    continue
  }
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set y0 [tcl::mathfunc::min {*}$ys]
  set y1 [tcl::mathfunc::max {*}$ys]
  set x [ord::dbu_to_microns [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]]
  set column [expr {max(0, min(3, int(floor(($x - $column_x0) / $column_pitch))))}]
  foreach pair $pairs index {1 2} {
    if {$y0 < [lindex $pair 0] && $y1 > [lindex $pair 1]} {
      dict incr counts $index,$column
      dict incr groups "$index [driver_group $net]"
    }
  }
}

set report [open $::env(REPORTS_DIR)/3_place_crossings.rpt w]
foreach index {1 2} {
  set line [format "pair S%d/S%d:" [expr {2 * $index - 1}] [expr {2 * $index}]]
  set total 0
  foreach column {0 1 2 3} {
    set count [expr {[dict exists $counts $index,$column] ? [dict get $counts $index,$column] : 0}]
    append line [format " column %d %4d" $column $count]
    incr total $count
  }
  puts $report [format "%s  total %5d" $line $total]
  set rows {}
  dict for {key count} $groups {
    if {[lindex $key 0] == $index} {
      lappend rows [list [lindex $key 1] $count]
    }
  }
  foreach row [lrange [lsort -integer -decreasing -index 1 $rows] 0 9] {
    puts $report [format "    %-32s %5d" {*}$row]
  }
}
close $report
puts [exec cat $::env(REPORTS_DIR)/3_place_crossings.rpt]
