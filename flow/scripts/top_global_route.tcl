source [file join [file dirname [info script]] dont_use.tcl]

set block [ord::get_db_block]

# The repairs after global routing estimate the slow corner as sign-off extracts it.
source [file join [file dirname [info script]] slow_rc.tcl]

# PARTITION INPUT BUFFERS
# A partition input driven from far away reaches its pin over a long wire that the top cannot
# judge for antennas, since the view gives the pin no gate area: cfg_vc0_id[0] of u_port2, driven
# from 590 um away, broke the rule on Metal3 at sign-off (ratio 323 against 200) with its diode
# beside the pin. Such an input gets a buffer beside its pin, so that the long wire ends at a gate
# that the router's antenna repair sees. Clock, scan enable and PHY lane nets keep their own
# structure.
set far_limit [ord::microns_to_dbu 150.0]
set pin_buffers 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "csirx_port"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    set pin [[$iterm getMTerm] getName]
    if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net isDoNotTouch] ||
        [regexp {^(core_clk|scan_clk|scan_en|lane)} $pin]} {
      continue
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq ""} {
      continue
    }
    set box [$iterm getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    lassign [$driver getLocation] driver_x driver_y
    if {abs($driver_x - $pin_x) + abs($driver_y - [$box yMax]) <= $far_limit} {
      continue
    }
    insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [get_pins [$inst getName]/$pin] \
      -location [list [ord::dbu_to_microns $pin_x] [expr {[ord::dbu_to_microns [$box yMax]] + 4.0}]] \
      -buffer_name partition_input_buffer -net_name partition_input
    incr pin_buffers
  }
}
puts "top_global_route: $pin_buffers partition inputs driven from over 150 um get a buffer beside the pin"

# PARTITION INPUT DIODES
# The top's wires into a partition end at gates that the top only knows from the view. Each input
# pin gets an antenna diode in the nearest row, so that no top wire relies on the view's antenna
# figures. The lane pins get one too: their port buffers are meant to stand a few um below them,
# but one was legalized 680 um off its pin, and the 680 um of Metal3 to the pin broke the antenna
# rule at sign-off (ratio 267 against 200).
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diodes 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "csirx_port"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set box [$iterm getBBox]
    set name [regsub -all {[][]} [$inst getName]_[[$iterm getMTerm] getName] _]
    set diode [odb::dbInst_create $block $diode_master ${name}diode]
    # The scan_en tree is kept from repair, which also bars a new pin on it.
    set kept [$net isDoNotTouch]
    $net setDoNotTouch 0
    [$diode findITerm A] connect $net
    $net setDoNotTouch $kept
    $diode setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {[$box yMax] + [ord::microns_to_dbu 2.0]}]
    $diode setPlacementStatus PLACED
    incr diodes
  }
}
puts "top_global_route: $diodes antenna diodes at partition inputs"
global_connect
detailed_placement

# MARGINS
# Sign-off's extraction put two result nets from C0 into C1 over the 300 fF limit (320 and 305 fF)
# where the global routes had them under it, and the extracted read paths from the bank SRAMs'
# read stages to the read port came out 0.12 to 0.2 ns slower than their global routes. Repair on
# the global routes keeps 20% of each load limit and 0.2 ns of setup slack in hand. At 10%, with
# the slow corner's wires already scaled as sign-off extracts them, one result net still came out
# at 322 fF, since the router takes it round the SRAM pairs.
set ::env(CAP_MARGIN) 20
set ::env(SETUP_SLACK_MARGIN) 0.2

# METAL4 AND METAL5
# No signal pin of the top's cells, SRAMs or partitions lies on Metal4 or Metal5, so both keep 5%
# of their tracks rather than 15%. The channels gain horizontal tracks on Metal5, and the SRAM pin
# rows and the gaps between columns gain vertical ones on Metal4.
set_global_routing_layer_adjustment Metal4 0.05
set_global_routing_layer_adjustment Metal5 0.05

# TOPMETAL1
# TopMetal1's tracks lie 2.28 um apart, but its wires are 1.64 um wide and keep 1.64 um, so only
# two of the three tracks in a gcell can carry a wire side by side. At no adjustment the global
# routes over the SRAM pairs asked for all three, and the router rested with 1,141 TopMetal1
# spacing violations (and 907 Metal5 shorts beside them) on one build of release 1.2, where global
# routing had reported no overflow. TopMetal1 keeps a third of its tracks.
set_global_routing_layer_adjustment TopMetal1 0.33

# GAPS BETWEEN SRAM COLUMNS
# Beside the SRAM pairs the columns leave gaps of 12.3 um without rows, and the strip has narrow
# ones at its ends. Metal2 and Metal4 there carry the wires between channels that do not go over
# the SRAMs on TopMetal1. No pin needs access in a gap, so Metal2 gets a low adjustment, and
# region adjustments restore the floorplan's share over the channels beside each column. A
# region adjustment takes its share of what the layer's adjustment left, and it takes in every
# gcell that it touches, so each region ends on the last gcell edge before a gap or an SRAM.
set gap_adjustment {Metal2 0.1}
set channel_adjustment {Metal2 0.65}
set gcell 7.2                           ;# 15 Metal2 tracks, the router's gcell here

proc gcell_floor {value gcell} {
  return [expr {floor($value / $gcell) * $gcell - 0.01}]
}

proc gcell_ceil {value gcell} {
  return [expr {ceil($value / $gcell) * $gcell + 0.01}]
}

set sram_y0 {}
set sram_y1 {}
set column_x0 {}
set column_x1 {}
foreach inst [$block getInsts] {
  if {[string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    lappend sram_y0 [ord::dbu_to_microns [$box yMin]]
    lappend sram_y1 [ord::dbu_to_microns [$box yMax]]
    lappend column_x0 [ord::dbu_to_microns [$box xMin]]
    lappend column_x1 [ord::dbu_to_microns [$box xMax]]
  }
}
set sram_y0 [lsort -real -unique $sram_y0]
set sram_y1 [lsort -real -unique $sram_y1]
set column_x0 [lsort -real -unique $column_x0]
set column_x1 [lsort -real -unique $column_x1]
set die_y1 [ord::dbu_to_microns [[$block getDieArea] yMax]]

# Channels C0, C1 and C2 lie below the first pair, between the pairs and above the second.
set channel_y [list \
  [list 0 [gcell_floor [lindex $sram_y0 0] $gcell]] \
  [list [gcell_ceil [lindex $sram_y1 1] $gcell] [gcell_floor [lindex $sram_y0 2] $gcell]] \
  [list [gcell_ceil [lindex $sram_y1 3] $gcell] $die_y1]]
set regions {}
foreach span $channel_y {
  foreach x0 $column_x0 x1 $column_x1 {
    lappend regions [list [gcell_ceil $x0 $gcell] [lindex $span 0] [gcell_floor $x1 $gcell] [lindex $span 1]]
  }
}
dict for {layer adjustment} $gap_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
  set restore [expr {1.0 - (1.0 - [dict get $channel_adjustment $layer]) / (1.0 - $adjustment)}]
  foreach region $regions {
    set_global_routing_region_adjustment $region -layer $layer -adjustment $restore
  }
}
puts "top_global_route: [llength $regions] channel regions beside the SRAM columns keep the floorplan's Metal2 share"
