set level $::env(UTIL_LEVEL)
set stage $::env(UTIL_STAGE)
read_db [file join $::env(UTIL_RESULTS) $stage.odb]
set block [ord::get_db_block]
if {[$block getName] ne $level} {
  error "utilization: $stage.odb holds [$block getName], not $level"
}

proc um2 {width height} {
  return [expr {[ord::dbu_to_microns $width] * [ord::dbu_to_microns $height]}]
}

# CELLS
# Fill, decap, tap, end cap and antenna cells are physical only and stay out of the cell area.
set cells 0
set cell_area 0.0
set physical_area 0.0
set macro_area 0.0
set partition_area 0.0
set macros 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [um2 [$master getWidth] [$master getHeight]]
  if {[$master isBlock]} {
    if {[$master getName] eq "csirx_port"} {
      set partition_area [expr {$partition_area + $area}]
    } else {
      incr macros
      set macro_area [expr {$macro_area + $area}]
    }
  } elseif {[$master isFiller] || [string match ENDCAP* [$master getType]]
            || [$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}} {
    set physical_area [expr {$physical_area + $area}]
  } else {
    incr cells
    set cell_area [expr {$cell_area + $area}]
  }
}
if {$cells == 0} {
  error "utilization: no standard cell in $stage.odb"
}

# OUTLINE AND ROWS
# The floorplan cuts the rows clear of the macros and their keep-outs, so the rows are the room
# that the cells are placed in.
set die [$block getDieArea]
set die_area [um2 [$die dx] [$die dy]]
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [um2 [$box dx] [$box dy]]}]
}

set stage_file [file join $::env(REPORT_DIR) utilization_${level}_$stage.txt]
set out [open $stage_file w]
puts $out [format "cells %d" $cells]
puts $out [format "cell_area_um2 %.1f" $cell_area]
puts $out [format "physical_area_um2 %.1f" $physical_area]
puts $out [format "macros %d" $macros]
puts $out [format "macro_area_um2 %.1f" $macro_area]
puts $out [format "partition_area_um2 %.1f" $partition_area]
puts $out [format "rows %d" [llength [$block getRows]]]
puts $out [format "row_area_um2 %.1f" $row_area]
puts $out [format "die_um %.2f %.2f" [ord::dbu_to_microns [$die dx]] [ord::dbu_to_microns [$die dy]]]
puts $out [format "die_area_mm2 %.4f" [expr {$die_area / 1e6}]]
close $out
puts "utilization $level $stage: [string map {\n {, }} [string trim [exec cat $stage_file]]]"

# LEVEL REPORT
# The session of the last stage reads the others. Utilization is cell area over the rows, and
# the start is the synthesized cells, before scan and repair, over the placed rows.
set stages $::env(UTIL_STAGES)
if {$stage ne [lindex $stages end]} {
  exit 0
}
set figures {}
foreach name $stages {
  set file [file join $::env(REPORT_DIR) utilization_${level}_$name.txt]
  if {![file exists $file]} {
    error "utilization: no figures of $level $name ($file)"
  }
  set channel [open $file]
  foreach line [split [string trim [read $channel]] \n] {
    if {![regexp {^(\S+) (.+)$} $line -> key value]} {
      error "utilization: unreadable line in $file: $line"
    }
    dict set figures $name $key $value
  }
  close $channel
}
set placed [lsearch -inline -glob $stages 3_*]
if {$placed eq "" || [dict get $figures $placed row_area_um2] <= 0} {
  error "utilization: no placed stage with rows among $stages"
}
set placed_rows [dict get $figures $placed row_area_um2]

set report_file [file join $::env(REPORT_DIR) utilization_$level.rpt]
set report [open $report_file w]
puts $report "utilization of $level, from $::env(UTIL_RESULTS)"
puts $report [format "%-8s %7s %13s %7s %13s %13s %5s %12s %7s" stage cells cell_area_um2 macros macro_area_um2 partition_um2 rows row_area_um2 util]
foreach name $stages {
  set stage_figures [dict get $figures $name]
  set rows [dict get $stage_figures row_area_um2]
  set utilization [expr {[dict get $stage_figures cell_area_um2] / ($rows > 0 ? $rows : $placed_rows)}]
  puts $report [format "%-8s %7d %13.0f %7d %13.0f %13.0f %5d %12.0f %7.3f" $name [dict get $stage_figures cells] \
    [dict get $stage_figures cell_area_um2] [dict get $stage_figures macros] [dict get $stage_figures macro_area_um2] \
    [dict get $stage_figures partition_area_um2] [dict get $stage_figures rows] $rows $utilization]
}
set first [lindex $stages 0]
if {[dict get $figures $first row_area_um2] == 0} {
  puts $report [format "start utilization (plan): %s cells over the %s rows, %.3f" $first $placed \
    [expr {[dict get $figures $first cell_area_um2] / $placed_rows}]]
}
lassign [dict get $figures $placed die_um] width height
set die_mm2 [dict get $figures $placed die_area_mm2]
puts $report [format "outline %.2f x %.2f um, %.4f mm2" $width $height $die_mm2]

# LIMIT
# Only the outline of the whole block is limited.
set status PASS
if {$::env(UTIL_MAX_DIE_MM2) ne "none"} {
  foreach name $stages {
    set area [dict get $figures $name die_area_mm2]
    if {$area > 0 && $area > $::env(UTIL_MAX_DIE_MM2)} {
      puts $report [format "FAIL %s die %.4f mm2 over %.1f mm2" $name $area $::env(UTIL_MAX_DIE_MM2)]
      set status FAIL
    }
  }
  puts $report [format "die %.4f mm2 against %.1f mm2" $die_mm2 $::env(UTIL_MAX_DIE_MM2)]
}
puts $report "utilization $level: $status"
close $report
puts [exec cat $report_file]
exit [expr {$status ne "PASS"}]
