set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x0 [ord::dbu_to_microns [$core xMin]]
set core_y0 [ord::dbu_to_microns [$core yMin]]
set core_x1 [ord::dbu_to_microns [$core xMax]]
set core_y1 [ord::dbu_to_microns [$core yMax]]
set die [$block getDieArea]
set die_x1 [ord::dbu_to_microns [$die xMax]]
set die_y1 [ord::dbu_to_microns [$die yMax]]
set row_height 3.78
set sram_halo 10.0                      ;# in front of SRAM pins and at the SRAMs' sides
set back_halo 2.0                       ;# between the backs of an SRAM pair, which have no pins
set partition_halo 2.0
set partition_x0 15.84                  ;# west edge of u_port0
set partition_pitch 796.80              ;# 777 um partition and a 19.80 um channel
set port_buffer_rows 2                  ;# under the partitions, for the PHY port buffers

# The partitions stand on the third row above the core's edge, 0.42 um up so that their pins
# keep the track grid. The first two rows stay whole under them for the buffers between the PHY
# pins and the partition pins, and the third falls to the partition's keep-out.
set partition_y0 [expr {$core_y0 + ($port_buffer_rows + 1) * $row_height + 0.42}]

source [file join [file dirname [info script]] rows.tcl]

proc snap_up {value origin step} {
  return [expr {$origin + ceil(($value - $origin) / $step - 1e-6) * $step}]
}

proc place {inst x y orient} {
  $inst setOrient $orient
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "top_floorplan: %s %s at (%.2f, %.2f) to (%.2f, %.2f)" [$inst getName] $orient \
    [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
    [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}

# PARTITIONS
# The four partitions stand in a row on the south edge in port order, each above its PHY.
set partitions {}
for {set port 0} {$port < 4} {incr port} {
  set inst [$block findInst u_port$port]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne "csirx_port"} {
    error "top_floorplan: no partition u_port$port"
  }
  lappend partitions $inst
}
set partition_height [ord::dbu_to_microns [[[lindex $partitions 0] getMaster] getHeight]]

# BANK SRAMS
# Port p owns bank sets 2p (channel 0) and 2p+1 (channel 1). Channel 1 keeps both of its SRAMs
# on C1, so that its writes and reads stay in one channel. Its column holds, from south to north:
# bank set 2p's u_ram0 facing C0, bank set 2p+1's u_ram0 back to back above it facing C1, bank
# set 2p+1's u_ram1 facing C1, and bank set 2p's u_ram1 back to back facing C2.
set sram_master RM_IHPSG13_1P_256x64_c2_bm_bist
set columns {}
for {set port 0} {$port < 4} {incr port} {
  set column {}
  set even [expr {2 * $port}]
  set odd [expr {2 * $port + 1}]
  foreach {set ram} [list $even 0 $odd 0 $odd 1 $even 1] {
    set found {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] eq $sram_master && [regexp "(^|\[./\])u_bank_set${set}\[./\]u_ram${ram}\[./\]u_sram\$" [$inst getName]]} {
        lappend found $inst
      }
    }
    if {[llength $found] != 1} {
      error "top_floorplan: [llength $found] SRAMs for bank set $set, RAM $ram"
    }
    lappend column [lindex $found 0]
  }
  lappend columns $column
}
set sram_width [ord::dbu_to_microns [[[lindex $columns 0 0] getMaster] getWidth]]
set sram_height [ord::dbu_to_microns [[[lindex $columns 0 0] getMaster] getHeight]]

# CHANNEL GROUPS
# Each register of the top is kept in the channel that its data passes: C0 holds the partition
# edges, channel 0's write combining and the registers at the west end, C1 holds channel 1's
# bank sets, and C2 the read port with the read side of channel 0's u_ram1, which faces it.
# Logic follows its drivers: a cell whose inputs all come from one channel joins it, so that
# only the results of that logic (a merged read word, a write bus) leave the channel. Each round
# reaches one level of logic further from the registers.
proc channel_of {name} {
  if {[regexp {^u_read_port[./]} $name]} {
    return C2
  }
  if {[regexp {^u_bank_set([0-7])[./](.*)$} $name -> set rest]} {
    if {$set % 2 == 1} {
      return C1
    }
    return [expr {[regexp {^(data1_q|read_stage1_q|data_valid1_q|u_read_gate1)} $rest] ? "C2" : "C0"}]
  }
  if {[regexp {^u_(port_edge[0-3]|core_regs|axi_regs|core_reset|axi_reset|core_clock_mux|axi_clock_mux)} $name]} {
    return C0
  }
  return ""
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

set channel [dict create]
set free {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set name [channel_of [$inst getName]]
  if {$name ne ""} {
    dict set channel [$inst getName] $name
  } else {
    lappend free $inst
  }
}
for {set round 0} {$round < 12 && [llength $free] > 0} {incr round} {
  set left {}
  foreach inst $free {
    set sources {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      set driver [net_driver $net]
      lappend sources [expr {$driver ne "" && [dict exists $channel [$driver getName]] ? [dict get $channel [$driver getName]] : "none"}]
    }
    set sources [lsort -unique $sources]
    if {[llength $sources] == 1 && $sources ne "none"} {
      dict set channel [$inst getName] $sources
    } else {
      lappend left $inst
    }
  }
  set free $left
}

# Channel areas for the row shares. The logic that joins channels is counted where most of its
# loads are, which is where the placer will put it.
proc cell_area {inst} {
  set master [$inst getMaster]
  return [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}

set channel_area [dict create C0 0.0 C1 0.0 C2 0.0]
dict for {inst_name name} $channel {
  dict set channel_area $name [expr {[dict get $channel_area $name] + [cell_area [$block findInst $inst_name]]}]
}
foreach inst $free {
  set loads [dict create]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL"} {
      continue
    }
    foreach load [$net getITerms] {
      set load_name [[$load getInst] getName]
      if {[$load isInputSignal] && [dict exists $channel $load_name]} {
        dict incr loads [dict get $channel $load_name]
      }
    }
  }
  if {[dict size $loads] > 0} {
    set name [lindex [lsort -stride 2 -index 1 -integer -decreasing $loads] 0]
    dict set channel_area $name [expr {[dict get $channel_area $name] + [cell_area $inst]}]
  }
}
puts [format "top_floorplan: %d cells in C0, C1 and C2 (%.0f, %.0f and %.0f um2), %d follow placement" \
  [dict size $channel] [dict get $channel_area C0] [dict get $channel_area C1] [dict get $channel_area C2] [llength $free]]

# STRIP
# Above the partitions: channel C0, a back-to-back pair, channel C1, a pair, channel C2. C1 gets
# the rows for its wiring along the strip first: channel 1's two read words (128 wires), its
# results and the read commands need about 170 horizontal tracks, which at some 20 tracks in
# 7.2 um of height is 13 rows with the keep-outs. Routed after the clock tree, with the hold
# delays in front of the SRAM inputs, C1 was still one or two tracks short on some gcell edges at
# its 20 rows by cell area, so it takes at least 23. The rows left over go to C0 and C2 in
# proportion to the area of their cells, so that both fill alike.
set c1_wiring_rows 23
set strip_y0 [expr {$partition_y0 + $partition_height}]
set fixed [expr {$partition_halo + 4 * $sram_height + 2 * $back_halo + 4 * $sram_halo}]
set free_rows [expr {int(floor(($core_y1 - $strip_y0 - $fixed) / $row_height))}]
set grouped_area [expr {[dict get $channel_area C0] + [dict get $channel_area C1] + [dict get $channel_area C2]}]
# The SRAM rows snap up to the row grid, which can take a row from C1, so C1's rows are counted
# between its keep-outs once placed, and C1 asks for more until it holds its wiring rows.
proc strip_sram_y {strip_y0 c0_rows c1_rows} {
  upvar partition_halo partition_halo sram_halo sram_halo sram_height sram_height back_halo back_halo \
    core_y0 core_y0 row_height row_height
  set sram_y {}
  set y [snap_up [expr {$strip_y0 + $partition_halo + $c0_rows * $row_height + $sram_halo}] $core_y0 $row_height]
  lappend sram_y $y
  set y [snap_up [expr {$y + $sram_height + $back_halo}] $core_y0 $row_height]
  lappend sram_y $y
  set y [snap_up [expr {$y + $sram_height + $sram_halo + $c1_rows * $row_height + $sram_halo}] $core_y0 $row_height]
  lappend sram_y $y
  set y [snap_up [expr {$y + $sram_height + $back_halo}] $core_y0 $row_height]
  lappend sram_y $y
  return $sram_y
}
set c1_rows [expr {max($c1_wiring_rows, round($free_rows * [dict get $channel_area C1] / $grouped_area))}]
for {set attempt 0} {$attempt < 3} {incr attempt} {
  set c0_rows [expr {round(($free_rows - $c1_rows) * [dict get $channel_area C0] / \
    ([dict get $channel_area C0] + [dict get $channel_area C2]))}]
  set sram_y [strip_sram_y $strip_y0 $c0_rows $c1_rows]
  set c1_low [snap_up [expr {[lindex $sram_y 1] + $sram_height + $sram_halo}] $core_y0 $row_height]
  set c1_held [expr {int(floor(([lindex $sram_y 2] - $sram_halo - $c1_low) / $row_height + 1e-6))}]
  if {$c1_held >= $c1_wiring_rows} {
    break
  }
  incr c1_rows [expr {$c1_wiring_rows - $c1_held}]
}
puts [format "top_floorplan: strip %.2f um high, %d rows for C0, %d for C1 (%d once snapped) and %d for C2" \
  [expr {$core_y1 - $strip_y0}] $c0_rows $c1_rows $c1_held [expr {$free_rows - $c0_rows - $c1_rows}]]
set y [lindex $sram_y end]
if {$y + $sram_height + $sram_halo > $core_y1} {
  error "top_floorplan: the SRAM rows end at [expr {$y + $sram_height}], beyond the core"
}

set keep_outs {}
for {set port 0} {$port < 4} {incr port} {
  set x [expr {$partition_x0 + $port * $partition_pitch}]
  place [lindex $partitions $port] $x $partition_y0 R0
  set box [[lindex $partitions $port] getBBox]
  lassign [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $value}] x0 y0 x1 y1
  lappend keep_outs [list [expr {$x0 - $partition_halo}] [expr {$y0 - $partition_halo}] \
    [expr {$x1 + $partition_halo}] [expr {$y1 + $partition_halo}]]
  set sram_x [expr {round(($x + (777.0 - $sram_width) / 2.0) / 0.48) * 0.48}]
  foreach inst [lindex $columns $port] y $sram_y orient {R0 MX R0 MX} {
    place $inst $sram_x $y $orient
    set box [$inst getBBox]
    lassign [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $value}] x0 y0 x1 y1
    set below [expr {$orient eq "R0" ? $sram_halo : $back_halo}]
    set above [expr {$orient eq "R0" ? $back_halo : $sram_halo}]
    lappend keep_outs [list [expr {$x0 - $sram_halo}] [expr {$y0 - $below}] [expr {$x1 + $sram_halo}] [expr {$y1 + $above}]]
  }
}

# HALOS
# No rows within the keep-outs. Pieces narrower than 20 um, in the channels between partitions
# and at the die's sides, go too: they lie far from the strip's logic and only fill with stray
# buffers.
cut_rows_at $block $keep_outs 20.0

# CHANNEL REGIONS
# Each group is placed within the rows of its channel, across the whole strip. A region is closed
# to every other cell, so a fifth of each channel's rows, in its middle, stays outside the region
# for the logic between channels and for the buffers that repair and the clock tree add.
set channel_y [dict create \
  C0 [list [expr {$strip_y0 + $partition_halo}] [expr {[lindex $sram_y 0] - $sram_halo}]] \
  C1 [list [expr {[lindex $sram_y 1] + $sram_height + $sram_halo}] [expr {[lindex $sram_y 2] - $sram_halo}]] \
  C2 [list [expr {[lindex $sram_y 3] + $sram_height + $sram_halo}] $core_y1]]
set open_share 0.2
dict for {name span} $channel_y {
  lassign [lmap value $span {ord::microns_to_dbu $value}] y0 y1
  set row_ys [lsort -unique -integer [lmap row [$block getRows] {
    set row_y [[$row getBBox] yMin]
    expr {$row_y >= $y0 && $row_y < $y1 ? $row_y : [continue]}
  }]]
  set open_rows [expr {max(1, round([llength $row_ys] * $open_share))}]
  set first_open [expr {([llength $row_ys] - $open_rows) / 2}]
  set open_y0 [lindex $row_ys $first_open]
  set open_y1 [expr {$open_y0 + $open_rows * [ord::microns_to_dbu $row_height]}]
  set region [odb::dbRegion_create $block $name]
  set x0 [ord::microns_to_dbu $core_x0]
  set x1 [ord::microns_to_dbu $core_x1]
  odb::dbBox_create $region $x0 [lindex $row_ys 0] $x1 $open_y0
  odb::dbBox_create $region $x0 $open_y1 $x1 [expr {[lindex $row_ys end] + [ord::microns_to_dbu $row_height]}]
  dict set groups $name [odb::dbGroup_create $region $name]
  puts [format "top_floorplan: %s has %d rows, %d of them open in its middle" $name [llength $row_ys] $open_rows]
}

# EAST EDGE ROWS
# OpenROAD's placement check stops with an index error unless every row level of the core holds
# a row, and the levels beside the partitions and the SRAM pairs hold none. Each of them gets a
# short row in a column at the core's east edge, east of u_port3 and of the end SRAMs. The column
# lies in the SRAMs' side keep-outs and under the grid's Metal2 pair, so a placement blockage
# over its whole height keeps it empty.
set row_pitch [ord::microns_to_dbu $row_height]
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set edge_x0 [$core xMin]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set clearance [expr {[$master getName] eq "csirx_port" ? [ord::microns_to_dbu $partition_halo] : 0}]
    set edge_x0 [expr {max($edge_x0, [[$inst getBBox] xMax] + $clearance)}]
  }
}
set edge_x0 [expr {[$core xMin] + (($edge_x0 - [$core xMin] + $site_width - 1) / $site_width) * $site_width}]
set edge_sites [expr {([$core xMax] - $edge_x0) / $site_width}]

set orient_by_level [dict create]
foreach row [$block getRows] {
  dict set orient_by_level [expr {([[$row getBBox] yMin] - [$core yMin]) / $row_pitch}] [$row getOrient]
}
set level_count [expr {([$core yMax] - [$core yMin]) / $row_pitch}]
set edge_rows 0
for {set level 0} {$level < $level_count} {incr level} {
  if {[dict exists $orient_by_level $level]} {
    continue
  }
  set orient [dict get $orient_by_level [expr {$level % 2}]]
  odb::dbRow_create $block ROW_${level}_east $site $edge_x0 [expr {[$core yMin] + $level * $row_pitch}] \
    $orient HORIZONTAL $edge_sites $site_width
  incr edge_rows
}
odb::dbBlockage_create $block $edge_x0 [$core yMin] [$core xMax] [$core yMax]
puts [format "top_floorplan: %d short rows of %d sites from x %.2f at the east edge, under a placement blockage" \
  $edge_rows $edge_sites [ord::dbu_to_microns $edge_x0]]

# PINS
# PHY pins lie on the south edge straight below the partition pins that they feed. The DSP port
# spreads over the north edge above the read-port registers in C2. AXI, clocks, resets and scan
# enter from the west beside the register file in C0.
proc place_pin_row {names layer xs ys} {
  foreach name $names x $xs y $ys {
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size {0.3 1.0} -force_to_die_boundary
  }
}

proc bits {block pattern} {
  set names {}
  foreach bterm [$block getBTerms] {
    if {[regexp "^${pattern}(\\\[(\\d+)\\\])?$" [$bterm getName] -> whole index]} {
      lappend names [list [$bterm getName] [expr {$index eq "" ? 0 : [string trim $index {[]}]}]]
    }
  }
  return [lmap entry [lsort -integer -index 1 $names] {lindex $entry 0}]
}

for {set port 0} {$port < 4} {incr port} {
  set partition [lindex $partitions $port]
  set origin [ord::dbu_to_microns [[$partition getBBox] xMin]]
  foreach mterm [[$partition getMaster] getMTerms] {
    set name [$mterm getName]
    if {![string match lane* $name]} {
      continue
    }
    set box [[lindex [$mterm getMPins] 0] getBBox]
    set x [expr {$origin + [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]}]
    place_pin -pin_name phy${port}_$name -layer Metal2 -location [list $x 0.0] -pin_size {0.3 1.0} -force_to_die_boundary
  }
}

# The two slots of a channel alternate bit by bit (dsp_rsp_data[i] beside [i+64]), channel 0 in
# the west half and channel 1 in the east half. Both slots of a channel take bit i from either
# SRAM of the channel, so each merged read bit then ends at one place under its two pins.
set north {}
foreach signal {dsp_req_valid dsp_req_ready dsp_req_addr dsp_rsp_valid dsp_rsp_ready} {
  lappend north {*}[bits $block $signal]
}
set response [bits $block dsp_rsp_data]
foreach base {0 128} {
  for {set bit 0} {$bit < 64} {incr bit} {
    lappend north [lindex $response [expr {$base + $bit}]] [lindex $response [expr {$base + 64 + $bit}]]
  }
}
set pitch [expr {floor(($core_x1 - $core_x0 - 20.0) / [llength $north] / 0.48) * 0.48}]
set x [expr {$core_x0 + 10.0}]
foreach name $north {
  place_pin -pin_name $name -layer Metal2 -location [list $x $die_y1] -pin_size {0.3 1.0} -force_to_die_boundary
  set x [expr {$x + $pitch}]
}

set west {}
foreach signal {core_clk core_rst_n axi_clk axi_rst_n scan_clk scan_mode scan_en scan_in scan_out irq} {
  lappend west {*}[bits $block $signal]
}
foreach bterm [lsort -dictionary [lmap bterm [$block getBTerms] {$bterm getName}]] {
  if {[string match s_axi_* $bterm]} {
    lappend west $bterm
  }
}
# The west pins stay within C0, beside the register file, because above it every wire would
# have to pass the SRAM pairs through the narrow gap west of the first column. They alternate
# between Metal3 and Metal5, one track apart.
lassign [dict get $channel_y C0] west_y0 west_y1
set west_pitch [expr {floor(($west_y1 - $west_y0 - 2.0) / [llength $west] / 0.42) * 0.42}]
if {$west_pitch < 0.42} {
  error "top_floorplan: [llength $west] west pins do not fit beside C0"
}
set y [expr {$west_y0 + 1.0}]
set index 0
foreach name $west {
  set layer [expr {$index % 2 == 0 ? "Metal3" : "Metal5"}]
  place_pin -pin_name $name -layer $layer -location [list 0.0 $y] -pin_size {1.0 0.3} -force_to_die_boundary
  set y [expr {$y + $west_pitch}]
  incr index
}

foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [llength [$bterm getBPins]] == 0} {
    error "top_floorplan: port [$bterm getName] has no place"
  }
}

# SCAN FLOPS
source [file join [file dirname [info script]] scan_replace.tcl]

# GROUP MEMBERS
# Scan replacement makes the flops anew, so the groups take their members by name only now.
dict for {inst_name name} $channel {
  [dict get $groups $name] addInst [$block findInst $inst_name]
}

# DONT-USE CELLS
source [file join [file dirname [info script]] dont_use.tcl]
swap_dont_use_cells
