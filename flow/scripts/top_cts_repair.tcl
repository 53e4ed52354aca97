source [file join [file dirname [info script]] dont_use.tcl]

set block [ord::get_db_block]
source [file join [file dirname [info script]] slow_rc.tcl]

proc top_net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# The cell that a clock net descends from, past the buffers of the tree.
proc top_tree_source {net} {
  while {1} {
    set driver [top_net_driver $net]
    if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
      return $driver
    }
    set net [[$driver findITerm A] getNet]
  }
}

# BYTE CLOCKS
# A byte clock runs some 15 um from its PHY pin to its partition, where its tree begins. The
# builder gives it a root buffer, which serves as its port buffer. Left to the builder, that
# buffer lands anywhere along the south rows, so each one is moved straight under the partition
# pin that it drives.
set byte_buffers 0
foreach bterm [$block getBTerms] {
  if {![string match phy*_lane*_byte_clk [$bterm getName]]} {
    continue
  }
  set buffers {}
  foreach iterm [[$bterm getNet] getITerms] {
    if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
      lappend buffers [$iterm getInst]
    }
  }
  if {[llength $buffers] != 1} {
    error "top_cts_repair: [llength $buffers] buffers on [$bterm getName], not one"
  }
  set buffer [lindex $buffers 0]
  set sink ""
  foreach iterm [[[$buffer findITerm X] getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq "csirx_port"} {
      set sink $iterm
    }
  }
  if {$sink eq ""} {
    error "top_cts_repair: [$buffer getName] drives no partition"
  }
  set pin_box [$sink getBBox]
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2 - [[$buffer getMaster] getWidth] / 2}]
  $buffer setLocation $x [[$block getCoreArea] yMin]
  $buffer setPlacementStatus PLACED
  incr byte_buffers
}
puts "top_cts_repair: $byte_buffers byte clock root buffers under their partition pins"

# CLOCK PORT BUFFERS
# core_clk and axi_clk enter their clock muxes, and scan_clk both muxes and the partitions, with
# no buffer between. Each gets one at its pin. In the functional mode scan_clk is a data net, which
# repair would split, and in the shift mode a buffer in front of one mux alone put the AXI tree
# 0.7 ns behind the core tree. So both scan_clk nets are kept from repair.
set port_buffers {}
foreach {port cell} {core_clk sg13g2_buf_8 axi_clk sg13g2_buf_8 scan_clk sg13g2_buf_16} {
  set bterm [$block findBTerm $port]
  insert_buffer -net [[$bterm getNet] getName] -buffer_cell $cell -buffer_name ${port}_port_buffer \
    -net_name ${port}_buffered
  if {[llength [[$bterm getNet] getITerms]] != 1} {
    error "top_cts_repair: $port drives [llength [[$bterm getNet] getITerms]] pins after its buffer"
  }
  set buffer [[lindex [[$bterm getNet] getITerms] 0] getInst]
  set pin_box [$bterm getBBox]
  set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2 - [[$buffer getMaster] getHeight] / 2}]
  $buffer setLocation [[$block getCoreArea] xMin] $y
  $buffer setPlacementStatus PLACED
  lappend port_buffers [$buffer getName]
}
set_dont_touch [get_cells $port_buffers]
set scan_clock_buffer [$block findInst [lindex $port_buffers end]]
set_dont_touch [get_nets [list scan_clk [[[$scan_clock_buffer findITerm X] getNet] getName]]]
detailed_placement
estimate_parasitics -placement
puts "top_cts_repair: [llength $port_buffers] clock port buffers at their pins"

# SRAMS ON THE REGISTER TREE
# Each SRAM clock pin joins the nearest leaf net of the core tree that clocks registers and has
# room under the fanout limit of 8, so that the SRAM is clocked with those registers.
set core_mux [$block findInst u_core_clock_mux.u_mux]
set leaves {}
set all_leaf_drivers {}
foreach net [$block getNets] {
  set driver [top_net_driver $net]
  if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
    continue
  }
  set loads 0
  set registers 0
  set gates 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
      set inst [$iterm getInst]
      if {![[$inst getMaster] isSequential]} {
        continue
      }
      if {[get_property [sta::db_inst_to_sta $inst] is_clock_gate]} {
        incr gates
      } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
        incr registers
      }
    }
  }
  # Nets into clock gates stand higher in the tree, since the gates' branches are balanced
  # against the free ones.
  if {$registers > 0 && $gates == 0 && [top_tree_source $net] eq $core_mux} {
    lappend all_leaf_drivers $driver
    if {$loads < 8} {
      lappend leaves [list $net $driver $loads]
    }
  }
}
if {[llength $leaves] < [llength $::top_sram_clocks]} {
  error "top_cts_repair: [llength $leaves] leaf nets with room for [llength $::top_sram_clocks] SRAMs"
}

# A leaf counts only from the channel that the SRAM's pins face: the nearest leaf by distance
# alone put an SRAM whose pins face C1 on a C0 leaf across the pair, and its wire slowed the
# leaf's registers to 0.178 ns of slew at the typical corner, over sign-off's 0.15 ns.
set sram_tops [lsort -integer -unique [lmap inst [$block getInsts] {
  expr {[string match RM_IHPSG13_* [[$inst getMaster] getName]] ? [[$inst getBBox] yMax] : [continue]}}]]
proc top_channel {y tops} {
  set channel 0
  foreach top $tops {
    if {$top <= $y} {
      incr channel
    }
  }
  return $channel
}
foreach entry $::top_sram_clocks {
  lassign $entry name original
  set iterm [[$block findInst $name] findITerm A_CLK]
  set pin_box [$iterm getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  # The pins lie on the edge that faces the channel, just inside the SRAM's outline.
  set sram_box [[$iterm getInst] getBBox]
  set face_y [expr {[[$iterm getInst] getOrient] eq "MX" ? [$sram_box yMax] + 1000 : [$sram_box yMin] - 1000}]
  set pin_channel [top_channel $face_y $sram_tops]
  set best -1
  set best_distance 0
  for {set index 0} {$index < [llength $leaves]} {incr index} {
    lassign [lindex $leaves $index] net driver loads
    if {$loads >= 8 || [top_channel [lindex [$driver getLocation] 1] $sram_tops] != $pin_channel} {
      continue
    }
    lassign [$driver getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best < 0 || $distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
  }
  if {$best < 0} {
    error "top_cts_repair: no leaf with room in the channel that $name's clock pin faces"
  }
  lassign [lindex $leaves $best] net driver loads
  # With leaves of up to 120 um most of them are full, and the nearest one with room lay 450 um
  # from bank set 3's SRAMs, which then saw 0.44 ns of clock slew and came 0.6 ns after their read
  # registers. Past 100 um the SRAM gets a copy of the nearest leaf driver of its channel beside
  # its pin, fed from that driver's own input, so that it is clocked at the leaf's depth.
  if {$best_distance > [ord::microns_to_dbu 100.0]} {
    set near ""
    foreach candidate $all_leaf_drivers {
      if {[top_channel [lindex [$candidate getLocation] 1] $sram_tops] != $pin_channel} {
        continue
      }
      # The copy is one more load of the candidate's input net, which the fanout limit of 8
      # binds too: two copies on one net of seven leaves gave a fanout of 9.
      set parent_loads 0
      foreach parent_iterm [[[$candidate findITerm A] getNet] getITerms] {
        if {[$parent_iterm isInputSignal]} {
          incr parent_loads
        }
      }
      if {$parent_loads >= 8} {
        continue
      }
      lassign [$candidate getLocation] x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$near eq "" || $distance < $near_distance} {
        set near $candidate
        set near_distance $distance
      }
    }
    if {$near eq ""} {
      error "top_cts_repair: no leaf driver in the channel that $name's clock pin faces with room on its input net"
    }
    set leaf_name [regsub -all {[./]} $name _]_clock_leaf
    set copy [odb::dbInst_create $block [$near getMaster] $leaf_name]
    $copy setLocation [expr {$pin_x - [[$near getMaster] getWidth] / 2}] \
      [expr {[[$iterm getInst] getOrient] eq "MX" ? $face_y : $face_y - [[$near getMaster] getHeight]}]
    $copy setPlacementStatus PLACED
    [$copy findITerm A] connect [[$near findITerm A] getNet]
    set copy_net [odb::dbNet_create $block ${leaf_name}_net]
    [$copy findITerm X] connect $copy_net
    $iterm connect $copy_net
    puts [format "top_cts_repair: %s/A_CLK on a copy of %s beside it, %.1f um from the copied leaf (the nearest with room was %.1f um)" \
      $name [$near getName] [ord::dbu_to_microns $near_distance] [ord::dbu_to_microns $best_distance]]
    continue
  }
  $iterm connect $net
  lset leaves $best 2 [expr {$loads + 1}]
  puts [format "top_cts_repair: %s/A_CLK on %s (was %s), %.1f um from %s" $name [$net getName] $original \
    [ord::dbu_to_microns $best_distance] [$driver getName]]
}

# CONSTRAINTS ON THE BUILT TREE
# The port budgets count from the registers' mean clock arrival, which exists only now. The flow
# has dropped SDC_FILE by this step, so the file comes as TIMING_SDC_FILE.
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# PARTITION CLOCK PINS
# The builder aligns a partition's latest inner register with the top's earliest, which leaves
# the partitions' registers on average 0.1 to 0.3 ns ahead of the top's. Buffers in front of each
# partition's core_clk pin bring the middle of its inner tree to the mean of the top's registers
# and SRAMs. They are kept from repair by dont_touch.
# The estimate here overstates the top's long leaf wires more than the partitions' pin paths.
# Once routed and extracted, the partitions' middles came 0.15 and 0.27 ns after the top's mean
# in two builds that had aligned them here, so they aim 0.2 ns ahead of it.
set routed_lead 0.2
source [file join [file dirname [info script]] view_latency.tcl]
set view [lsearch -inline -glob $::env(SLOW_LIB_FILES) *csirx_port_slow.lib]

proc top_sink_mean {} {
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock core_clk -rise_clock core_clk -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_clock_gate] || [get_property $cell ref_name] eq "csirx_port"} {
      continue
    }
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    incr count
  }
  return [expr {$sum / $count}]
}

proc partition_middle {view port} {
  set pin [get_pins u_port$port/core_clk]
  set slew [get_property $pin slew_max_rise]
  set inner [expr {([view_latency $view core_clk min $slew] + [view_latency $view core_clk max $slew]) / 2}]
  return [expr {[get_property $pin arrival_max_rise] + $inner}]
}

set top_mean [top_sink_mean]
set lags {}
for {set port 0} {$port < 4} {incr port} {
  for {set step 0} {$step < 4 && $top_mean - $routed_lead - [partition_middle $view $port] > 0.05} {incr step} {
    insert_buffer -load_pins [get_pins u_port$port/core_clk] -buffer_cell sg13g2_buf_4 \
      -buffer_name u_port${port}_clock_lag$step -net_name u_port${port}_clock$step
    set driver [get_pins -of_objects [get_nets -of_objects [get_pins u_port$port/core_clk]] -filter "direction == output"]
    lappend lags [get_full_name [get_cells -of_objects $driver]]
    estimate_parasitics -placement
  }
  puts [format "top_cts_repair: u_port%d inner tree middle %.3f ns against the top's mean %.3f ns less %.2f, %d buffers" \
    $port [partition_middle $view $port] $top_mean $routed_lead $step]
}
if {[llength $lags] > 0} {
  set_dont_touch [get_cells $lags]
  puts "top_cts_repair: kept [llength [get_cells $lags]] partition clock buffers"
}

# AXI CLOCK LATENCY
# axi_clk is timed synchronously with core_clk, and its own tree is far shorter than the core tree
# at the west end. A chain of delay cells behind the AXI clock mux brings the mean arrival at the
# AXI registers to that of the core registers which they exchange data with. The chain is kept
# from repair by dont_touch.
proc top_mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}

set axi_pins {}
foreach pin [all_registers -clock axi_clk -rise_clock axi_clk -clock_pins] {
  if {![get_property [get_cells -of_objects $pin] is_clock_gate]} {
    lappend axi_pins $pin
  }
}
set exchange {}
foreach {from to} {axi_clk core_clk core_clk axi_clk} {
  foreach path [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay max \
    -group_path_count 100000 -endpoint_path_count 1] {
    # Scan paths through the lockup latches are no data exchange.
    if {[string match */SCD [get_full_name [get_property $path endpoint]]]} {
      continue
    }
    set pin [expr {$to eq "core_clk" ? [get_property $path endpoint] : [get_property $path startpoint]}]
    set cell [get_full_name [get_cells -of_objects $pin]]
    if {[llength [get_pins -quiet $cell/CLK]] == 0} {
      continue
    }
    dict set exchange $cell [get_pins $cell/CLK]
  }
}
if {[llength $axi_pins] == 0 || [dict size $exchange] == 0} {
  error "top_cts_repair: no AXI registers or no core registers that exchange data with them"
}
set core_pins [dict values $exchange]
set target [top_mean_arrival $core_pins]
set axi_root [get_full_name [get_nets -of_objects [get_pins u_axi_clock_mux.u_mux/X]]]
puts [format "top_cts_repair: %d core registers exchange data with %d AXI registers, mean arrival %.3f and %.3f ns" \
  [llength $core_pins] [llength $axi_pins] $target [top_mean_arrival $axi_pins]]

set chain {}
set step 0
while {1} {
  set missing [expr {$target - [top_mean_arrival $axi_pins]}]
  if {$missing < 0.07 || $step >= 16} {
    break
  }
  # The first cell drives the tree's root buffer, the others stand in front of it. A delay cell
  # gives about 0.55 ns at the slow corner and a small buffer about 0.13 ns.
  if {$step == 0} {
    set cell sg13g2_buf_4
  } elseif {$missing > 0.65} {
    set cell sg13g2_dlygate4sd3_1
  } else {
    set cell sg13g2_buf_2
  }
  insert_buffer -net $axi_root -buffer_cell $cell -buffer_name axi_clock_delay$step -net_name axi_clock_delay$step
  set load [get_pins -of_objects [get_nets $axi_root] -filter "direction == input"]
  lappend chain [get_full_name [get_cells -of_objects $load]]
  detailed_placement
  estimate_parasitics -placement
  incr step
}
if {[llength $chain] > 0} {
  set_dont_touch [get_cells $chain]
  puts "top_cts_repair: kept [llength [get_cells $chain]] AXI clock delay cells"
}
puts [format "top_cts_repair: %d delay cells behind the AXI clock mux, AXI mean arrival %.3f ns against %.3f ns" \
  [llength $chain] [top_mean_arrival $axi_pins] $target]

# PHY NETS
# Each PHY pin meets its port buffer in the rows under the partitions, a few um away, and repair
# leaves those nets alone.
set_dont_touch [get_nets -of_objects [get_ports phy*]]

# Repair would otherwise resize the clock muxes, which shifts each tree as a whole after the two
# were balanced.
set_dont_touch [get_cells {u_core_clock_mux.u_mux u_axi_clock_mux.u_mux}]

detailed_placement
estimate_parasitics -placement
report_wns
report_tns
report_worst_slack -min

# SETUP AND HOLD REPAIR
# Both corners are loaded, so hold is repaired at the slow and the fast corner together. Hold
# repair can leave a few long nets slower than setup repair had them, so setup is repaired once
# more behind it.
repair_timing_helper
detailed_placement
estimate_parasitics -placement
repair_timing_helper -setup

detailed_placement
estimate_parasitics -placement
utl::info FLW 92 "Placement violations after the tree's repair [check_placement -verbose]."
report_wns
report_tns
report_worst_slack -min
