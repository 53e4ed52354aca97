# CORE CLOCK BALANCE
# The tree builder judges its skew on straight wires, but a tree net that takes loads across the
# SRAM stack is routed round it, and groups of registers then arrive up to 0.3 ns apart. Every
# leaf of the core tree whose earliest sink leads the partition's latest by more than the bound
# gets a buffer in front of it. A buffer that would put its leaf behind the latest sink is taken
# out again, so the latest arrival stays where the tree put it. The caller gives the wires: the
# global routes here, the extraction in the repair round after routing.

# Every core_clk sink, clock gates left out, by the cell that drives its clock net.
proc balance_groups {} {
  set groups [dict create]
  foreach pin [all_registers -clock core_clk -rise_clock core_clk -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] is_clock_gate]} {
      continue
    }
    set driver [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]]
    dict lappend groups [get_full_name $driver] [list [get_full_name $pin] [get_property $pin arrival_max_rise]]
  }
  return $groups
}

proc group_span {members} {
  set arrivals [lmap member $members {lindex $member 1}]
  return [list [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
}

proc balance_spread {groups} {
  set spans [dict values [dict map {driver members} $groups {group_span $members}]]
  return [list [tcl::mathfunc::min {*}[lmap span $spans {lindex $span 0}]] \
    [tcl::mathfunc::max {*}[lmap span $spans {lindex $span 1}]]]
}

# One pass: buffers in front of the early leaves, then out again where they overshoot. A leaf
# buffer gets the new buffer at its input, any other driver one in front of its sinks. The wires
# proc gives the new cells their wires before the second look. Gives the buffers kept.
proc balance_leaves {bound buffer tag wires} {
  set groups [balance_groups]
  set latest [lindex [balance_spread $groups] 1]
  set added {}
  dict for {driver members} $groups {
    lassign [group_span $members] first last
    if {$latest - $first <= $bound} {
      continue
    }
    set cell [get_cells $driver]
    set net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
    set loads [get_pins -of_objects $net -filter "direction == input"]
    set name [regsub -all {[./\[\]$]} $driver _]_$tag
    if {[llength $loads] == [llength $members] && [string match sg13g2_buf_* [get_property $cell ref_name]]} {
      set load_pins [get_pins -of_objects $cell -filter "direction == input"]
      lassign [[sta::sta_to_db_inst $cell] getLocation] x y
    } else {
      set load_pins [get_pins [lmap member $members {lindex $member 0}]]
      lassign [[[sta::sta_to_db_pin [lindex $load_pins 0]] getInst] getLocation] x y
    }
    insert_buffer -buffer_cell $buffer -load_pins $load_pins \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name $name -net_name ${name}_net
    lappend added [list $name $driver $first [lmap member $members {lindex $member 0}]]
  }
  if {[llength $added] == 0} {
    puts [format "clock_balance: %s, core_clk sinks %.3f to %.3f ns, no leaf over %.2f ns ahead" $tag \
      {*}[balance_spread $groups] $bound]
    return 0
  }
  {*}$wires
  set overshot {}
  foreach entry $added {
    lassign $entry name driver first pins
    set arrivals [lmap pin $pins {get_property [get_pins $pin] arrival_max_rise}]
    if {[tcl::mathfunc::max {*}$arrivals] > $latest} {
      lappend overshot $name
    } else {
      puts [format "clock_balance: %s, %s from %.3f to %.3f ns ahead behind a buffer" $tag $driver \
        [expr {$latest - $first}] [expr {$latest - [tcl::mathfunc::min {*}$arrivals]}]]
    }
  }
  if {[llength $overshot] > 0} {
    remove_buffers {*}$overshot
    {*}$wires
  }
  puts [format "clock_balance: %s, %d buffers kept, %d taken out, core_clk sinks %.3f to %.3f ns" $tag \
    [expr {[llength $added] - [llength $overshot]}] [llength $overshot] {*}[balance_spread [balance_groups]]]
  return [expr {[llength $added] - [llength $overshot]}]
}
