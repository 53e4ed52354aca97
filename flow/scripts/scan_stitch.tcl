set block [ord::get_db_block]
set db [ord::get_db]
set chain_count 8
set band_height 40.0                    ;# serpentine band of the stitching order, in um

# FIRST PLACEMENT
# The chains are stitched by location, so the cells get rough places first. The flow's own
# global placement follows with the chain nets in.
global_placement -density [place_density_with_lb_addon]

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc is_scan_flop {inst} {
  return [string match sg13g2_sdf* [[$inst getMaster] getName]]
}

proc is_plain_flop {inst} {
  return [regexp {^sg13g2_dfrbp} [[$inst getMaster] getName]]
}

# The root of a clock tree is the clock mux or port that a register's clock pin reaches through
# buffers and clock gates.
proc clock_root {iterm} {
  for {set step 0} {$step < 64} {incr step} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return "none"
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
      return "none"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_mux2* $master]} {
      return [$inst getName]
    } elseif {[string match sg13g2_*lgcp* $master]} {
      set iterm [$inst findITerm CLK]
    } else {
      set inputs {}
      foreach input [$inst getITerms] {
        if {[$input isInputSignal]} {
          lappend inputs $input
        }
      }
      if {[llength $inputs] != 1} {
        return [$inst getName]
      }
      set iterm [lindex $inputs 0]
    }
  }
  error "scan_stitch: no clock root within 64 cells of [[$iterm getInst] getName]"
}

proc location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A first synchronizer stage takes its data from another clock tree or from a constant.
proc first_stage {inst root} {
  set net [[$inst findITerm D] getNet]
  for {set step 0} {$step < 16} {incr step} {
    if {[llength [$net getBTerms]] > 0} {
      return 0
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
      return 1
    }
    set source [$driver getInst]
    set master [$source getMaster]
    if {[string match sg13g2_tie* [$master getName]]} {
      return 1
    }
    if {[$master isSequential]} {
      set clock [$source findITerm CLK]
      return [expr {$clock ne "NULL" && [clock_root $clock] ne $root}]
    }
    set inputs {}
    foreach input [$source getITerms] {
      if {[$input isInputSignal]} {
        lappend inputs $input
      }
    }
    if {[llength $inputs] != 1} {
      return 0
    }
    set net [[lindex $inputs 0] getNet]
  }
  return 0
}

# SCAN ELEMENTS
# An element is one scan flop, or a delay-line bit line: its scan head and the plain flops that
# its Q feeds in order.
set elements {}
set covered [dict create]
foreach inst [$block getInsts] {
  if {![is_scan_flop $inst]} {
    continue
  }
  set cells [list $inst]
  set tail $inst
  while 1 {
    set next ""
    foreach load [[[$tail findITerm Q] getNet] getITerms] {
      set follower [$load getInst]
      if {[[$load getMTerm] getName] eq "D" && [is_plain_flop $follower]} {
        set next $follower
      }
    }
    if {$next eq "" || [dict exists $covered [$next getName]]} {
      break
    }
    dict set covered [$next getName] 1
    lappend cells $next
    set tail $next
  }
  set root [clock_root [$inst findITerm CLK]]
  set last_first_stage [expr {[llength $cells] == 1 && [first_stage $inst $root]}]
  lappend elements [list $root {*}[location $inst] $cells $last_first_stage]
}
set unscanned 0
foreach inst [$block getInsts] {
  if {[is_plain_flop $inst] && ![dict exists $covered [$inst getName]]} {
    incr unscanned
    puts "scan_stitch: plain flop [$inst getName] is on no chain"
  }
}
if {$unscanned > 0} {
  error "scan_stitch: $unscanned plain flops are on no chain"
}

# ORDER
# Within a tree the elements follow a serpentine over bands from south to north. The core tree
# is the largest. The other trees (lane byte clocks, or the AXI clock at the top) go, west to
# east, into the middle of the first chains, so that every chain starts and ends on the core
# tree like its scan ports.
proc serpentine {elements band} {
  set keyed {}
  foreach element $elements {
    lassign $element root x y
    set row [expr {$y / $band}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $element]
  }
  return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}]
}

set band [ord::microns_to_dbu $band_height]
set trees [dict create]
foreach element $elements {
  dict lappend trees [lindex $element 0] $element
}
set ranked {}
dict for {root members} $trees {
  set xs [lmap member $members {lindex $member 1}]
  lappend ranked [list $root [llength $members] [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]]
}
set core_root [lindex [lsort -integer -decreasing -index 1 $ranked] 0 0]
set core_order [serpentine [dict get $trees $core_root] $band]

# CHAINS
proc stages {elements} {
  set count 0
  foreach element $elements {
    incr count [llength [lindex $element 3]]
  }
  return $count
}

# The other trees fill the first chains whole, as many to a chain as its share allows. Each such
# chain then takes core elements, half before its other trees and half after them, up to its share.
set total [stages $elements]
set target [expr {int(ceil(double($total) / $chain_count))}]
set side_chains {}
set bin {}
foreach entry [lsort -integer -index 2 $ranked] {
  set root [lindex $entry 0]
  if {$root eq $core_root} {
    continue
  }
  set tree [serpentine [dict get $trees $root] $band]
  if {[llength $bin] > 0 && [stages $bin] + [stages $tree] > $target} {
    lappend side_chains $bin
    set bin {}
  }
  lappend bin {*}$tree
}
if {[llength $bin] > 0} {
  lappend side_chains $bin
}
if {[llength $side_chains] >= $chain_count} {
  error "scan_stitch: the trees other than $core_root need [llength $side_chains] chains"
}

set chains {}
foreach side $side_chains {
  set fill [expr {max(2, $target - [stages $side])}]
  set head {}
  set tail {}
  set taken 0
  while {[llength $core_order] > 0 && $taken + [llength [lindex $core_order 0 3]] / 2 < $fill} {
    set element [lindex $core_order 0]
    set core_order [lrange $core_order 1 end]
    if {$taken < $fill / 2} {
      lappend head $element
    } else {
      lappend tail $element
    }
    incr taken [llength [lindex $element 3]]
  }
  lappend chains [concat $head $side $tail]
}
set left [stages $core_order]
for {set index [llength $chains]} {$index < $chain_count} {incr index} {
  set share [expr {int(ceil(double($left) / ($chain_count - $index)))}]
  set chain {}
  set length 0
  while {[llength $core_order] > 0 && ($length == 0 || $length + [llength [lindex $core_order 0 3]] / 2 <= $share \
      || $index == $chain_count - 1)} {
    lappend chain [lindex $core_order 0]
    incr length [llength [lindex $core_order 0 3]]
    set core_order [lrange $core_order 1 end]
  }
  incr left -$length
  lappend chains $chain
}

# Neither a chain nor its part on one tree may end on a synchronizer's first stage, which would then
# feed the scan output or a lockup latch besides its second stage. Such an end trades places with
# the nearest element before it on the same tree that is none.
set ended {}
foreach chain $chains {
  for {set end 0} {$end < [llength $chain]} {incr end} {
    set root [lindex $chain $end 0]
    if {![lindex $chain $end 4] || ($end + 1 < [llength $chain] && [lindex $chain [expr {$end + 1}] 0] eq $root)} {
      continue
    }
    set index [expr {$end - 1}]
    while {$index >= 0 && [lindex $chain $index 0] eq $root && [lindex $chain $index 4]} {
      incr index -1
    }
    if {$index < 0 || [lindex $chain $index 0] ne $root} {
      error "scan_stitch: a chain's part on one tree ends on a first synchronizer stage and has no other element"
    }
    set last [lindex $chain $end]
    set chain [lreplace $chain $end $end [lindex $chain $index]]
    set chain [lreplace $chain $index $index $last]
  }
  lappend ended $chain
}
set chains $ended

# STITCH
# Lockup latch on the tree just left, open while its clock is low, so that the next tree may
# clock later by up to half a period. A chain leaves its level on the core tree, whose insertion
# the top balances across the partitions, so the ends get none.
proc add_lockup {block name data_net tail} {
  set db [ord::get_db]
  set latch [odb::dbInst_create $block [$db findMaster sg13g2_dllrq_1] $name]
  set tie [odb::dbInst_create $block [$db findMaster sg13g2_tiehi] "${name}_tie"]
  lassign [location $tail] x y
  foreach cell [list $latch $tie] {
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
  }
  [$latch findITerm D] connect $data_net
  [$latch findITerm GATE_N] connect [[$tail findITerm CLK] getNet]
  set reset_net [odb::dbNet_create $block "${name}_reset_b"]
  [$tie findITerm L_HI] connect $reset_net
  [$latch findITerm RESET_B] connect $reset_net
  set q_net [odb::dbNet_create $block "${name}_q"]
  [$latch findITerm Q] connect $q_net
  return $q_net
}

set lockups {}
set report [open $::env(RESULTS_DIR)/scan_chains.txt w]
for {set index 0} {$index < [llength $chains]} {incr index} {
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    error "scan_stitch: no port scan_in\[$index\] or scan_out\[$index\]"
  }
  # The chain starts where the scan output was fed from: at the top the last partition's scan
  # output, so that the partitions keep the scan inputs that the RTL gives them, and in a
  # partition the scan input, which feeds nothing there. It then drives the scan output.
  set net [$scan_out getNet]
  set driver [expr {$net eq "NULL" ? "" : [net_driver $net]}]
  if {$driver ne "" && [[[$driver getInst] getMaster] isBlock]} {
    # The net keeps the port's name after the port leaves it, which the netlist would write as
    # the port, so it is renamed.
    $scan_out disconnect
    $net rename "scan_chain_head_$index"
  } else {
    if {$net ne "NULL"} {
      $scan_out disconnect
      if {$driver ne "" && [llength [$net getITerms]] == 1} {
        odb::dbInst_destroy [$driver getInst]
      }
      if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
      }
    }
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_in_$index"]
      $scan_in connect $net
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        error "scan_stitch: scan_in\[$index\] already feeds [[$iterm getInst] getName]"
      }
    }
  }

  set previous_root ""
  set previous_tail ""
  set length 0
  set trees {}
  foreach element [lindex $chains $index] {
    lassign $element root x y cells
    if {$previous_root ne "" && $root ne $previous_root} {
      set name "scan_lockup_${index}_[llength $lockups]"
      set net [add_lockup $block $name $net $previous_tail]
      lappend lockups $name
    }
    [[lindex $cells 0] findITerm SCD] connect $net
    set previous_tail [lindex $cells end]
    set net [[$previous_tail findITerm Q] getNet]
    set previous_root $root
    incr length [llength $cells]
    if {[lsearch $trees $root] < 0} {
      lappend trees $root
    }
  }
  $scan_out connect $net
  puts $report "chain $index length $length trees [join $trees ,]"
  puts "scan_stitch: chain $index, $length shift stages over [llength $trees] clock trees"
}
close $report
if {[llength $lockups] > 0} {
  set_dont_touch [get_cells $lockups]
}
puts "scan_stitch: $total shift stages in [llength $chains] chains, [llength $lockups] lockup latches"

# SCAN ENABLE TREE
# The enable reaches every scan flop through buffers of at most eight loads each, which is the
# library's fanout limit, grouped by cutting the loads along their wider spread.
proc split_groups {points limit} {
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
  return [concat [split_groups [lrange $points 0 [expr {$left - 1}]] $limit] \
    [split_groups [lrange $points $left end] $limit]]
}

set scan_en [[$block findBTerm scan_en] getNet]
set loads {}
foreach iterm [$scan_en getITerms] {
  if {[$iterm isInputSignal]} {
    lappend loads [list $iterm {*}[location [$iterm getInst]]]
  }
}
set buffer_master [$db findMaster sg13g2_buf_2]
set level 0
set tree_buffers 0
while {[llength $loads] > 8} {
  set next {}
  foreach group [split_groups $loads 8] {
    set name "scan_en_buffer_${level}_[llength $next]"
    set buffer [odb::dbInst_create $block $buffer_master $name]
    set net [odb::dbNet_create $block "${name}_x"]
    set sum_x 0
    set sum_y 0
    foreach point $group {
      lassign $point iterm x y
      $iterm disconnect
      $iterm connect $net
      incr sum_x $x
      incr sum_y $y
    }
    set x [expr {$sum_x / [llength $group]}]
    set y [expr {$sum_y / [llength $group]}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm X] connect $net
    lappend next [list [$buffer findITerm A] $x $y]
    incr tree_buffers
  }
  set loads $next
  incr level
}
foreach point $loads {
  [lindex $point 0] connect $scan_en
}
puts "scan_stitch: scan_en drives $tree_buffers buffers on $level levels"
