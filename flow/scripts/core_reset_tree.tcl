set block [ord::get_db_block]
set partition_pitch 796.80              ;# one strip column above each partition, in um

proc reset_tree_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc reset_tree_loads {net} {
  return [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
}

proc reset_tree_point {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc reset_tree_center {points} {
  set count [llength $points]
  return [list [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / $count}] \
    [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 2}]] / $count}]]
}

# SYNCHRONIZER AND BYPASS
# The second stage is the synchronizer flop whose D the other one drives. Its bypass mux takes
# the stage on A0 and the raw reset on A1, and the mux output clears the top's core logic.
set stages {}
foreach inst [$block getInsts] {
  if {[string match {u_core_reset_sync.stage_q*} [$inst getName]] && [[$inst getMaster] isSequential]} {
    lappend stages $inst
  }
}
if {[llength $stages] != 2} {
  error "core_reset_tree: [llength $stages] core reset synchronizer stages, not 2"
}
lassign $stages first second
if {[reset_tree_driver [[$second findITerm D] getNet]] ne $first} {
  lassign $stages second first
}
if {[reset_tree_driver [[$second findITerm D] getNet]] ne $first} {
  error "core_reset_tree: neither synchronizer stage feeds the other"
}
set raw_reset [[$second findITerm RESET_B] getNet]

set bypass ""
foreach iterm [reset_tree_loads [[$second findITerm Q] getNet]] {
  if {[[$iterm getMTerm] getName] eq "A0" && [string match sg13g2_mux2_* [[[$iterm getInst] getMaster] getName]]} {
    set bypass [$iterm getInst]
  }
}
if {$bypass eq "" || [[$bypass findITerm A1] getNet] ne $raw_reset} {
  error "core_reset_tree: [$second getName] feeds no bypass mux of the raw reset"
}
set core_reset [[$bypass findITerm X] getNet]

# REGIONS
# The loads are split by channel (the load's group, or else the channel rows nearest it) and by
# the strip column above each partition. Each port edge's reset register lies in C0 and so falls
# into the C0 region of its own column.
set column_x0 [tcl::mathfunc::min {*}[lmap port {0 1 2 3} {[[$block findInst u_port$port] getBBox] xMin}]]
set pitch [ord::microns_to_dbu $partition_pitch]

set channel_boxes {}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    lappend channel_boxes [list [$region getName] [$box yMin] [$box yMax]]
  }
}

proc reset_tree_channel {inst y boxes} {
  set group [$inst getGroup]
  if {$group ne "NULL"} {
    return [$group getName]
  }
  set best ""
  foreach box $boxes {
    lassign $box name y0 y1
    set distance [expr {$y < $y0 ? $y0 - $y : ($y > $y1 ? $y - $y1 : 0)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $name
      set best_distance $distance
    }
  }
  return $best
}

set regions [dict create]
foreach iterm [reset_tree_loads $core_reset] {
  set inst [$iterm getInst]
  if {[regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
    error "core_reset_tree: [$core_reset getName] is already buffered at [$inst getName]"
  }
  set point [reset_tree_point $iterm]
  set column [expr {max(0, min(3, int(floor(double([lindex $point 1] - $column_x0) / $pitch))))}]
  dict lappend regions [reset_tree_channel $inst [lindex $point 2] $channel_boxes]_$column $point
}

# TREES
# The loads of each region are cut into compact groups of at most eight along their wider spread,
# each group gets a buffer at its centre, and the buffers are grouped again up to one root for the
# region. The region roots are joined the same way into a trunk. The repair would take such a
# tree apart again (it buffers reset nets against crosstalk and merges the levels into long
# chains), so the trees are kept from it, like the scan enable tree.
proc reset_tree_split {points limit} {
  set groups [expr {([llength $points] + $limit - 1) / $limit}]
  if {$groups <= 1} {
    return [list $points]
  }
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set points [lsort -integer -index $axis $points]
  set left [expr {int(ceil(double([llength $points]) * ($groups / 2) / $groups))}]
  return [concat [reset_tree_split [lrange $points 0 [expr {$left - 1}]] $limit] \
    [reset_tree_split [lrange $points $left end] $limit]]
}

# A buffer is sized by its load, taken as 0.16 fF per um of wire from the buffer to each load (the
# fitted Metal5 value) and 5 fF a pin: buf_2 up to 50 fF, and each size up to twice that.
proc reset_tree_master {group x y} {
  set load 0.0
  foreach point $group {
    set wire [ord::dbu_to_microns [expr {abs([lindex $point 1] - $x) + abs([lindex $point 2] - $y)}]]
    set load [expr {$load + 0.16 * $wire + 5.0}]
  }
  foreach cell {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8} limit {50.0 100.0 200.0} {
    if {$load <= $limit} {
      return [[ord::get_db] findMaster $cell]
    }
  }
  return [[ord::get_db] findMaster sg13g2_buf_16]
}

# Builds a tree over the points and gives its root's input pin as a point, with the levels. The
# root stands at the centre of its loads, or at root_at where that is given.
proc reset_tree_build {points name {root_at {}}} {
  set block [ord::get_db_block]
  set level 0
  while {[llength $points] > 1 || $level == 0} {
    set next {}
    set groups [reset_tree_split $points 8]
    foreach group $groups {
      lassign [reset_tree_center $group] x y
      if {[llength $groups] == 1 && [llength $root_at] == 2} {
        lassign $root_at x y
      }
      set label ${name}_${level}_[llength $next]
      set buffer [odb::dbInst_create $block [reset_tree_master $group $x $y] core_reset_buffer_$label]
      set net [odb::dbNet_create $block core_reset_n_$label]
      foreach point $group {
        [lindex $point 0] disconnect
        [lindex $point 0] connect $net
      }
      [$buffer findITerm X] connect $net
      $buffer setLocation [expr {$x - [[$buffer getMaster] getWidth] / 2}] $y
      $buffer setPlacementStatus PLACED
      lappend ::core_reset_tree_cells [$buffer getName]
      lappend ::core_reset_tree_nets [$net getName]
      lappend next [list [$buffer findITerm A] $x $y]
    }
    set points $next
    incr level
  }
  return [list [lindex $points 0] $level]
}

set ::core_reset_tree_cells {}
set ::core_reset_tree_nets {}
set roots {}
set depths {}
dict for {name points} $regions {
  lassign [reset_tree_build $points $name] root depth
  lappend roots $root
  lappend depths $depth
  lassign $root iterm x y
  puts [format "core_reset_tree: region %s, %d loads through %d levels from (%.1f, %.1f)" $name [llength $points] \
    $depth [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}
lassign [reset_tree_build $roots trunk] root trunk_depth
lassign $root root_iterm root_x root_y
$root_iterm connect $core_reset
lappend ::core_reset_tree_nets [$core_reset getName]

# The synchronizer and its mux stand in C0 below the trunk's root, in the middle of the strip, so
# that the root's wire is short and the first stage's output reaches the second in a few um.
lassign [reset_tree_point [$second findITerm CLK]] iterm second_x second_y
set x $root_x
foreach inst [list $bypass $second $first] {
  set x [expr {$x - [[$inst getMaster] getWidth]}]
  $inst setPlacementStatus PLACED
  $inst setLocation $x [expr {$second_y - [[$inst getMaster] getHeight] / 2}]
}
puts [format "core_reset_tree: %d regions of %d to %d levels under a trunk of %d, root at (%.1f, %.1f)" \
  [dict size $regions] [tcl::mathfunc::min {*}$depths] [tcl::mathfunc::max {*}$depths] $trunk_depth \
  [ord::dbu_to_microns $root_x] [ord::dbu_to_microns $root_y]]

# RAW RESET
# The pin clears both synchronizer stages and feeds the bypass muxes of the top and of the port
# edges, spread along C0, where the bound of 3 ns from the pin holds. They get a tree of the same
# kind, rooted at the pin's buffer, a small cell that could not drive the wire along the strip.
set pin_buffer [reset_tree_driver $raw_reset]
if {$pin_buffer eq ""} {
  error "core_reset_tree: [$raw_reset getName] has no driver"
}
set points [lmap iterm [reset_tree_loads $raw_reset] {reset_tree_point $iterm}]
lassign [reset_tree_build $points pin [lrange [reset_tree_point [$pin_buffer findITerm X]] 1 2]] root depth
[lindex $root 0] connect $raw_reset
lappend ::core_reset_tree_nets [$raw_reset getName]
puts "core_reset_tree: core_rst_n reaches [llength $points] loads through $depth levels"

set_dont_touch [get_nets $::core_reset_tree_nets]
set_dont_touch [get_cells $::core_reset_tree_cells]
puts "core_reset_tree: [llength $::core_reset_tree_cells] buffers kept from repair"
