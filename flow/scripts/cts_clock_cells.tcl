set block [ord::get_db_block]

proc find_clock_mux {block pattern} {
  foreach inst [$block getInsts] {
    if {[regexp $pattern [$inst getName]]} {
      return $inst
    }
  }
  error "cts_clock_cells: no clock mux matches $pattern"
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  error "cts_clock_cells: [$inst getName] drives nothing"
}

proc move_cell {inst x y} {
  set master [$inst getMaster]
  $inst setLocation [expr {round($x - [$master getWidth] / 2)}] [expr {round($y - [$master getHeight] / 2)}]
  $inst setPlacementStatus PLACED
}

# CORE CLOCK MUX
# The core_clk pin is on the north edge, and the SRAM stack splits the core tree's sinks into the
# logic south of it, the channel between its SRAMs and the rows north of it. The mux stands right
# inside the pin.
set core_mux [find_clock_mux $block {^u_core_clock_mux[./]u_mux$}]
set pin_box [[$block findBTerm core_clk] getBBox]
set core_box [$block getCoreArea]
set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set y [expr {[$core_box yMax] - [ord::microns_to_dbu 6.0]}]
move_cell $core_mux $x $y
puts "cts_clock_cells: [$core_mux getName] at ([ord::dbu_to_microns $x], [ord::dbu_to_microns $y])"

# CORE CLOCK PARTS
# The builder joins sinks by their straight distance and does not see that the SRAMs send every
# wire across the stack round a side gap, so a tree net with loads on both sides of an SRAM was
# routed round it and put its registers up to 0.4 ns late. The mux's loads are therefore split by
# the part of the stack that they stand in (south, channel, north), and each part gets a tap
# buffer at the centre of its loads, which the builder takes as the root of that part's tree and
# balances against the others. A clock gate whose registers stand in more than one part, such as
# FFT 0's step gate with the stage-2 registers in the channel, gets a tap for each part other
# than its own. That tap stands beside its gate, so that the gate's weak output drives a short
# wire and the tap the one round the stack: at the centre of its loads, the tap of FFT 0's
# delay-8 bank 0 in the channel came 0.09 ns after the channel's other registers once routed.
set sram_spans {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend sram_spans [list [[$inst getBBox] yMin] [[$inst getBBox] yMax]]
  }
}
set sram_spans [lsort -integer -index 0 $sram_spans]
# The part of the stack that a load stands in: the number of SRAMs wholly below its pin.
proc stack_part {y spans} {
  set part 0
  foreach span $spans {
    if {[lindex $span 1] <= $y} {
      incr part
    }
  }
  return $part
}
set held [list $core_mux]
set row_ys [lsort -integer -unique [lmap row [$block getRows] {[$row getBBox] yMin}]]
proc part_rows {part spans core_box row_ys} {
  set low [expr {$part == 0 ? [$core_box yMin] : [lindex $spans [expr {$part - 1}] 1]}]
  set high [expr {$part == [llength $spans] ? [$core_box yMax] : [lindex $spans $part 0]}]
  return [lmap row_y $row_ys {expr {$row_y >= $low && $row_y < $high ? $row_y : [continue]}}]
}
# A pin between two SRAMs that stand back to back, such as a clock pin on an SRAM's edge, goes
# with the rows above it. A scan lockup latch is kept from repair, and insert_buffer will not
# move a pin of it, so it stays on the net that it was stitched to.
proc loads_by_part {net spans core_box row_ys} {
  set parts [dict create]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getInst] isDoNotTouch]} {
      continue
    }
    lassign [$iterm getAvgXY] found load_x load_y
    if {!$found} {
      lassign [[$iterm getInst] getLocation] load_x load_y
    }
    set part [stack_part $load_y $spans]
    while {[llength [part_rows $part $spans $core_box $row_ys]] == 0} {
      incr part
    }
    dict lappend parts $part $iterm
  }
  return $parts
}
proc split_net {net name parts keep spans core_box row_ys {at ""}} {
  set taps {}
  dict for {part iterms} $parts {
    if {$part eq $keep} {
      continue
    }
    set part_rows [part_rows $part $spans $core_box $row_ys]
    set sum_x 0
    set sum_y 0
    foreach iterm $iterms {
      lassign [[$iterm getInst] getLocation] load_x load_y
      incr sum_x $load_x
      incr sum_y $load_y
    }
    set tap_x [expr {$sum_x / [llength $iterms]}]
    set tap_y [expr {max([lindex $part_rows 0], min([lindex $part_rows end], $sum_y / [llength $iterms]))}]
    if {$at ne ""} {
      lassign $at tap_x tap_y
    }
    set pins [lmap iterm $iterms {get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}]
    set tap [sta::sta_to_db_inst [insert_buffer -buffer_cell sg13g2_buf_16 -load_pins $pins \
      -location [list [ord::dbu_to_microns $tap_x] [ord::dbu_to_microns $tap_y]] \
      -buffer_name ${name}_tap$part -net_name ${name}_tap$part]]
    lappend taps $tap
    puts "cts_clock_cells: [$tap getName] drives [llength $iterms] loads of [$net getName] in the stack's part $part"
  }
  return $taps
}
set root_net [output_net $core_mux]
lappend held {*}[split_net $root_net core_clock [loads_by_part $root_net $sram_spans $core_box $row_ys] "" \
  $sram_spans $core_box $row_ys]
foreach inst [$block getInsts] {
  if {![string match sg13g2_*lgcp* [[$inst getMaster] getName]]} {
    continue
  }
  lassign [$inst getLocation] gate_x gate_y
  set gate_part [stack_part $gate_y $sram_spans]
  set net [output_net $inst]
  set parts [loads_by_part $net $sram_spans $core_box $row_ys]
  if {[dict size $parts] > 1} {
    # A name with escaped brackets (a generate index) gives a tap net that the extracted SPEF
    # writes in a form its readers reject, so every character but a word character goes.
    set name [regsub -all {[^A-Za-z0-9_]} [$inst getName] _]
    lappend held {*}[split_net $net $name $parts $gate_part $sram_spans $core_box $row_ys [list $gate_x $gate_y]]
  }
}

# LANE CLOCK MUXES
# Each lane mux stands at the centre of the registers it clocks, which keeps the byte-clock trees
# short: the 1.0 ns minimum PPI input delay must cover insertion and hold at the capture flops.
foreach lane {0 1 2 3} {
  set mux [find_clock_mux $block "^u_lane_clock_mux${lane}\[./\]u_mux\$"]
  set sum_x 0.0
  set sum_y 0.0
  set sinks 0
  foreach iterm [[output_net $mux] getITerms] {
    if {[$iterm isInputSignal]} {
      set box [[$iterm getInst] getBBox]
      set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
      set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
      incr sinks
    }
  }
  set x [expr {round($sum_x / $sinks)}]
  set y [expr {round($sum_y / $sinks)}]
  move_cell $mux $x $y
  puts "cts_clock_cells: [$mux getName] at ([ord::dbu_to_microns $x], [ord::dbu_to_microns $y]), centre of $sinks sinks"
}

detailed_placement

# The builder moves the cells of a tree that it finds. Left free, it took the mux to the middle of
# the south logic and fed the channel from there, so that the clock crossed the stack twice. The
# mux and the taps stay where they were put, once legal.
foreach inst $held {
  $inst setPlacementStatus FIRM
}
