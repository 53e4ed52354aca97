set block [ord::get_db_block]

proc port_reset_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc port_reset_loads {net} {
  return [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
}

proc port_reset_is_buffer {inst} {
  return [regexp {^sg13g2_buf_} [[$inst getMaster] getName]]
}

proc port_reset_point {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc port_reset_center {points} {
  set count [llength $points]
  return [list [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / $count}] \
    [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 2}]] / $count}]]
}

# RAW RESET
# core_rst_n from its pin, through the buffers that placement put on it.
set reset_port [$block findBTerm core_rst_n]
if {$reset_port eq "NULL" || [$reset_port getNet] eq "NULL"} {
  error "port_reset_tree: no connected port core_rst_n"
}
set raw_nets [list [$reset_port getNet]]
for {set index 0} {$index < [llength $raw_nets]} {incr index} {
  foreach iterm [port_reset_loads [lindex $raw_nets $index]] {
    set inst [$iterm getInst]
    if {[port_reset_is_buffer $inst]} {
      lappend raw_nets [[$inst findITerm X] getNet]
    }
  }
}

# RESET STAGE AND BYPASS
# The reset stage is the register that the raw reset clears and whose D is tied high. Its bypass
# mux takes the stage's Q on one data input and the raw reset on the other, and the mux output
# clears the partition's logic. Exactly one such pair must exist.
set pairs {}
foreach net $raw_nets {
  foreach iterm [port_reset_loads $net] {
    set stage [$iterm getInst]
    if {[[$iterm getMTerm] getName] ne "RESET_B" || ![[$stage getMaster] isSequential]} {
      continue
    }
    set output [$stage findITerm Q]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
      continue
    }
    foreach load [port_reset_loads [$output getNet]] {
      set mux [$load getInst]
      set pin [[$load getMTerm] getName]
      if {![string match sg13g2_mux2_* [[$mux getMaster] getName]] || $pin ni {A0 A1}} {
        continue
      }
      set other [$mux findITerm [expr {$pin eq "A0" ? "A1" : "A0"}]]
      if {[lsearch -exact $raw_nets [$other getNet]] >= 0} {
        lappend pairs [list $stage $mux]
      }
    }
  }
}
if {[llength $pairs] != 1} {
  error "port_reset_tree: [llength $pairs] reset stages with a bypass mux on core_rst_n, not 1"
}
lassign [lindex $pairs 0] stage bypass
set stage_input [[$stage findITerm D] getNet]
set tie [expr {$stage_input eq "NULL" ? "" : [port_reset_driver $stage_input]}]
if {$tie eq "" || ![string match sg13g2_tiehi* [[$tie getMaster] getName]]} {
  error "port_reset_tree: the D input of reset stage [$stage getName] is not tied high"
}
set partition_reset [[$bypass findITerm X] getNet]
puts "port_reset_tree: reset stage [$stage getName], bypass [$bypass getName], net [$partition_reset getName]"

# BUFFERS ON THE NET
# The timing-driven global placement buffers the net like any other, into a chain of small
# buffers 15 levels deep. Those buffers go, and their loads are collected for the tree.
set loads {}
set old_buffers {}
set pending [list $partition_reset]
while {[llength $pending] > 0} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  if {[llength [$net getBTerms]] > 0} {
    error "port_reset_tree: [$net getName] reaches a port"
  }
  foreach iterm [port_reset_loads $net] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[port_reset_is_buffer $inst]} {
      lappend old_buffers $inst
      lappend pending [[$inst findITerm X] getNet]
    } elseif {[regexp {^sg13g2_inv_} $master]} {
      error "port_reset_tree: [$net getName] passes inverter [$inst getName]"
    } else {
      lappend loads $iterm
    }
  }
}
if {[llength $loads] == 0} {
  error "port_reset_tree: [$partition_reset getName] has no load"
}
set points [lmap iterm $loads {port_reset_point $iterm}]
foreach iterm $loads {
  $iterm disconnect
}
foreach buffer $old_buffers {
  set net [[$buffer findITerm X] getNet]
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $net
}
puts "port_reset_tree: [llength $old_buffers] buffers taken off, [llength $points] loads"

# REGIONS
# A region is one part of the SRAM stack: south of it, a gap between two SRAMs, or north of it.
# The part is counted by the SRAMs whose centre lies below the load.
set macro_centers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_centers [expr {([$box yMin] + [$box yMax]) / 2}]
  }
}
set macro_count [llength $macro_centers]
if {$macro_count == 0} {
  error "port_reset_tree: no SRAM in the partition"
}

set regions [dict create]
foreach point $points {
  set below [llength [lmap center $macro_centers {expr {$center < [lindex $point 2] ? 1 : [continue]}}]]
  set name [expr {$below == 0 ? "south" : ($below == $macro_count ? "north" : "gap$below")}]
  dict lappend regions $name $point
}

# TREES
# As in the top's reset tree, the loads of a region are cut into compact groups of at most eight
# along their wider spread, each group gets a buffer at its centre, and the buffers are grouped
# again up to one root. The repair would take such a tree apart, so it is kept from it.
proc port_reset_split {points limit} {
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
  return [concat [port_reset_split [lrange $points 0 [expr {$left - 1}]] $limit] \
    [port_reset_split [lrange $points $left end] $limit]]
}

# A buffer is sized by its load, taken as 0.16 fF per um of wire from the buffer to each load and
# 5 fF a pin, as at the top.
proc port_reset_master {group x y} {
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

proc port_reset_build {points name {root_at {}}} {
  set block [ord::get_db_block]
  set level 0
  while {[llength $points] > 1 || $level == 0} {
    set next {}
    set groups [port_reset_split $points 8]
    foreach group $groups {
      lassign [port_reset_center $group] x y
      if {[llength $groups] == 1 && [llength $root_at] == 2} {
        lassign $root_at x y
      }
      set label ${name}_${level}_[llength $next]
      set buffer [odb::dbInst_create $block [port_reset_master $group $x $y] port_reset_buffer_$label]
      set net [odb::dbNet_create $block port_reset_n_$label]
      foreach point $group {
        [lindex $point 0] connect $net
      }
      [$buffer findITerm X] connect $net
      $buffer setLocation [expr {$x - [[$buffer getMaster] getWidth] / 2}] $y
      $buffer setPlacementStatus PLACED
      lappend ::port_reset_cells [$buffer getName]
      lappend ::port_reset_nets [$net getName]
      lappend next [list [$buffer findITerm A] $x $y]
    }
    set points $next
    incr level
  }
  return [list [lindex $points 0] $level]
}

set ::port_reset_cells {}
set ::port_reset_nets {}
set roots {}
dict for {name region_points} $regions {
  lassign [port_reset_build $region_points $name] root depth
  lappend roots $root
  lassign $root iterm x y
  puts [format "port_reset_tree: region %s, %d loads through %d levels from (%.1f, %.1f)" $name \
    [llength $region_points] $depth [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

# TRUNK
# The trunk's root stands at the centre of every load, moved onto the nearest row, since the
# centre of the region roots can fall inside the stack. Most loads lie south of the stack, so
# the longest branches stay there.
lassign [port_reset_center $points] center_x center_y
set best ""
foreach row [$block getRows] {
  set box [$row getBBox]
  set x [expr {max([$box xMin], min([$box xMax], $center_x))}]
  set y [expr {max([$box yMin], min([$box yMax] - 1, $center_y))}]
  set distance [expr {abs($x - $center_x) + abs($y - $center_y)}]
  if {$best eq "" || $distance < $best} {
    set best $distance
    set root_x $x
    set root_y $y
  }
}
if {$best eq ""} {
  error "port_reset_tree: no row in the partition"
}
lassign [port_reset_build $roots trunk [list $root_x $root_y]] root trunk_depth
[lindex $root 0] connect $partition_reset
lappend ::port_reset_nets [$partition_reset getName]

# The reset stage and its mux stand beside the trunk's root.
set x $root_x
foreach inst [list $bypass $stage] {
  set x [expr {$x - [[$inst getMaster] getWidth]}]
  $inst setLocation $x [expr {$root_y - [[$inst getMaster] getHeight] / 2}]
  $inst setPlacementStatus PLACED
}
puts [format "port_reset_tree: %d regions under a trunk of %d, root at (%.1f, %.1f)" [dict size $regions] \
  $trunk_depth [ord::dbu_to_microns $root_x] [ord::dbu_to_microns $root_y]]

set_dont_touch [get_nets $::port_reset_nets]
set_dont_touch [get_cells $::port_reset_cells]
puts "port_reset_tree: [llength $::port_reset_cells] buffers kept from repair"
