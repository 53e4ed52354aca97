source [file join [file dirname [info script]] dont_use.tcl]

set block [ord::get_db_block]

# CLOCK NETS ACROSS THE SRAM STACK
# The builder joins sinks by their straight distance, so a tree net can take loads on both sides
# of an SRAM, and the router then takes it round the stack through a side gap. One such buf_8 net,
# from the channel under the stage-2 RAM to two leaves south of chirp RAM 0, was routed to 1,529 um
# and put its 18 registers 0.19 ns behind the rest of the core tree. The loads on the far side of
# the stack get a copy of their driver beside them, fed from the driver's own input net, so that
# they keep their depth in the tree. Where that net comes from the loads' side, no wire of theirs
# crosses the stack; else its one wire to the copy does, in place of the wires to every load.
set ::sram_spans {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend ::sram_spans [list [$box yMin] [$box yMax]]
  }
}

# The rows between two SRAMs of the stack, as a range of gaps counted from the south, at a point.
# A point beside an SRAM or on one of its pins counts as on both of its sides.
proc stack_gaps {y} {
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

# A load is placed by its pin, so that an SRAM counts on the side of its clock pins.
proc load_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$iterm getInst] getLocation] x y
  }
  return [list $x $y]
}

proc inst_y {inst} {
  return [lindex [$inst getLocation] 1]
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
  set driver_gaps [stack_gaps [inst_y $driver]]
  set feeder_gaps [stack_gaps [inst_y $feeder]]
  set groups [dict create]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set gaps [stack_gaps [lindex [load_xy $iterm] 1]]
    if {![$iterm isInputSignal] || [same_gap $gaps $driver_gaps]} {
      continue
    }
    dict lappend groups $gaps $iterm
  }

  # One copy for the far loads of each side.
  set side 0
  dict for {gaps iterms} $groups {
    # Where the input net comes from the driver's side, only the registers of a leaf net move to
    # a copy. Higher in the tree the copy's input wire would add its detour to every branch below.
    set across [expr {![same_gap $gaps $feeder_gaps]}]
    set registers 0
    foreach iterm $iterms {
      set master [[$iterm getInst] getMaster]
      if {[$master isSequential] || [$master isBlock]} {
        incr registers
      }
    }
    if {$across && $registers < [llength $iterms]} {
      foreach iterm $iterms {
        puts "cts_repair: [[$iterm getInst] getName] stays on [$net getName] across the SRAM stack"
      }
      continue
    }
    set far {}
    set sum_x 0
    set sum_y 0
    foreach iterm $iterms {
      set inst [$iterm getInst]
      lappend far [$inst getName]/[[$iterm getMTerm] getName]
      lassign [load_xy $iterm] x y
      incr sum_x $x
      incr sum_y $y
    }
    set x [ord::dbu_to_microns [expr {$sum_x / [llength $far]}]]
    set y [ord::dbu_to_microns [expr {$sum_y / [llength $far]}]]
    set copy [sta::sta_to_db_inst [insert_buffer -buffer_cell [[$driver getMaster] getName] -load_pins [get_pins $far] \
      -location [list $x $y] -buffer_name [$driver getName]_far$side -net_name [$net getName]_far$side]]
    [$copy findITerm A] disconnect
    [$copy findITerm A] connect $feed
    incr copies
    incr side
    puts "cts_repair: [llength $far] loads of [$net getName] on a copy of [$driver getName] beside them,\
      fed from [$feed getName][expr {$across ? { across the stack} : {}}]"
  }
}
puts "cts_repair: $copies tree buffers copied to the far side of the SRAM stack"
if {$copies > 0} {
  detailed_placement
  estimate_parasitics -placement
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

# PART BALANCE
# Each part of the stack (south, channel, north) has a tap of its own, and the builder balances
# the parts' trees on the placement's wires. Routed, the south part's registers came 0.063 to
# 0.078 ns earlier than that estimate in three layouts, the channel's and the north's within
# 0.01 ns, and the builder itself left the parts up to 0.17 ns apart, so the parts set the
# partition's skew at 0.21 to 0.24 ns. Each tap whose registers' median, with the south's shift,
# comes earlier than the latest tap's by over half the delay of a lag buffer gets one in front of
# it, up to three.
set south_shift -0.07
set lag_cell sg13g2_buf_8

# A tap is a buffer that the tree's cell script held in its place.
proc tap_of {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 30 && $net ne "NULL"} {incr depth} {
    set driver [net_driver $net]
    if {$driver eq ""} {
      return ""
    }
    if {[$driver getPlacementStatus] eq "FIRM" && [string match sg13g2_buf_* [[$driver getMaster] getName]]} {
      return $driver
    }
    set input [$driver findITerm A]
    if {$input eq "NULL"} {
      set input [$driver findITerm CLK]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

proc tap_medians {} {
  set arrivals [dict create]
  foreach pin [all_registers -clock core_clk -rise_clock core_clk -clock_pins] {
    set cell [get_cells -of_objects $pin]
    set inst [sta::sta_to_db_inst $cell]
    if {[get_property $cell is_clock_gate] || [[$inst getMaster] isBlock]} {
      continue
    }
    set tap [tap_of [sta::sta_to_db_pin $pin]]
    if {$tap ne ""} {
      dict lappend arrivals [$tap getName] [get_property $pin arrival_max_rise]
    }
  }
  set medians [dict create]
  dict for {name values} $arrivals {
    if {[llength $values] >= 8} {
      set values [lsort -real $values]
      dict set medians $name [lindex $values [expr {[llength $values] / 2}]]
    }
  }
  return $medians
}

proc expected_median {block name median shift} {
  set y [inst_y [$block findInst $name]]
  foreach span $::sram_spans {
    if {[lindex $span 0] <= $y} {
      return $median
    }
  }
  return [expr {$median + $shift}]
}

# Only the taps at the root of the tree are balanced. A clock gate's tap hangs below one of them
# and moves with it.
set medians [tap_medians]
set expected [dict create]
dict for {name median} $medians {
  if {[tap_of [[$block findInst $name] findITerm A]] eq ""} {
    dict set expected $name [expected_median $block $name $median $south_shift]
  }
}
set latest [tcl::mathfunc::max {*}[dict values $expected]]
set balance_lags 0
dict for {name value} $expected {
  set early [expr {$latest - $value}]
  set delay 0.1
  for {set count 0} {$count < 3 && $early > $delay / 2} {incr count} {
    set tap [$block findInst $name]
    lassign [$tap getLocation] x y
    set lag [sta::sta_to_db_inst [insert_buffer -buffer_cell $lag_cell -load_pins [get_pins $name/A] \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name ${name}_lag$count -net_name ${name}_lag$count]]
    estimate_parasitics -placement
    set delay [expr {[get_property [get_pins $name/A] arrival_max_rise] -
      [get_property [get_pins [$lag getName]/A] arrival_max_rise]}]
    puts [format "cts_repair: %s %.3f ns before the latest tap, lag buffer %s of %.3f ns in front" \
      $name $early [$lag getName] $delay]
    set early [expr {$early - $delay}]
    incr balance_lags
  }
}
if {$balance_lags > 0} {
  detailed_placement
  estimate_parasitics -placement
}
dict for {name value} [tap_medians] {
  puts [format "cts_repair: tap %s registers' median %.3f ns" $name $value]
}

# SRAM CLOCK PINS
# The tree builder can clock an SRAM ahead of the registers, and the plan takes no SRAM clock
# lead. An SRAM whose port clocks lead the registers' median arrival by over 0.25 ns, at the slow
# corner on the placement's wires, gets one buffer in front of them, which takes about 0.1 ns.
# The routed clock nets of the stack come out later than the placement's estimate: chirp RAM 1,
# 0.063 ns ahead here, was 0.13 ns behind once routed with a buffer, and 0.119 ns ahead, 0.19 ns
# behind its read registers, which its read path then lacked. The BIST clocks are tied off and
# stay so.
# An SRAM's read path needs its clock ahead of the read registers. Release 1.4's routed
# partition, whose SRAMs led the median by 0.02 to 0.11 ns here, kept 0.42 ns of setup, and a
# netlist of release 1.5 whose stage-2 RAM came 0.02 ns after it kept 0.11 ns on that RAM's read
# path once routed. Routing brings the stack's SRAMs about 0.06 ns later against the median than
# this estimate. An SRAM that leads the median here by less than 0.11 ns therefore takes its clock
# through a buffer of its own from the input net of its leaf buffer, about 0.05 ns earlier. Taken
# from that net alone, one level up, chirp RAM 0 of release 1.5 came 0.17 ns ahead of the median
# once routed and set the partition's skew at 0.273 ns. Its input paths had about 5 ns to spare.
proc lift_sram_clock {inst clock_pins lead} {
  set net [[$inst findITerm [lindex [split [lindex $clock_pins 0] /] end]] getNet]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
    puts [format "cts_repair: %s clocked %.3f ns after the registers' median, from no leaf buffer, kept" [$inst getName] [expr {-$lead}]]
    return
  }
  set upper [[$driver findITerm A] getNet]
  foreach pin $clock_pins {
    set iterm [$inst findITerm [lindex [split $pin /] end]]
    $iterm disconnect
    $iterm connect $upper
  }
  set name [regsub -all {[./]} [$inst getName] _]
  insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [get_pins $clock_pins] \
    -buffer_name ${name}_clock_lift -net_name ${name}_clock
  puts [format "cts_repair: %s clocked %.3f ns after the registers' median, moved from %s to a buffer on %s" \
    [$inst getName] [expr {-$lead}] [$net getName] [$upper getName]]
  incr ::sram_lifts
}
set ::sram_lifts 0

set register_arrivals {}
foreach pin [all_registers -clock core_clk -rise_clock core_clk -clock_pins] {
  if {![get_property [get_cells -of_objects $pin] is_clock_gate] && ![[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} {
    lappend register_arrivals [get_property $pin arrival_max_rise]
  }
}
set register_arrivals [lsort -real $register_arrivals]
set median [lindex $register_arrivals [expr {[llength $register_arrivals] / 2}]]
set lags 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set clock_pins {}
  set arrival 0.0
  foreach iterm [$inst getITerms] {
    if {[regexp {^[AB]_CLK$} [[$iterm getMTerm] getName]]} {
      set pin [$inst getName]/[[$iterm getMTerm] getName]
      lappend clock_pins $pin
      set arrival [expr {max($arrival, [get_property [get_pins $pin] arrival_max_rise])}]
    }
  }
  set lead [expr {$median - $arrival}]
  if {$lead < 0.11} {
    lift_sram_clock $inst $clock_pins $lead
    continue
  }
  if {$lead <= 0.25} {
    puts [format "cts_repair: %s clocked %.3f ns after the registers' median, no buffer" [$inst getName] [expr {-$lead}]]
    continue
  }
  set name [regsub -all {[./]} [$inst getName] _]
  insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [get_pins $clock_pins] -load_pins_on_diff_nets \
    -buffer_name ${name}_clock_lag -net_name ${name}_clock
  incr lags
  puts [format "cts_repair: clock buffer in front of %s, which led the registers' median by %.3f ns" $clock_pins $lead]
}
if {$lags > 0 || $::sram_lifts > 0} {
  detailed_placement
  estimate_parasitics -placement
}

# SETUP AND HOLD REPAIR
# Both corners are loaded, so hold is repaired at the slow and the fast corner together.
repair_timing_helper

detailed_placement
estimate_parasitics -placement
utl::info FLW 91 "Placement violations after the tree's repair [check_placement -verbose]."
report_wns
report_tns
report_worst_slack -min
