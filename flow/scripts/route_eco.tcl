source $::env(SCRIPTS_DIR)/load.tcl

# MODE
# The repair runs once on the functional constraints and, where ECO_SHIFT_SDC names the shift
# constraints, once more on those for hold in shift.
set shift_mode [expr {[info exists ::env(ECO_SHIFT_SDC)] && $::env(ECO_SHIFT_SDC) ne ""}]
if {$shift_mode} {
  # At the top the partitions' registers take scan_clk at their own scan_clk pins in shift, which
  # only their shift views show, so each corner reads those in place of the functional views.
  set port_views 0
  foreach corner $::env(CORNERS) {
    set key [string toupper $corner]_LIB_FILES
    set func_view [lsearch -inline -glob $::env($key) */csirx_port_$corner.lib]
    if {$func_view ne ""} {
      set shift_view [file join [file dirname $func_view] csirx_port_shift_$corner.lib]
      set ::env($key) [lmap lib $::env($key) {expr {$lib eq $func_view ? $shift_view : $lib}}]
      incr port_views
    }
  }
  file copy -force $::env(ECO_SHIFT_SDC) $::env(RESULTS_DIR)/5_4_eco_shift.sdc
  set ::clock_tree_built 1
  load_design 5_route.odb 5_4_eco_shift.sdc

  # This pass sees no functional setup, and at the top hold repair spent the shift mode's large
  # setup slack on hold kept in hand: it put six delay cells (0.9 ns at the fast corner) on a lane
  # enable that missed by 0.12 ns, which broke its functional setup by 0.9 ns. There it pads only
  # the ends that miss the margin.
  if {$port_views > 0} {
    rename repair_timing_helper repair_timing_helper_kept
    proc repair_timing_helper {args} {
      repair_timing_helper_kept {*}$args -hold_missed_only
    }
    # The shift budgets count from the register nearest the mean scan_clk arrival, which this
    # session picks with both corners loaded and sign-off at each corner alone. At the fast corner
    # sign-off's lay 0.092 ns earlier (s_axi_wdata to write_data_q: +0.073 ns here, -0.020 ns at
    # sign-off), so the tester inputs are repaired against an input 0.1 ns earlier than their
    # budget.
    set_input_delay {*}[at_mean_arrival scan_clk] -min -0.1 -add_delay \
      [delete_from_list [all_inputs] [get_ports scan_clk]]
  }
} else {
  load_design 5_route.odb 5_route.sdc
}
set scan_value [expr {$shift_mode ? 1 : 0}]
set block [ord::get_db_block]

source [file join [file dirname [info script]] dont_use.tcl]
set_propagated_clock [all_clocks]

proc report_corners {label} {
  puts "route_eco: $label"
  report_worst_slack -max
  report_worst_slack -min
  report_check_types -max_capacitance -max_slew -violators
}

# EXTRACTED WIRES
# The routed wires are extracted with the kit's rules, and each corner reads them with sign-off's
# capacitance factor (ECO_SLOW_CAPACITANCE, ECO_FAST_CAPACITANCE), since the rules are nominal
# only. Loads and slews are repaired with the slow factor at both corners, because the
# SRAMs' fast-corner slew limit of 0.38 ns came out over at sign-off where this extraction kept it.
# The platform's wire table sets every via's resistance in kilohms, which the extraction then
# reads as ohms (0.002 ohm for a Via1 cut), so the cuts get their resistance back from the
# technology LEF first.
set lef_file [open $::env(TECH_LEF)]
set layer ""
set cut 0
set restored 0
foreach line [split [read $lef_file] "\n"] {
  if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
    set layer $name
    set cut 0
  } elseif {$layer ne "" && [regexp {^\s*TYPE\s+CUT\s*;} $line]} {
    set cut 1
  } elseif {$cut && [regexp {^\s*RESISTANCE\s+([0-9.]+)\s*;} $line -> ohms]} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
    incr restored
    set cut 0
  } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $layer} {
    set layer ""
    set cut 0
  }
}
close $lef_file
if {$restored == 0} {
  error "route_eco: no cut resistance found in $::env(TECH_LEF)"
}
puts "route_eco: $restored cut layers at their LEF resistance"
set rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
set spef_stem $::env(RESULTS_DIR)/[expr {$shift_mode ? "5_5_eco_shift" : "5_4_eco"}]
proc extract_corners {rules stem} {
  extract_parasitics -ext_model_file $rules
  write_spef $stem.spef
  set nominal [open $stem.spef]
  set text [read $nominal]
  close $nominal
  foreach {name scale} [list max $::env(ECO_SLOW_CAPACITANCE) min $::env(ECO_FAST_CAPACITANCE)] {
    if {![regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF" scaled]} {
      error "route_eco: no *C_UNIT 1 PF line in $stem.spef"
    }
    set file [open ${stem}_$name.spef w]
    puts -nonewline $file $scaled
    close $file
  }
}
proc read_corners {stem fast} {
  read_spef -corner slow ${stem}_max.spef
  read_spef -corner fast ${stem}_$fast.spef
}

# Loads and slews are judged with the scan ports free, as sign-off judges them: a port held by
# case analysis carries no slew, which hid slews over the limit at the end of the scan enable
# tree. Timing keeps the functional mode's case analysis.
proc electrical_view {stem} {
  read_corners $stem max
  unset_case_analysis [get_ports {scan_en scan_mode}]
}
proc timing_view {stem} {
  set_case_analysis $::scan_value [get_ports {scan_en scan_mode}]
  read_corners $stem min
}
proc read_extracted {rules stem} {
  extract_corners $rules $stem
  read_corners $stem min
}

read_extracted $rules $spef_stem
report_corners "routed"

# NETS
# Each signal net's pins with their cells and places, to find after a repair the nets that it
# touched.
proc net_signatures {block} {
  set signatures [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set box [$inst getBBox]
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName] [[$inst getMaster] getName] [$box xMin] [$box yMin] [$inst getOrient]"
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}

# Hold counts as missed below 0.05 ns and is repaired to 0.07 ns. This extraction has read hold
# within about 0.02 ns of sign-off's, and the partition's fast-corner hold into chirp RAM 0 had
# come out at +0.015 ns at sign-off where a zero floor here let it stand.
set ::hold_floor 0.05
# Setup counts as missed below ECO_SETUP_FLOOR, 0 where it is not set. The partition's sign-off
# asks 0.3 ns of setup as a goal, which this extraction reads about 0.08 ns short of sign-off.
set ::setup_floor [expr {[info exists ::env(ECO_SETUP_FLOOR)] ? $::env(ECO_SETUP_FLOOR) : 0.0}]
proc misses {stem} {
  set timing [expr {([sta::worst_slack -max] < $::setup_floor) + ([sta::worst_slack -min] < $::hold_floor)}]
  electrical_view $stem
  set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
  timing_view $stem
  return [expr {$timing + $electrical}]
}

# MISSED PINS
# The pins over their slew or load limit in the view last read, as block pins and other pins.
proc missed_pins {block} {
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text "\n"] {
    if {![regexp {^(\S+)/([^/\s]+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> inst_name pin_name]} {
      continue
    }
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      continue
    }
    set iterm [$inst findITerm $pin_name]
    if {$iterm ne "NULL" && [lsearch -exact $pins $iterm] < 0} {
      lappend pins $iterm
    }
  }
  return $pins
}

proc net_driver {net} {
  if {$net eq "NULL"} {
    return NULL
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# CHAINS
# A net that still misses after a round is repaired again from its own driver: the buffers that
# earlier rounds' load and slew repair put on it are taken out first. Repairing on top of them
# strung up to 60 buffers in series on the SRAM inputs at the top, 10 ns of delay. Only buffers
# that this session's repair_design made are named, since remove_buffers with an empty or
# unmatched list strips every buffer of the layout, clock trees included.
set ::design_buffers [dict create]
proc strip_chains {block pins} {
  set names {}
  foreach iterm $pins {
    set driver [net_driver [$iterm getNet]]
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
    for {set step 0} {$step < 200 && $driver ne "NULL"} {incr step} {
      set inst [$driver getInst]
      set name [$inst getName]
      if {![dict exists $::design_buffers $name] || [lsearch -exact $names $name] >= 0} {
        break
      }
      lappend names $name
      set driver [net_driver [[$inst findITerm A] getNet]]
    }
  }
  if {[llength $names] == 0} {
    return 0
  }
  set cells [get_cells -quiet $names]
  if {[llength $cells] != [llength $names]} {
    error "route_eco: [llength $names] chain buffers named, [llength $cells] found"
  }
  remove_buffers {*}$names
  foreach name $names {
    dict unset ::design_buffers $name
  }
  return [llength $names]
}

# PIN BUFFERS
# A block input over its slew limit whose driver stands far off gets a buffer of its own beside
# the pin, outside the block edge. The SRAM pins on the far edge of a stack are reached only by
# routes that go round the SRAMs, and buffers put on the straight line between driver and pin land
# in the rows between the SRAMs, before the long route, where they cannot cure its slew.
proc buffer_block_pins {block pins} {
  set units [$block getDbUnitsPerMicron]
  set reach [expr {30 * $units}]
  set count 0
  foreach iterm $pins {
    set inst [$iterm getInst]
    set driver [net_driver [$iterm getNet]]
    if {$driver eq "NULL"} {
      continue
    }
    set pin_box [$iterm getBBox]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set driver_box [[$driver getInst] getBBox]
    if {abs([$driver_box xMin] - $x) + abs([$driver_box yMin] - $y) < $reach} {
      continue
    }
    set box [$inst getBBox]
    set gap [expr {3 * $units}]
    set edges [list \
      [list [expr {$y - [$box yMin]}] $x [expr {[$box yMin] - $gap}]] \
      [list [expr {[$box yMax] - $y}] $x [expr {[$box yMax] + $gap}]] \
      [list [expr {$x - [$box xMin]}] [expr {[$box xMin] - $gap}] $y] \
      [list [expr {[$box xMax] - $x}] [expr {[$box xMax] + $gap}] $y]]
    lassign [lindex [lsort -real -index 0 $edges] 0] -> place_x place_y
    set pin_name [$inst getName]/[[$iterm getMTerm] getName]
    set pin [get_pins -quiet $pin_name]
    if {[llength $pin] == 0} {
      set pin [get_pins -quiet [string map {[ \\[ ] \\]} $pin_name]]
    }
    if {[llength $pin] != 1} {
      error "route_eco: no timing pin for [$inst getName]/[[$iterm getMTerm] getName]"
    }
    insert_buffer -buffer_cell sg13g2_buf_2 -load_pins $pin \
      -location [list [expr {double($place_x) / $units}] [expr {double($place_y) / $units}]] \
      -buffer_name pin_buffer -net_name pin_net
    incr count
  }
  return $count
}

# VIOLATIONS LEFT BY AN INCREMENTAL ROUTE
# The router can rest after a repair round with a few violations that it no longer works on
# (three on one build of release 1.2, which then stopped the extraction). The nets that they name
# lose their wires and are routed again, up to three times.
proc violation_nets {report} {
  set names {}
  set file [open $report]
  while {[gets $file line] >= 0} {
    if {[regexp {^\s*srcs:} $line]} {
      foreach token [lrange [split [string trim $line]] 1 end] {
        if {[regexp {^net:(.+)$} $token -> name]} {
          lappend names [string map {\\ {}} $name]
        }
      }
    }
  }
  close $file
  return [lsort -unique $names]
}
proc route_clean {block report} {
  for {set pass 1} {$pass <= 3} {incr pass} {
    set names [violation_nets $report]
    if {[llength $names] == 0} {
      return
    }
    global_route -start_incremental
    foreach name $names {
      set net [$block findNet $name]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    global_route -end_incremental
    puts "route_eco: [llength $names] nets in violation routed again, pass $pass"
    detailed_route -output_drc $report -droute_end_iter 64 -verbose 1
  }
}

# CLOCK BALANCE
# Where ECO_CLOCK_BALANCE is set, the functional pass first balances the core tree's leaves on the
# extraction (clock_balance.tcl) and routes the nets that it touched, twice, since rerouting moves
# the arrivals a little.
if {!$shift_mode && [info exists ::env(ECO_CLOCK_BALANCE)] && $::env(ECO_CLOCK_BALANCE)} {
  source [file join [file dirname [info script]] clock_balance.tcl]
  close [open $::env(REPORTS_DIR)/5_4_eco_balance_drc.rpt w]
  foreach pass {1 2} {
    set before [net_signatures $block]
    remove_fillers
    global_route -start_incremental
    timing_view $spef_stem
    set kept [balance_leaves 0.12 sg13g2_buf_4 eco_balance$pass detailed_placement]
    detailed_placement
    set touched 0
    dict for {name pins} [net_signatures $block] {
      if {[dict exists $before $name] && [dict get $before $name] eq $pins} {
        continue
      }
      set wire [[$block findNet $name] getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
      incr touched
    }
    puts "route_eco: clock balance $pass, $kept buffers, $touched nets routed again"
    global_route -end_incremental
    if {$touched > 0} {
      detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_balance_drc.rpt -droute_end_iter 64 -verbose 1
      route_clean $block $::env(REPORTS_DIR)/5_4_eco_balance_drc.rpt
    }
    if {![design_is_routed]} {
      error "route_eco: nets left unrouted after the clock balance"
    }
    filler_placement $::env(FILL_CELLS)
    global_connect
    check_placement -verbose
    read_extracted $rules $spef_stem
    report_corners "after clock balance $pass"
    if {$kept == 0} {
      break
    }
  }
}

# REPAIR ROUNDS
# Loads and slews first, keeping 20% in hand for the new routes and for the difference between
# this extraction and sign-off's, then setup, then hold at both corners with setup kept. The filler cells make room and come back after legalization. A net whose pins
# changed loses its wires, and the incremental global route and the router route it again. A
# round ends with a new extraction, and rounds go on while anything misses, five at most.
# A layout that needs no round gets an empty router report, as one that routes clean does.
set drc_report $::env(REPORTS_DIR)/[expr {$shift_mode ? "5_5_eco_shift_drc.rpt" : "5_4_eco_drc.rpt"}]
close [open $drc_report w]
set ::env(HOLD_SLACK_MARGIN) 0.07
set ::env(SETUP_SLACK_MARGIN) [expr {$::setup_floor + 0.05}]
for {set round 1} {$round <= 5 && [misses $spef_stem] > 0} {incr round} {
  set before [net_signatures $block]
  remove_fillers
  global_route -start_incremental
  electrical_view $spef_stem
  set missed [missed_pins $block]
  set block_pins [lmap iterm $missed {
    expr {[[[$iterm getInst] getMaster] getType] eq "BLOCK" && [$iterm isInputSignal] ? $iterm : [continue]}
  }]
  set stripped [strip_chains $block $missed]
  set pin_buffers [buffer_block_pins $block $block_pins]
  puts "route_eco: round $round, [llength $missed] pins missed, $stripped chain buffers taken out,\
    $pin_buffers pin buffers"
  set tree_cells [get_cells -quiet scan_en_buffer_*]
  if {[llength $tree_cells] > 0} {
    # The scan enable tree is kept from timing repair, which would take its buffers out, but
    # its loads and slews are repaired here.
    set tree_nets [get_nets -of_objects [get_pins -of_objects $tree_cells -filter "direction == output"]]
    unset_dont_touch $tree_cells
    unset_dont_touch $tree_nets
  }
  set cells_before [dict create]
  foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] 1
  }
  repair_design -cap_margin 20 -slew_margin 20
  foreach inst [$block getInsts] {
    if {![dict exists $cells_before [$inst getName]] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      dict set ::design_buffers [$inst getName] 1
    }
  }
  if {[llength $tree_cells] > 0} {
    set tree_cells [get_cells -quiet scan_en_buffer_*]
    set_dont_touch $tree_cells
    set_dont_touch [get_nets -of_objects [get_pins -of_objects $tree_cells -filter "direction == output"]]
  }
  timing_view $spef_stem
  if {!$shift_mode} {
    repair_timing_helper -setup
  }
  repair_timing_helper -hold
  detailed_placement
  check_placement -verbose

  set after [net_signatures $block]
  set touched 0
  dict for {name pins} $after {
    if {[dict exists $before $name] && [dict get $before $name] eq $pins} {
      continue
    }
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr touched
  }
  puts "route_eco: round $round, $touched nets routed again"
  global_route -end_incremental
  detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1
  route_clean $block $drc_report
  if {![design_is_routed]} {
    error "route_eco: nets left unrouted"
  }
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement -verbose

  read_extracted $rules $spef_stem
  report_corners "after round $round"
  electrical_view $spef_stem
  report_check_types -max_capacitance -max_slew -violators
  timing_view $spef_stem
}
set left [misses $spef_stem]
if {$left > 0} {
  puts "route_eco: $left kinds of miss left after the last round"
}
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
