set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x0 [ord::dbu_to_microns [$core xMin]]
set core_y0 [ord::dbu_to_microns [$core yMin]]
set core_x1 [ord::dbu_to_microns [$core xMax]]
set core_y1 [ord::dbu_to_microns [$core yMax]]
set row_height 3.78
# Two rows in front of a chirp RAM's pin edge and one in front of the stage-2 RAM's, which has
# a quarter of the words. A third row at each of the three pin edges cost the synthesized cells
# 1.9% of their room, and the pins' wires leave on Metal2 and Metal3 to the rows beyond.
set halo 7.56                           ;# in front of chirp RAM pins and at the SRAMs' sides
set delay_halo 3.78                     ;# in front of stage-2 RAM pins
set back_halo 2.0                       ;# at an SRAM's back edge, which has no pins
# The placer builds the stage-2 butterfly and its counter in the pin channel, at the delay RAM's
# pins. Five rows left part of them under chirp RAM 0, wired round the stack, so it takes eight.
set delay_channel_rows 8                ;# rows in front of a delay RAM's pins, two datapaths

source [file join [file dirname [info script]] rows.tcl]

proc find_macro {block master pattern} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master && [regexp $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] > 1} {
    error "port_floorplan: $master matches [llength $found] instances of $pattern"
  }
  return $found
}

proc snap_up {value origin step} {
  return [expr {$origin + ceil(($value - $origin) / $step - 1e-6) * $step}]
}

# MACROS
# Chirp RAM v feeds FFT v, and its delay RAM sits behind it. With two datapaths the stack reads,
# from south to north: chirp RAM 0, delay RAM 0, delay RAM 1, chirp RAM 1, with every pin edge
# facing logic. At one datapath chirp RAM 1 feeds FFT 0 too, and its buffer's logic belongs with
# FFT 0's stage 2, so the stack reads chirp RAM 0, delay RAM 0 mirrored onto its back, a channel,
# and chirp RAM 1 facing down into the channel with its back to the north edge.
set chirp_master RM_IHPSG13_2P_256x32_c2_bm_bist
set delay_master RM_IHPSG13_2P_64x32_c2
set chirp0 [find_macro $block $chirp_master {u_chirp_buffer0[./]u_ram[./]u_sram$}]
set chirp1 [find_macro $block $chirp_master {u_chirp_buffer1[./]u_ram[./]u_sram$}]
set delay0 [find_macro $block $delay_master {u_fft0[./]u_stage2_ram[./]u_sram$}]
set delay1 [find_macro $block $delay_master {u_fft1[./]u_stage2_ram[./]u_sram$}]
foreach {name inst} [list "chirp RAM 0" $chirp0 "chirp RAM 1" $chirp1 "delay RAM 0" $delay0] {
  if {$inst eq ""} {
    error "port_floorplan: no $name"
  }
}

# SHARES
# The rows outside the stack are shared out in proportion to the register area that each part
# holds, since synthesis names registers by their module but not the gates between them. North of a two-datapath stack stand chirp buffer 1, FFT 1 and the port
# registers. In the channel of a one-datapath stack stand chirp buffer 1 and FFT 0's stage 2, and
# north of it the port registers. The north pins are reached only over the rows north of the
# stack, and those rows keep at least the six of release 1.1, which routed them; with none, 128
# nets had 82 tracks over chirp RAM 1.
set min_north_rows 6
if {$delay1 ne ""} {
  set channel_pattern {^$}
  set north_pattern {(^|[./])(u_fft1|u_chirp_buffer1)[./]|^(res[01]|sts)_}
} else {
  set channel_pattern {(^|[./])(u_chirp_buffer1[./]|u_fft0[./](u_butterfly2|stage2_))}
  set north_pattern {^(res[01]|sts)_}
}
set channel_area 0.0
set north_area 0.0
set south_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isSequential]} {
    continue
  }
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[regexp $channel_pattern [$inst getName]]} {
    set channel_area [expr {$channel_area + $area}]
  } elseif {[regexp $north_pattern [$inst getName]]} {
    set north_area [expr {$north_area + $area}]
  } else {
    set south_area [expr {$south_area + $area}]
  }
}
set total_area [expr {$south_area + $channel_area + $north_area}]

# STACK HEIGHT
# Pin edges keep a full halo, back edges a small one. Each entry of the stack is an SRAM, its
# orientation and its gap to the SRAM below it. The stack's keep-outs span the same rows wherever
# it starts on the row grid, so its extent is found from a stack started at the core's edge.
set macro_width [ord::dbu_to_microns [[$chirp0 getMaster] getWidth]]
# The flow sources this script inside a procedure, so the procedures below share the halos as
# globals.
set ::stack_halo $halo
set ::stack_delay_halo $delay_halo
set ::stack_back_halo $back_halo
set ::stack_delay_master $delay_master
set ::stack_row_height $row_height
proc stack_placement {chirp0 delay0 delay1 chirp1 channel_rows} {
  set channel [expr {$channel_rows * $::stack_row_height}]
  if {$delay1 ne ""} {
    set front_gap [expr {$::stack_back_halo + $channel + $::stack_delay_halo}]
    return [list $chirp0 R0 0 $delay0 R0 $front_gap $delay1 MX $::stack_back_halo $chirp1 MX $front_gap]
  }
  return [list $chirp0 R0 0 $delay0 MX $::stack_back_halo $chirp1 R0 [expr {$::stack_delay_halo + $::stack_halo + $channel}]]
}
# R0 has its pins on the bottom edge, MX on the top edge.
proc edge_halo {inst orient side} {
  if {($orient eq "R0") == ($side eq "below")} {
    if {[[$inst getMaster] getName] eq $::stack_delay_master} {
      return $::stack_delay_halo
    }
    return $::stack_halo
  }
  return $::stack_back_halo
}
proc stack_extent {placement core_y0} {
  set row_height $::stack_row_height
  set y $core_y0
  set previous_top ""
  foreach {inst orient gap} $placement {
    if {$previous_top ne ""} {
      set y [snap_up [expr {$previous_top + $gap}] $core_y0 $row_height]
    } else {
      set first_inst $inst
      set first_orient $orient
    }
    set previous_top [expr {$y + [ord::dbu_to_microns [[$inst getMaster] getHeight]]}]
  }
  return [expr {$previous_top + [edge_halo $inst $orient above] + [edge_halo $first_inst $first_orient below] - $core_y0}]
}
set core_height [expr {$core_y1 - $core_y0}]
if {$delay1 ne ""} {
  set channel_rows $delay_channel_rows
  set placement [stack_placement $chirp0 $delay0 $delay1 $chirp1 $channel_rows]
  set extent [stack_extent $placement $core_y0]
  set free_rows [expr {int(floor(($core_height - $extent) / $row_height))}]
  set north_rows [expr {int(round($free_rows * $north_area / $total_area)) - 1}]
} else {
  set bare_extent [stack_extent [stack_placement $chirp0 $delay0 $delay1 $chirp1 0] $core_y0]
  set free_rows [expr {int(floor(($core_height - $bare_extent) / $row_height))}]
  set channel_rows [expr {int(round($free_rows * $channel_area / $total_area))}]
  set north_rows [expr {int(round($free_rows * $north_area / $total_area))}]
  set placement [stack_placement $chirp0 $delay0 $delay1 $chirp1 $channel_rows]
  set extent [stack_extent $placement $core_y0]
}
set north_rows [expr {max($north_rows, $min_north_rows)}]
set start_rows [expr {int(floor(($core_height - $north_rows * $row_height - $extent +
  [edge_halo [lindex $placement 0] [lindex $placement 1] below]) / $row_height))}]
puts [format "port_floorplan: register area south %.0f um2, channel %.0f um2, north %.0f um2, stack %.2f um over its keep-outs, %d free rows, %d in the channel, %d north" \
  $south_area $channel_area $north_area $extent $free_rows $channel_rows $north_rows]

# STACK PLACEMENT
set macro_x [expr {$core_x0 + round(($core_x1 - $core_x0 - $macro_width) / 2.0 / 0.48) * 0.48}]
set y [expr {$core_y0 + $start_rows * $row_height}]
set previous_top ""
set keep_outs {}
foreach {inst orient gap} $placement {
  if {$previous_top ne ""} {
    set y [snap_up [expr {$previous_top + $gap}] $core_y0 $row_height]
  }
  $inst setOrient $orient
  $inst setLocation [ord::microns_to_dbu $macro_x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  lassign [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $value}] x0 y0 x1 y1
  set previous_top $y1
  set below [edge_halo $inst $orient below]
  set above [edge_halo $inst $orient above]
  lappend keep_outs [list $core_x0 [expr {$y0 - $below}] $core_x1 [expr {$y1 + $above}]]
  puts [format "port_floorplan: %s %s at (%.2f, %.2f) to (%.2f, %.2f)" [$inst getName] $orient $x0 $y0 $x1 $y1]
}
if {$previous_top + $above > $core_y1} {
  error "port_floorplan: the macro stack ends at $previous_top, beyond the core"
}

# HALOS
# No rows within the keep-outs, so neither cells nor repair buffers crowd the SRAM pins. Beside
# the SRAMs the keep-outs reach the core's edge: the SRAMs block Metal1 to Metal4 over their
# whole area, so the gaps at their sides are the only way north for every signal that passes
# the stack, and they are left to the wires.
cut_rows_at $block $keep_outs 10.0

# CHANNEL AND NORTH DENSITY
# FFT 0 runs south of the stack, and only its stage 2 and chirp buffer 1 work in the channel. The
# channel and the north rows were sized by those parts' register areas, so they are held to the
# density that global placement aims at everywhere, the netlist's own density and
# PLACE_DENSITY_LB_ADDON. Without that bound, timing-driven placement drew FFT 0's stage 8
# through the channel towards the result registers in one netlist of release 1.5: the channel
# reached 0.927 and global routing failed with 789 nets across it. Soft blockages that take the
# rest of each area's room bound global placement only, so repair buffers can still stand there.
if {$delay1 eq ""} {
  set target_density [expr {[gpl::get_global_placement_uniform_density -pad_left 0 -pad_right 0] +
    $::env(PLACE_DENSITY_LB_ADDON)}]
  set channel_y0 [[$delay0 getBBox] yMax]
  set channel_y1 [[$chirp1 getBBox] yMin]
  set north_y0 [[$chirp1 getBBox] yMax]
  foreach {y0 y1} [list $channel_y0 $channel_y1 $north_y0 [ord::microns_to_dbu $core_y1]] {
    set blockage [odb::dbBlockage_create $block [ord::microns_to_dbu $core_x0] $y0 [ord::microns_to_dbu $core_x1] $y1]
    $blockage setSoft
    $blockage setMaxDensity [expr {100.0 * $target_density}]
  }
  puts [format "port_floorplan: channel and north rows held to a density of %.3f" $target_density]
}

# PINS
# South pins run in PHY lane order, lane 0 westmost, each lane centred in its quarter of the
# edge above its receiver. North pins put scan inputs and the core registers' ports to the west,
# the result buses over the bank sets, the core clock in the middle and scan outputs to the east,
# next to the following partition's scan inputs. Channel 0's results come from FFT 0, south of
# the macro stack, and pass it in the east gap, so they leave on the east half, while the
# configuration and status ports take the west gap.
set pin_pitch [expr {8 * 0.48}]
set die [$block getDieArea]
set die_y1 [ord::dbu_to_microns [$die yMax]]

proc bits {block pattern} {
  set names {}
  foreach bterm [$block getBTerms] {
    if {[regexp "^${pattern}(\\\[(\\d+)\\\])?$" [$bterm getName] -> whole index]} {
      lappend names [list [$bterm getName] [expr {$index eq "" ? 0 : [string trim $index {[]}]}]]
    }
  }
  return [lmap entry [lsort -integer -index 1 $names] {lindex $entry 0}]
}

proc place_row {names center y} {
  upvar pin_pitch pitch
  set x [expr {$center - ([llength $names] - 1) * $pitch / 2.0}]
  foreach name $names {
    place_pin -pin_name $name -layer Metal2 -location [list [expr {round($x / 0.48) * 0.48}] $y] \
      -pin_size {0.3 1.0} -force_to_die_boundary
    set x [expr {$x + $pitch}]
  }
}

set core_width [expr {$core_x1 - $core_x0}]
foreach lane {0 1 2 3} {
  set names {}
  foreach signal {byte_clk rx_data rx_valid rx_active enable} {
    lappend names {*}[bits $block lane${lane}_$signal]
  }
  place_row $names [expr {$core_x0 + ($lane + 0.5) * $core_width / 4.0}] 0.0
}

set west {}
foreach signal {scan_in scan_clk scan_mode scan_en cfg_lane_enable cfg_vc0_id cfg_vc1_id} {
  lappend west {*}[bits $block $signal]
}
set status {}
foreach bterm [$block getBTerms] {
  if {[string match sts_* [$bterm getName]]} {
    lappend status [$bterm getName]
  }
}
lappend west {*}[lsort -dictionary $status]
set results {}
foreach index {0 1} {
  set names {}
  foreach signal {valid first last slot bin data} {
    lappend names {*}[bits $block res${index}_$signal]
  }
  lappend results $names
}
set west_width [expr {[llength $west] * $pin_pitch}]
place_row $west [expr {$core_x0 + 8.0 + $west_width / 2.0}] $die_y1
place_row [lindex $results 1] [expr {$core_x0 + 0.36 * $core_width}] $die_y1
place_row [concat [bits $block core_clk] [bits $block core_rst_n]] [expr {$core_x0 + 0.5 * $core_width}] $die_y1
place_row [lindex $results 0] [expr {$core_x0 + 0.64 * $core_width}] $die_y1
set scan_out [bits $block scan_out]
place_row $scan_out [expr {$core_x1 - 8.0 - [llength $scan_out] * $pin_pitch / 2.0}] $die_y1

foreach bterm [$block getBTerms] {
  if {[llength [$bterm getBPins]] == 0} {
    error "port_floorplan: port [$bterm getName] has no place"
  }
}

# DONT-USE CELLS
source [file join [file dirname [info script]] dont_use.tcl]
swap_dont_use_cells

# SCAN FLOPS
source [file join [file dirname [info script]] scan_replace.tcl]
