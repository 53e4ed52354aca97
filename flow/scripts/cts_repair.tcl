set block [ord::get_db_block]

# CLOCK NETS ACROSS THE SRAM STACK
# The builder joins sinks by their straight distance, so a tree net can take loads on both sides
# of an SRAM, and the router then takes it round the stack through a side gap. One such buf_8 net,
# from the channel under the stage-2 RAM to two leaves south of chirp RAM 0, was routed to 1,529 um
# and put its 18 registers 0.19 ns behind the rest of the core tree. Where the loads on the far side
# of the stack share that side with the driver's own driver, they get a copy of their driver
# beside them, fed from the same net, so that they keep their depth in the tree and no wire of
# theirs crosses the stack.
set ::sram_spans {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend ::sram_spans [list [$box yMin] [$box yMax]]
  }
}

# The rows between two SRAMs of the stack, as a range of gaps counted from the south. A cell beside
# an SRAM or a pin on one counts as on both of its sides.
proc stack_gaps {inst} {
  lassign [$inst getLocation] x y
  set low 0
  set high 0
  foreach span $::sram_spans {
    lassign $span bottom top
    if {$top <= $y} {
      incr low
    }
    if {$bottom < $y} {
      incr high
    }
  }
  return [list $low $high]
}

proc same_gap {first second} {
  return [expr {[lindex $first 0] <= [lindex $second 1] && [lindex $second 0] <= [lindex $first 1]}]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# Every net that a buffer of the tree drives.
set tree_nets {}
set visited [dict create]
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set bterm [$block findBTerm [get_full_name $source]]
    set queue [list [expr {$bterm ne "NULL" ? [$bterm getNet] : [[sta::sta_to_db_pin $source] getNet]}]]
    while {[llength $queue] > 0} {
      set net [lindex $queue 0]
      set queue [lrange $queue 1 end]
      if {$net eq "NULL" || [dict exists $visited [$net getName]]} {
        continue
      }
      dict set visited [$net getName] 1
      set driver [net_driver $net]
      if {$driver ne "" && [string match sg13g2_buf_* [[$driver getMaster] getName]]} {
        lappend tree_nets $net
      }
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {![$iterm isInputSignal] || [$master isBlock] ||
            ([$master isSequential] && ![get_property [sta::db_inst_to_sta $inst] is_clock_gate])} {
          continue
        }
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} {
            lappend queue [$output getNet]
          }
        }
      }
    }
  }
}

set copies 0
foreach net $tree_nets {
  set driver [net_driver $net]
  set feed [[$driver findITerm A] getNet]
  set feeder [net_driver $feed]
  set feed_loads [llength [lsearch -all [lmap iterm [$feed getITerms] {$iterm isInputSignal}] 1]]
  if {$feeder eq "" || $feed_loads >= 8} {
    continue
  }
  set driver_gaps [stack_gaps $driver]
  set feeder_gaps [stack_gaps $feeder]
  set far {}
  set sum_x 0
  set sum_y 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || [same_gap [stack_gaps $inst] $driver_gaps]} {
      continue
    }
    if {![same_gap [stack_gaps $inst] $feeder_gaps]} {
      puts "cts_repair: [$inst getName] stays on [$net getName] across the SRAM stack"
      continue
    }
    lappend far [$inst getName]/[[$iterm getMTerm] getName]
    lassign [$inst getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  if {[llength $far] == 0} {
    continue
  }
  set x [ord::dbu_to_microns [expr {$sum_x / [llength $far]}]]
  set y [ord::dbu_to_microns [expr {$sum_y / [llength $far]}]]
  set copy [sta::sta_to_db_inst [insert_buffer -buffer_cell [[$driver getMaster] getName] -load_pins [get_pins $far] \
    -location [list $x $y] -buffer_name [$driver getName]_far -net_name [$net getName]_far]]
  [$copy findITerm A] disconnect
  [$copy findITerm A] connect $feed
  incr copies
  puts "cts_repair: [llength $far] loads of [$net getName] on a copy of [$driver getName] beside them,\
    fed from [$feed getName]"
}
puts "cts_repair: $copies tree buffers copied to the far side of the SRAM stack"
if {$copies > 0} {
  detailed_placement
  estimate_parasitics -placement
}

# SRAM CLOCK PINS
# The tree builder clocks the SRAMs about 0.15 ns ahead of the registers, which the partition's
# 0.35 ns skew budget cannot hold, and the plan takes no SRAM clock lead. One buffer in front of
# each SRAM's port clocks takes the lead out. The BIST clocks are tied off and stay so.
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set clock_pins {}
  foreach iterm [$inst getITerms] {
    if {[regexp {^[AB]_CLK$} [[$iterm getMTerm] getName]]} {
      lappend clock_pins [$inst getName]/[[$iterm getMTerm] getName]
    }
  }
  set name [regsub -all {[./]} [$inst getName] _]
  insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [get_pins $clock_pins] -load_pins_on_diff_nets \
    -buffer_name ${name}_clock_lag -net_name ${name}_clock
  puts "cts_repair: clock buffer in front of $clock_pins"
}

# CONSTRAINTS ON THE BUILT TREE
# The port budgets count from the registers' mean clock arrival, which exists only now. The flow
# has dropped SDC_FILE by this step, so the file comes as TIMING_SDC_FILE.
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC_FILE)
set_propagated_clock [all_clocks]
source [file join [file dirname [info script]] slow_rc.tcl]
if {[info exists ::env(REPAIR_SETUP_MARGIN)]} {
  set ::env(SETUP_SLACK_MARGIN) $::env(REPAIR_SETUP_MARGIN)
}
estimate_parasitics -placement
report_wns
report_tns
report_worst_slack -min

# SETUP AND HOLD REPAIR
# Both corners are loaded, so hold is repaired at the slow and the fast corner together.
repair_timing_helper

detailed_placement
estimate_parasitics -placement
utl::info FLW 91 "Placement violations after the tree's repair [check_placement -verbose]."
report_wns
report_tns
report_worst_slack -min
