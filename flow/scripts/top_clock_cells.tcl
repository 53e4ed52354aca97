set block [ord::get_db_block]

proc top_output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  error "top_clock_cells: [$inst getName] drives nothing"
}

proc top_move_cell {inst x y} {
  set master [$inst getMaster]
  $inst setLocation [expr {round($x - [$master getWidth] / 2)}] [expr {round($y - [$master getHeight] / 2)}]
  $inst setPlacementStatus PLACED
}

# CORE CLOCK MUX
# The core tree is one tree from the west pin: partitions, the top's registers and its SRAMs.
set core_mux [$block findInst u_core_clock_mux.u_mux]
if {$core_mux eq "NULL"} {
  error "top_clock_cells: no core clock mux"
}
set pin_box [[$block findBTerm core_clk] getBBox]
set core_box [$block getCoreArea]
set x [expr {[$core_box xMin] + [ord::microns_to_dbu 15.0]}]
set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
top_move_cell $core_mux $x $y
puts "top_clock_cells: [$core_mux getName] at ([ord::dbu_to_microns $x], [ord::dbu_to_microns $y])"

# AXI CLOCK MUX
# The AXI registers sit together at the west end, so their mux stands at their centre.
set axi_mux [$block findInst u_axi_clock_mux.u_mux]
if {$axi_mux eq "NULL"} {
  error "top_clock_cells: no AXI clock mux"
}
set sum_x 0.0
set sum_y 0.0
set sinks 0
foreach iterm [[top_output_net $axi_mux] getITerms] {
  if {[$iterm isInputSignal]} {
    set box [[$iterm getInst] getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
    incr sinks
  }
}
set x [expr {round($sum_x / $sinks)}]
set y [expr {round($sum_y / $sinks)}]
top_move_cell $axi_mux $x $y
puts "top_clock_cells: [$axi_mux getName] at ([ord::dbu_to_microns $x], [ord::dbu_to_microns $y]), centre of $sinks sinks"

# SRAM CLOCK PINS
# Left on the tree, the SRAMs were clocked 2.96 to 3.11 ns from the pin and the top's registers
# 3.13 to 3.31 ns, a lead of about 0.2 ns that the plan does not take. The SRAM clock pins are
# taken off the tree here and joined to leaf nets of the register tree once it stands.
set ::top_sram_clocks {}
foreach inst [$block getInsts] {
  if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
    continue
  }
  set iterm [$inst findITerm A_CLK]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    error "top_clock_cells: [$inst getName]/A_CLK is not connected"
  }
  lappend ::top_sram_clocks [list [$inst getName] [$net getName]]
  $iterm disconnect
}
puts "top_clock_cells: [llength $::top_sram_clocks] SRAM clock pins held off the tree"

detailed_placement
