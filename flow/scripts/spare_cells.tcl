set block [ord::get_db_block]
set db [ord::get_db]
set tie_fanout 8                        ;# the kit's Liberty limit on every output

# GROUP CONTENTS
foreach name {SPARE_GROUPS SPARE_GROUP_CELLS} {
  if {![info exists ::env($name)] || [llength $::env($name)] == 0} {
    error "spare_cells: no $name"
  }
}
set group_count $::env(SPARE_GROUPS)
set tie_low [$db findMaster sg13g2_tielo]
set tie_high [$db findMaster sg13g2_tiehi]
set masters {}
foreach {name count} $::env(SPARE_GROUP_CELLS) {
  set master [$db findMaster $name]
  if {$master eq "NULL"} {
    error "spare_cells: no master $name"
  }
  if {[lsearch -exact $::env(DONT_USE_CELLS) $name] >= 0} {
    error "spare_cells: $name is on the dont-use list"
  }
  for {set index 0} {$index < $count} {incr index} {
    lappend masters $master
  }
}

# Every input is tied. Active-low resets and sets are tied high, so that they stay released,
# and every other input low, the clock and the scan enable of a spare flop among them.
proc tie_level {mterm} {
  return [expr {[regexp {^(RESET_B|SET_B)$} [$mterm getName]] ? "high" : "low"}]
}

set low_pins 0
set high_pins 0
set width 0
foreach master $masters {
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} {
      continue
    }
    if {[tie_level $mterm] eq "high"} {
      incr high_pins
    } else {
      incr low_pins
    }
  }
  incr width [$master getWidth]
}
set low_ties [expr {($low_pins + $tie_fanout - 1) / $tie_fanout}]
set high_ties [expr {($high_pins + $tie_fanout - 1) / $tie_fanout}]
incr width [expr {$low_ties * [$tie_low getWidth] + $high_ties * [$tie_high getWidth]}]

# FREE ROWS
# The floorplan has already cut the rows out of the macro keep-outs, so every row piece is open
# to cells. A group takes one row, on a piece that holds it whole and clear of any blockage.
set core [$block getCoreArea]
set ::spare_pieces {}
set level_area [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend ::spare_pieces [list [$box yMin] [$box yMax] [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth]]
  dict incr level_area [$box yMin] 0
  dict set level_area [$box yMin] [expr {[dict get $level_area [$box yMin]] + double([$box dx]) * [$box dy]}]
}
set ::spare_blockages [lmap blockage [$block getBlockages] {$blockage getBBox}]
set ::spare_width $width

# Hook scripts run inside a proc, so what the procs share is global.
proc group_place {x y} {
  set width $::spare_width
  foreach piece $::spare_pieces {
    lassign $piece y0 y1 x0 x1 orient site
    if {$y < $y0 || $y >= $y1 || $x < $x0 || $x >= $x1 || $x1 - $x0 < $width} {
      continue
    }
    set start [expr {$x0 + (max(0, min($x - $width / 2 - $x0, $x1 - $x0 - $width)) / $site) * $site}]
    foreach box $::spare_blockages {
      if {[$box xMin] < $start + $width && [$box xMax] > $start && [$box yMin] < $y1 && [$box yMax] > $y0} {
        return ""
      }
    }
    return [list $start $y0 $orient]
  }
  return ""
}

# BANDS
# Rows that follow one another without a gap form a band, such as the rows on either side of an
# SRAM stack. Each band gets groups in proportion to its row area, and at least one.
set bands {}
set row_area 0.0
set previous ""
foreach y [lsort -integer [dict keys $level_area]] {
  set height [lindex [lsearch -inline -index 0 $::spare_pieces $y] 1]
  if {$previous eq "" || $y > $previous} {
    lappend bands [list $y $height 0.0]
  }
  lassign [lindex $bands end] y0 y1 area
  lset bands end [list $y0 $height [expr {$area + [dict get $level_area $y]}]]
  set row_area [expr {$row_area + [dict get $level_area $y]}]
  set previous $height
}
if {[llength $bands] > $group_count} {
  error "spare_cells: [llength $bands] bands of rows for $group_count groups"
}
set shares [lmap band $bands {expr {max(1, int(round($group_count * [lindex $band 2] / $row_area)))}}]
while {[tcl::mathop::+ {*}$shares] != $group_count} {
  set best -1
  for {set index 0} {$index < [llength $bands]} {incr index} {
    set share [lindex $shares $index]
    set load [expr {[lindex $bands $index 2] / $share}]
    if {[tcl::mathop::+ {*}$shares] > $group_count} {
      if {$share > 1 && ($best < 0 || $load < $best_load)} {
        set best $index
        set best_load $load
      }
    } elseif {$best < 0 || $load > $best_load} {
      set best $index
      set best_load $load
    }
  }
  lset shares $best [expr {[lindex $shares $best] + ([tcl::mathop::+ {*}$shares] > $group_count ? -1 : 1)}]
}

# GRID
# In each band the groups stand on a grid whose pitch gives each the same row area. Grid points
# that fall in a keep-out or on a piece too short for a group are dropped, so the pitch shrinks
# until enough points remain, and the surplus is thinned out evenly along a serpentine.
set core_width [$core dx]
set chosen {}
foreach band $bands share $shares {
  lassign $band y0 y1 area
  set pitch [expr {sqrt($area / $share)}]
  set places {}
  for {set step 0} {$step < 200 && [llength $places] < $share} {incr step} {
    set trial [expr {$pitch * (1.0 - 0.005 * $step)}]
    set columns [expr {max(1, int(round($core_width / $trial)))}]
    set lines [expr {max(1, int(round(($y1 - $y0) / $trial)))}]
    set places {}
    for {set line 0} {$line < $lines} {incr line} {
      set y [expr {$y0 + int(($line + 0.5) * ($y1 - $y0) / $lines)}]
      for {set column 0} {$column < $columns} {incr column} {
        set index [expr {$line % 2 ? $columns - 1 - $column : $column}]
        set place [group_place [expr {[$core xMin] + int(($index + 0.5) * $core_width / $columns)}] $y]
        if {$place ne ""} {
          lappend places $place
        }
      }
    }
  }
  if {[llength $places] < $share} {
    error "spare_cells: the band from [ord::dbu_to_microns $y0] um holds [llength $places] groups, not $share"
  }
  for {set index 0} {$index < $share} {incr index} {
    lappend chosen [lindex $places [expr {int(($index + 0.5) * [llength $places] / $share)}]]
  }
  puts [format "spare_cells: %d groups on the rows from %.2f to %.2f um, %d x %d grid, %.1f um apart" \
    $share [ord::dbu_to_microns $y0] [ord::dbu_to_microns $y1] $columns $lines \
    [ord::dbu_to_microns [expr {int($core_width / $columns)}]]]
}

# Regions take in the cells that stand on their rows. The detailed placer keeps every other cell
# out of them.
proc region_group {x y} {
  foreach group [[ord::get_db_block] getGroups] {
    set region [$group getRegion]
    if {$region eq "NULL"} {
      continue
    }
    foreach box [$region getBoundaries] {
      if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
        return $group
      }
    }
  }
  return ""
}

# GROUPS
# Cells and their tie cells stand side by side on the group's row. The detailed placer makes
# room among the placed cells and moves them the least it can. Gates, muxes, tie cells and tie
# nets are dont_touch, so that no repair sizes them or takes them out. The flops are left free,
# since the tree builder stops on a dont_touch flop, and no repair reaches them: their clock is
# tied, their output is open and their tie nets are dont_touch.
set spares {}
set ties {}
set tie_nets {}
set flops 0
for {set group 0} {$group < $group_count} {incr group} {
  lassign [lindex $chosen $group] x y orient
  set cells {}
  set low_nets {}
  set high_nets {}
  for {set index 0} {$index < $low_ties} {incr index} {
    set tie [odb::dbInst_create $block $tie_low "spare_tie_${group}_$index"]
    set net [odb::dbNet_create $block "spare_low_${group}_$index"]
    [$tie findITerm L_LO] connect $net
    lappend cells $tie
    lappend low_nets $net
  }
  for {set index 0} {$index < $high_ties} {incr index} {
    set tie [odb::dbInst_create $block $tie_high "spare_tie_${group}_[expr {$low_ties + $index}]"]
    set net [odb::dbNet_create $block "spare_high_${group}_$index"]
    [$tie findITerm L_HI] connect $net
    lappend cells $tie
    lappend high_nets $net
  }
  set ties [concat $ties [lmap cell $cells {$cell getName}]]
  set tie_nets [concat $tie_nets [lmap net [concat $low_nets $high_nets] {$net getName}]]

  set low_loads 0
  set high_loads 0
  set index 0
  foreach master $masters {
    set spare [odb::dbInst_create $block $master "spare_${group}_$index"]
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} {
        continue
      }
      if {[tie_level $mterm] eq "high"} {
        set net [lindex $high_nets [expr {$high_loads / $tie_fanout}]]
        incr high_loads
      } else {
        set net [lindex $low_nets [expr {$low_loads / $tie_fanout}]]
        incr low_loads
      }
      [$spare findITerm [$mterm getName]] connect $net
    }
    if {[$master isSequential]} {
      incr flops
    } else {
      lappend spares [$spare getName]
    }
    lappend cells $spare
    incr index
  }

  set fence [region_group $x $y]
  foreach cell $cells {
    $cell setOrient $orient
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    incr x [[$cell getMaster] getWidth]
    if {$fence ne ""} {
      $fence addInst $cell
    }
  }
}
global_connect
set_dont_touch [get_cells [concat $spares $ties]]
set_dont_touch [get_nets $tie_nets]
puts "spare_cells: [expr {$group_count * [llength $masters]}] spare cells, $flops of them flops, and [llength $ties] tie cells"
