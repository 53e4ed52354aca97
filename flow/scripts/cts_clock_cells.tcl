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
# The core_clk pin is on the north edge and nearly all registers lie south of the SRAM stack. The
# mux stands right inside the pin, so the whole distribution from there is one tree that the
# builder balances, the trunk across the stack included.
set core_mux [find_clock_mux $block {^u_core_clock_mux[./]u_mux$}]
set pin_box [[$block findBTerm core_clk] getBBox]
set core_box [$block getCoreArea]
set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set y [expr {[$core_box yMax] - [ord::microns_to_dbu 6.0]}]
move_cell $core_mux $x $y
puts "cts_clock_cells: [$core_mux getName] at ([ord::dbu_to_microns $x], [ord::dbu_to_microns $y])"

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
