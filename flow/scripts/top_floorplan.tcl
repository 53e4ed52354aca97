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
set partition_y0 4.20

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
# Port p owns bank sets 2p and 2p+1. Its column holds, from south to north, bank set 2p's
# u_ram0 facing C0, its u_ram1 back to back above it facing C1, then bank set 2p+1's u_ram0
# facing C1 and its u_ram1 back to back facing C2.
set sram_master RM_IHPSG13_1P_256x64_c2_bm_bist
set columns {}
for {set port 0} {$port < 4} {incr port} {
  set column {}
  foreach {set ram} [list [expr {2 * $port}] 0 [expr {2 * $port}] 1 [expr {2 * $port + 1}] 0 [expr {2 * $port + 1}] 1] {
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

# STRIP
# Above the partitions: channel C0, a back-to-back pair, channel C1, a pair, channel C2. The
# rows left over after the SRAMs and their keep-outs go to the channels by their share of the
# strip's horizontal wiring: C0 and C1 carry the results, the bank-set writes and the register
# wires along the strip, C2 the read port under its pins.
set channel_shares {0.37 0.40}
set strip_y0 [expr {$partition_y0 + $partition_height}]
set fixed [expr {$partition_halo + 4 * $sram_height + 2 * $back_halo + 4 * $sram_halo}]
set free_rows [expr {int(floor(($core_y1 - $strip_y0 - $fixed) / $row_height))}]
set c0_rows [expr {round($free_rows * [lindex $channel_shares 0])}]
set c1_rows [expr {round($free_rows * [lindex $channel_shares 1])}]
puts [format "top_floorplan: strip %.2f um high, %d rows for C0, %d for C1 and %d for C2" \
  [expr {$core_y1 - $strip_y0}] $c0_rows $c1_rows [expr {$free_rows - $c0_rows - $c1_rows}]]

set sram_y {}
set y [snap_up [expr {$strip_y0 + $partition_halo + $c0_rows * $row_height + $sram_halo}] $core_y0 $row_height]
lappend sram_y $y
set y [snap_up [expr {$y + $sram_height + $back_halo}] $core_y0 $row_height]
lappend sram_y $y
set y [snap_up [expr {$y + $sram_height + $sram_halo + $c1_rows * $row_height + $sram_halo}] $core_y0 $row_height]
lappend sram_y $y
set y [snap_up [expr {$y + $sram_height + $back_halo}] $core_y0 $row_height]
lappend sram_y $y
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

# PINS
# PHY pins lie on the south edge straight below the partition pins that they feed. The DSP port
# spreads over the north edge above the read-port registers in C2. AXI, clocks, resets and scan
# enter from the west beside the register file, within the strip's height.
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

set north {}
foreach signal {dsp_req_valid dsp_req_ready dsp_req_addr dsp_rsp_valid dsp_rsp_ready dsp_rsp_data} {
  lappend north {*}[bits $block $signal]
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
set west_pitch [expr {floor(($core_y1 - $strip_y0 - 20.0) / [llength $west] / 0.42) * 0.42}]
set y [expr {$strip_y0 + 10.0}]
foreach name $west {
  place_pin -pin_name $name -layer Metal3 -location [list 0.0 $y] -pin_size {1.0 0.3} -force_to_die_boundary
  set y [expr {$y + $west_pitch}]
}

foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [llength [$bterm getBPins]] == 0} {
    error "top_floorplan: port [$bterm getName] has no place"
  }
}

# SCAN FLOPS
source [file join [file dirname [info script]] scan_replace.tcl]
