read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set level $::env(DESIGN_NAME)
set failures 0

proc fail {message} {
  upvar #0 failures failures
  incr failures
  puts "FAIL $message"
}

proc pass {message} {
  puts "ok   $message"
}

proc um {value} {
  return [ord::dbu_to_microns $value]
}

proc box_um {box} {
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

# TARGETS
# The floorplan's own figures; the documents derive them. The partition's outline starts its
# synthesized cells at 62% of the rows. Placement adds scan flops, port and repair buffers, scan
# enable buffers and lockup latches, about 9 points, so a placed partition outside 0.66 to 0.75
# means that the outline no longer fits the netlist.
set halo 10.0                           ;# SRAM pin edge and sides, top
set pin_halos {}                        ;# master and halo where a pin edge keeps another
set back_halo 2.0                       ;# SRAM back edge
set partition_halo 2.0
set chain_count 8
set chain_spread 0.05                   ;# share by which the longest chain may pass the mean
set min_utilization 0.0
if {$level eq "csirx_port"} {
  set halo 7.56
  set pin_halos {RM_IHPSG13_2P_64x32_c2 3.78}
  set die_size {777.0 1194.30}
  set min_utilization 0.66
  set max_utilization 0.75
  set top_signal_layer Metal5
  set supply_pin_layer TopMetal1
} else {
  set max_die_area 7.0e6
  set max_channel 40.0
  set every_row_level 1                 ;# OpenROAD's placement check stops on a level with no row
  set max_utilization 0.70
  set top_signal_layer TopMetal1
  set supply_pin_layer TopMetal2
}

# OUTLINE
lassign [box_um [$block getDieArea]] die_x0 die_y0 die_x1 die_y1
set die_width [expr {$die_x1 - $die_x0}]
set die_height [expr {$die_y1 - $die_y0}]
if {[info exists die_size]} {
  if {abs($die_width - [lindex $die_size 0]) > 0.01 || abs($die_height - [lindex $die_size 1]) > 0.01} {
    fail "die is $die_width x $die_height um, not [join $die_size { x }]"
  } else {
    pass "die $die_width x $die_height um"
  }
} elseif {$die_width * $die_height > $max_die_area} {
  fail [format "die is %.3f mm2, over %.3f" [expr {$die_width * $die_height / 1e6}] [expr {$max_die_area / 1e6}]]
} else {
  pass [format "die %.1f x %.1f um, %.3f mm2" $die_width $die_height [expr {$die_width * $die_height / 1e6}]]
}

# MACROS
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
  } elseif {![$master isFiller]} {
    lappend cells $inst
  }
}
foreach inst $macros {
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER FIXED}} {
    fail "macro [$inst getName] is [$inst getPlacementStatus], not fixed"
  }
}

proc macro_named {macros pattern} {
  foreach inst $macros {
    if {[regexp $pattern [$inst getName]]} {
      return $inst
    }
  }
  return ""
}

proc check_orient {inst orient why} {
  if {[$inst getOrient] ne $orient} {
    fail "[$inst getName] is [$inst getOrient], not $orient ($why)"
  } else {
    pass "[$inst getName] $orient ($why)"
  }
}

if {$level eq "csirx_port"} {
  # The stack from south to north, pins facing the logic that each RAM serves. With two
  # datapaths the delay RAMs stand back to back between the chirp RAMs. At one datapath the delay
  # RAM stands on chirp RAM 0's back and faces the channel, and chirp RAM 1 faces it from above.
  if {[macro_named $macros {u_fft1[./]u_stage2_ram[./]u_sram$}] ne ""} {
    set planned {
      {u_chirp_buffer0[./]u_ram[./]u_sram$}   R0 "pins south onto FFT 0"
      {u_fft0[./]u_stage2_ram[./]u_sram$}     R0 "pins south into the channel"
      {u_fft1[./]u_stage2_ram[./]u_sram$}     MX "pins north into the channel"
      {u_chirp_buffer1[./]u_ram[./]u_sram$}   MX "pins north onto FFT 1"
    }
  } else {
    pass "no second FFT datapath, so no delay RAM 1"
    set planned {
      {u_chirp_buffer0[./]u_ram[./]u_sram$}   R0 "pins south onto FFT 0"
      {u_fft0[./]u_stage2_ram[./]u_sram$}     MX "pins north into the channel"
      {u_chirp_buffer1[./]u_ram[./]u_sram$}   R0 "pins south into the channel"
    }
  }
  set stack {}
  foreach {pattern orient why} $planned {
    set inst [macro_named $macros $pattern]
    if {$inst eq ""} {
      fail "no macro matches $pattern"
      continue
    }
    check_orient $inst $orient $why
    lappend stack $inst
  }
  set bottoms [lmap inst $stack {um [[$inst getBBox] yMin]}]
  if {$bottoms ne [lsort -real $bottoms]} {
    fail "the SRAM stack is not in the order chirp RAM 0, delay RAMs, chirp RAM 1 from south"
  } else {
    pass "SRAM stack in order from south to north"
  }
} else {
  # A column of four bank SRAMs above each partition, in back-to-back pairs that face the
  # channels C0, C1 and C2.
  for {set port 0} {$port < 4} {incr port} {
    set partition [macro_named $macros "^u_port$port\$"]
    if {$partition eq ""} {
      fail "no partition u_port$port"
      continue
    }
    check_orient $partition R0 "partition as hardened"
    lassign [box_um [$partition getBBox]] px0 py0 px1 py1
    if {$py0 - $die_y0 > 20.0} {
      fail "u_port$port starts [expr {$py0 - $die_y0}] um above the south edge"
    }
    set column {}
    foreach inst $macros {
      if {[[$inst getMaster] getName] ne "RM_IHPSG13_1P_256x64_c2_bm_bist"} {
        continue
      }
      lassign [box_um [$inst getBBox]] x0 y0 x1 y1
      if {($x0 + $x1) / 2 > $px0 && ($x0 + $x1) / 2 < $px1} {
        lappend column [list $y0 $inst]
      }
    }
    set column [lmap entry [lsort -real -index 0 $column] {lindex $entry 1}]
    if {[llength $column] != 4} {
      fail "u_port$port has [llength $column] bank SRAMs above it, not 4"
      continue
    }
    foreach inst $column orient {R0 MX R0 MX} why {"pins south onto C0" "pins north onto C1" "pins south onto C1" "pins north onto C2"} {
      check_orient $inst $orient $why
    }
  }
  set partitions [lsort -real -index 0 [lmap inst [lsearch -all -inline -regexp [lmap m $macros {$m getName}] {^u_port[0-3]$}] {
    set box [[$block findInst $inst] getBBox]
    list [um [$box xMin]] [um [$box xMax]] $inst
  }]]
  for {set index 1} {$index < [llength $partitions]} {incr index} {
    set channel [expr {[lindex $partitions $index 0] - [lindex $partitions [expr {$index - 1}] 1]}]
    if {[lindex $partitions $index 2] ne "u_port$index"} {
      fail "partitions are not in the order u_port0 to u_port3 from west to east"
    }
    if {$channel > $max_channel + 0.01} {
      fail [format "channel before %s is %.2f um, over %.2f" [lindex $partitions $index 2] $channel $max_channel]
    } else {
      pass [format "channel before %s %.2f um" [lindex $partitions $index 2] $channel]
    }
  }
}

# HALOS
# No cell or row within a macro's keep-out: a full halo at an SRAM's pin edge and sides, a small
# one at its back edge (R0 SRAMs have their pins at the bottom, MX ones at the top), and a small
# one round a partition. A row may enter a keep-out only under a placement blockage, which keeps
# cells off it. No macro lies in another's keep-out.
proc keep_out {inst} {
  upvar #0 halo halo back_halo back_halo partition_halo partition_halo pin_halos pin_halos
  lassign [box_um [$inst getBBox]] x0 y0 x1 y1
  if {[[$inst getMaster] getName] eq "csirx_port"} {
    return [list [expr {$x0 - $partition_halo}] [expr {$y0 - $partition_halo}] [expr {$x1 + $partition_halo}] [expr {$y1 + $partition_halo}]]
  }
  set pin_halo [expr {[dict exists $pin_halos [[$inst getMaster] getName]] ? [dict get $pin_halos [[$inst getMaster] getName]] : $halo}]
  set below [expr {[$inst getOrient] eq "MX" ? $back_halo : $pin_halo}]
  set above [expr {[$inst getOrient] eq "MX" ? $pin_halo : $back_halo}]
  return [list [expr {$x0 - $halo}] [expr {$y0 - $below}] [expr {$x1 + $halo}] [expr {$y1 + $above}]]
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax1 > $bx0 + 0.005 && $ax0 < $bx1 - 0.005 && $ay1 > $by0 + 0.005 && $ay0 < $by1 - 0.005}]
}

proc covered {box boxes} {
  lassign $box x0 y0 x1 y1
  foreach cover $boxes {
    lassign $cover cx0 cy0 cx1 cy1
    if {$x0 >= $cx0 - 0.005 && $y0 >= $cy0 - 0.005 && $x1 <= $cx1 + 0.005 && $y1 <= $cy1 + 0.005} {
      return 1
    }
  }
  return 0
}

set blocked {}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    lappend blocked [box_um [$blockage getBBox]]
  }
}

set intrusions 0
foreach macro $macros {
  set keep [keep_out $macro]
  foreach other $macros {
    if {$other ne $macro && [overlaps $keep [box_um [$other getBBox]]]} {
      fail "[$other getName] lies within the keep-out of [$macro getName]"
    }
  }
  foreach inst $cells {
    if {[overlaps $keep [box_um [$inst getBBox]]]} {
      incr intrusions
      if {$intrusions <= 5} {
        fail "cell [$inst getName] lies within the keep-out of [$macro getName]"
      }
    }
  }
  foreach row [$block getRows] {
    set row_box [box_um [$row getBBox]]
    if {[overlaps $keep $row_box] && ![covered $row_box $blocked]} {
      fail "row [$row getName] lies within the keep-out of [$macro getName]"
    }
  }
}
if {$intrusions == 0} {
  pass "no cell or row within the keep-outs of [llength $macros] macros"
} else {
  fail "$intrusions cells within macro keep-outs"
}

# UTILIZATION
# Standard-cell area over the rows, which leave out macros and their halos.
set cell_area 0.0
foreach inst $cells {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set row_area 0.0
foreach row [$block getRows] {
  lassign [box_um [$row getBBox]] rx0 ry0 rx1 ry1
  set row_area [expr {$row_area + ($rx1 - $rx0) * ($ry1 - $ry0)}]
}
set utilization [expr {$cell_area / $row_area}]
if {$utilization > $max_utilization} {
  fail [format "utilization %.3f over %.2f (%.0f um2 of cells in %.0f um2 of rows)" $utilization $max_utilization $cell_area $row_area]
} elseif {$utilization < $min_utilization} {
  fail [format "utilization %.3f under %.2f (%.0f um2 of cells in %.0f um2 of rows)" $utilization $min_utilization $cell_area $row_area]
} else {
  pass [format "utilization %.3f (%.0f um2 of cells in %.0f um2 of rows)" $utilization $cell_area $row_area]
}

# DENSITY ACROSS THE STACK
# The partition's rows are shared out between the logic south of the SRAM stack and that in the
# channel and north of it. The placer draws logic from both sides into the channel, up to about
# its target density, and the north keeps rows for the pins' wires, so a band may come out
# sparser than the south but not more than 15 points denser.
if {$level eq "csirx_port"} {
  set spans {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lassign [box_um [$inst getBBox]] mx0 my0 mx1 my1
      lappend spans [list $my0 $my1]
    }
  }
  set spans [lsort -real -index 0 $spans]
  set bands [list south 0.0 [lindex $spans 0 0]]
  for {set index 1} {$index < [llength $spans]} {incr index} {
    lappend bands "gap $index" [lindex $spans [expr {$index - 1}] 1] [lindex $spans $index 0]
  }
  lappend bands north [lindex $spans end 1] 1e9
  set density [dict create]
  foreach {band low high} $bands {
    set band_cells 0.0
    foreach inst $cells {
      set y [um [lindex [$inst getLocation] 1]]
      if {$y >= $low && $y < $high} {
        set master [$inst getMaster]
        set band_cells [expr {$band_cells + [um [$master getWidth]] * [um [$master getHeight]]}]
      }
    }
    set band_rows 0.0
    foreach row [$block getRows] {
      lassign [box_um [$row getBBox]] rx0 ry0 rx1 ry1
      if {$ry0 >= $low && $ry0 < $high} {
        set band_rows [expr {$band_rows + ($rx1 - $rx0) * ($ry1 - $ry0)}]
      }
    }
    if {$band_rows > 0} {
      dict set density $band [expr {$band_cells / $band_rows}]
      puts [format "     density %s of the stack: %.3f (%.0f um2 of cells in %.0f um2 of rows)" $band \
        [dict get $density $band] $band_cells $band_rows]
    }
  }
  if {![dict exists $density south] || [dict size $density] < 2} {
    fail "density: no rows south of the SRAM stack or none beyond it"
  } else {
    foreach band [dict keys $density] {
      if {$band eq "south"} {
        continue
      }
      set excess [expr {[dict get $density $band] - [dict get $density south]}]
      set figures [format "density south %.3f and %s %.3f of the SRAM stack" [dict get $density south] $band [dict get $density $band]]
      if {$excess > 0.15} {
        fail "$figures: $band denser by over 0.15"
      } else {
        pass $figures
      }
    }
  }
}

# ROWS
# Rows may stop below a macro and resume above it, but every row stays on the core's row pitch
# and site grid, and rows of even and odd pitch index keep one orientation each, as below a gap.
# At the top every row level from the core's lower edge up also holds a row.
set core [$block getCoreArea]
set first_row [lindex [$block getRows] 0]
set site [$first_row getSite]
set site_width [$site getWidth]
set row_pitch [$site getHeight]
set orient_by_parity [dict create]
set row_levels [dict create]
set off_grid {}
foreach row [$block getRows] {
  lassign [$row getOrigin] row_x row_y
  set index [expr {($row_y - [$core yMin]) / double($row_pitch)}]
  set column [expr {($row_x - [$core xMin]) / double($site_width)}]
  if {$index != round($index) || $column != round($column) || [$row getSite] ne $site || [$row getSpacing] != $site_width} {
    lappend off_grid [$row getName]
    continue
  }
  dict lappend orient_by_parity [expr {int(round($index)) % 2}] [$row getOrient]
  dict set row_levels [expr {int(round($index))}] 1
}
set level_count [expr {([$core yMax] - [$core yMin]) / $row_pitch}]
set empty_levels {}
for {set row_level 0} {$row_level < $level_count} {incr row_level} {
  if {![dict exists $row_levels $row_level]} {
    lappend empty_levels $row_level
  }
}
set mixed {}
dict for {parity orients} $orient_by_parity {
  if {[llength [lsort -unique $orients]] > 1} {
    lappend mixed $parity
  }
}
if {[llength $off_grid] > 0} {
  fail "[llength $off_grid] rows off the row pitch or site grid, first [lindex $off_grid 0]"
} elseif {[llength $mixed] > 0} {
  fail "rows of pitch parity [join $mixed { and }] have more than one orientation"
} else {
  pass "[llength [$block getRows]] rows on the [um $row_pitch] um pitch and [um $site_width] um site grid, orientation by pitch parity"
}
if {[info exists every_row_level] && [llength $empty_levels] > 0} {
  fail "[llength $empty_levels] of $level_count row levels hold no row, the first at level [lindex $empty_levels 0]"
} elseif {[info exists every_row_level]} {
  pass "every one of the $level_count row levels holds a row"
}

# PIN SIDES
proc expected_side {level name} {
  if {$level eq "csirx_port"} {
    return [expr {[string match lane* $name] ? "south" : "north"}]
  }
  if {[string match phy* $name]} {
    return south
  } elseif {[string match dsp_* $name]} {
    return north
  }
  return west
}

set lane_spans [dict create]
set misplaced 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] ne $supply_pin_layer} {
          fail "supply pin $name on [[$box getTechLayer] getName], not $supply_pin_layer"
        }
      }
    }
    continue
  }
  set bpins [$bterm getBPins]
  if {[llength $bpins] == 0} {
    fail "port $name has no pin"
    continue
  }
  set box [lindex [[lindex $bpins 0] getBoxes] 0]
  lassign [box_um $box] x0 y0 x1 y1
  set side [expr {$y0 <= $die_y0 + 0.01 ? "south" : $y1 >= $die_y1 - 0.01 ? "north" : \
    $x0 <= $die_x0 + 0.01 ? "west" : $x1 >= $die_x1 - 0.01 ? "east" : "inside"}]
  if {$side ne [expected_side $level $name]} {
    incr misplaced
    fail "port $name is on the $side edge, not the [expected_side $level $name]"
  }
  set layer [[$box getTechLayer] getName]
  if {[[$box getTechLayer] getRoutingLevel] > [[[ord::get_db_tech] findLayer $top_signal_layer] getRoutingLevel]} {
    fail "port $name is on $layer, above $top_signal_layer"
  }
  if {[regexp {^(phy(\d)_)?lane(\d)_} $name -> prefix port lane]} {
    set group [expr {($port eq "" ? 0 : 4 * $port) + $lane}]
    set center [expr {($x0 + $x1) / 2}]
    if {[dict exists $lane_spans $group]} {
      lassign [dict get $lane_spans $group] low high
      dict set lane_spans $group [list [expr {min($low, $center)}] [expr {max($high, $center)}]]
    } else {
      dict set lane_spans $group [list $center $center]
    }
  }
}
if {$misplaced == 0} {
  pass "[llength [$block getBTerms]] ports on their edges"
}
set groups [lsort -integer [dict keys $lane_spans]]
for {set index 1} {$index < [llength $groups]} {incr index} {
  set west [dict get $lane_spans [lindex $groups [expr {$index - 1}]]]
  set east [dict get $lane_spans [lindex $groups $index]]
  if {[lindex $west 1] >= [lindex $east 0]} {
    fail "lane group [lindex $groups $index] is not east of lane group [lindex $groups [expr {$index - 1}]]"
  }
}
if {[llength $groups] > 0} {
  pass "[llength $groups] lane groups in PHY lane order from west to east"
}

# ROUTING LAYERS
if {$::env(MAX_ROUTING_LAYER) ne $top_signal_layer} {
  fail "the flow routes signals up to $::env(MAX_ROUTING_LAYER), not $top_signal_layer"
} else {
  pass "signals route on $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER)"
}
set top_level [[[ord::get_db_tech] findLayer $top_signal_layer] getRoutingLevel]
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} {
    continue
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin [$net getWire]
  while {[$decoder next] != $::odb::dbWireDecoder_END_DECODE} {
    set layer [$decoder getLayer]
    if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
      fail "net [$net getName] has wiring on [$layer getName]"
      break
    }
  }
}

# TOPMETAL2 SPACING
# The kit asks 5 um between TopMetal2 shapes where one is wider than 5 um and they run side by
# side for more than 50 um.
set wide_boxes {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia] || [[$sbox getTechLayer] getName] ne "TopMetal2"} {
        continue
      }
      lappend wide_boxes [box_um $sbox]
    }
  }
}
set close 0
foreach a $wide_boxes {
  lassign $a ax0 ay0 ax1 ay1
  foreach b $wide_boxes {
    lassign $b bx0 by0 bx1 by1
    if {$b eq $a || ($ay1 - $ay0 <= 5.0 && $by1 - $by0 <= 5.0 && $ax1 - $ax0 <= 5.0 && $bx1 - $bx0 <= 5.0)} {
      continue
    }
    set run_x [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
    set run_y [expr {min($ay1, $by1) - max($ay0, $by0)}]
    set gap_y [expr {max($ay0, $by0) - min($ay1, $by1)}]
    set gap_x [expr {max($ax0, $bx0) - min($ax1, $bx1)}]
    if {($run_x > 50.0 && $gap_y > 0 && $gap_y < 5.0) || ($run_y > 50.0 && $gap_x > 0 && $gap_x < 5.0)} {
      incr close
    }
  }
}
if {$close > 0} {
  fail "[expr {$close / 2}] pairs of TopMetal2 shapes run closer than 5 um beside a wide one"
} else {
  pass "[llength $wide_boxes] TopMetal2 shapes keep 5 um beside wide ones"
}

# SCAN CHAINS
# Each chain runs from scan_in[i] to its end through the SCD pins of scan flops, the plain flops
# of delay lines in order, lockup latches and buffers. A chain must not end on a synchronizer's
# first stage.
proc sinks {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set pin [[$iterm getMTerm] getName]
    set inputs [llength [lsearch -all [lmap term [$inst getITerms] {$term isInputSignal}] 1]]
    if {![$master isSequential] && ![$master isBlock] && $inputs == 1} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[sinks [$output getNet]]
        }
      }
    } else {
      lappend found [list $inst $pin]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend found [list $bterm port]
    }
  }
  return $found
}

proc q_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [[$iterm getMTerm] getName] eq "Q"} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

# Follows a chain from a net to the first scan output port or partition scan input, and gives
# the end, the count of shift stages and the last stage.
proc trace_chain {net index} {
  upvar #0 on_chain on_chain
  set length 0
  set last ""
  set end ""
  while {$net ne "NULL"} {
    set next ""
    foreach sink [sinks $net] {
      lassign $sink object pin
      if {$pin eq "port"} {
        if {[string match scan_out* [$object getName]]} {
          set end [$object getName]
        }
      } elseif {[[$object getMaster] getName] eq "csirx_port" && $pin eq "scan_in\[$index\]"} {
        set end "[$object getName]/$pin"
      } elseif {$pin eq "SCD" || ($pin eq "D" && [string match sg13g2_dllrq* [[$object getMaster] getName]])} {
        set next $object
      } elseif {$pin eq "D" && [regexp {^sg13g2_dfrbp} [[$object getMaster] getName]] && $last ne ""} {
        set next $object
      }
    }
    if {$end ne "" || $next eq ""} {
      break
    }
    if {[dict exists $on_chain [$next getName]]} {
      fail "chain $index meets [$next getName] a second time"
      break
    }
    dict set on_chain [$next getName] $index
    if {![string match sg13g2_dllrq* [[$next getMaster] getName]]} {
      incr length
      set last $next
    }
    set net [q_net $next]
  }
  return [list $end $length $last]
}

set on_chain [dict create]
set lengths {}
for {set index 0} {$index < $chain_count} {incr index} {
  set port [$block findBTerm "scan_in\[$index\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    fail "no scan input scan_in\[$index\]"
    continue
  }
  lassign [trace_chain [$port getNet] $index] end length last
  if {$level ne "csirx_port"} {
    # At the top the chain enters u_port0 straight from its scan input, runs through the
    # partitions in port order, and leaves u_port3 through the top's own registers.
    if {$end ne "u_port0/scan_in\[$index\]" || $length != 0} {
      fail "chain $index does not run from scan_in\[$index\] straight into u_port0"
    }
    for {set port 0} {$port < 3} {incr port} {
      set pin [[$block findInst u_port$port] findITerm "scan_out\[$index\]"]
      set next "u_port[expr {$port + 1}] scan_in\[$index\]"
      set found [lmap sink [sinks [$pin getNet]] {list [[lindex $sink 0] getName] [lindex $sink 1]}]
      if {[lsearch -exact $found [list {*}$next]] < 0} {
        fail "chain $index does not run from u_port$port to $next"
      }
    }
    set pin [[$block findInst u_port3] findITerm "scan_out\[$index\]"]
    lassign [trace_chain [$pin getNet] $index] end length last
    if {$end ne "scan_out\[$index\]"} {
      fail "chain $index leaves u_port3 for [expr {$end eq "" ? "no port" : $end}], not scan_out\[$index\]"
    }
  }
  if {$end eq ""} {
    fail "chain $index from scan_in\[$index\] reaches no scan output"
  }
  if {$last ne "" && [regexp {meta_q|stage_q\[0\]} [$last getName]]} {
    fail "chain $index ends on the synchronizer stage [$last getName]"
  }
  puts "     chain $index: $length stages, ends at [expr {$end eq "" ? "no port" : $end}]"
  lappend lengths $length
}
# Spare flops (spare_GROUP_INDEX) stay off the chains until an ECO takes them.
set registers 0
set missing 0
set spare_flops 0
foreach inst $cells {
  set master [[$inst getMaster] getName]
  if {[regexp {^spare_\d+_\d+$} [$inst getName]]} {
    incr spare_flops [string match sg13g2_sdf* $master]
  } elseif {[regexp {^sg13g2_s?dfrbp} $master]} {
    incr registers
    if {![dict exists $on_chain [$inst getName]]} {
      incr missing
      if {$missing <= 5} {
        fail "register [$inst getName] is on no chain"
      }
    }
  }
}
if {[llength $lengths] == $chain_count && $missing == 0} {
  set mean [expr {[tcl::mathop::+ {*}$lengths] / double($chain_count)}]
  set longest [tcl::mathfunc::max {*}$lengths]
  if {$longest > (1.0 + $chain_spread) * $mean} {
    fail "chains of [join $lengths {, }] stages: the longest is over [expr {100 * $chain_spread}]% above the mean"
  } else {
    pass "$chain_count chains of [join $lengths {, }] stages hold all $registers registers, $spare_flops spare flops left off"
  }
} elseif {$missing > 0} {
  fail "$missing of $registers registers are on no chain"
}

# SCAN ENABLE
# scan_en reaches every SCE pin through buffers and pairs of inverters only, with at most eight
# loads on a net.
set enable [$block findBTerm scan_en]
set reached 0
set inverted 0
set wide 0
set pending [list [list [$enable getNet] 0]]
while {[llength $pending] > 0} {
  lassign [lindex $pending 0] net parity
  set pending [lrange $pending 1 end]
  set loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    incr loads
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_(buf|inv)_} $master -> kind]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} {
          lappend pending [list [$output getNet] [expr {$kind eq "inv" ? 1 - $parity : $parity}]]
        }
      }
    } elseif {[[$iterm getMTerm] getName] eq "SCE"} {
      if {$parity} {
        incr inverted
      } else {
        incr reached
      }
    }
  }
  if {$loads > 8} {
    incr wide
  }
}
set scan_flops [expr {[llength [lsearch -all [lmap inst $cells {[$inst getMaster] getName}] sg13g2_sdf*]] - $spare_flops}]
if {$reached != $scan_flops} {
  fail "scan_en reaches $reached of $scan_flops scan flops through buffers, $inverted inverted"
} elseif {$wide > 0} {
  fail "$wide nets of the scan_en tree have more than eight loads"
} else {
  pass "scan_en reaches all $scan_flops scan flops on a buffer tree"
}

if {$failures > 0} {
  puts "check_floorplan: $failures failures"
  exit 1
}
puts "check_floorplan: all checks pass"
