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
  }
} else {
  load_design 5_route.odb 5_route.sdc
}
set scan_value [expr {$shift_mode ? 1 : 0}]
set block [ord::get_db_block]
set_propagated_clock [all_clocks]

proc report_corners {label} {
  puts "route_eco: $label"
  report_worst_slack -max
  report_worst_slack -min
  report_check_types -max_capacitance -max_slew -violators
}

# EXTRACTED WIRES
# The routed wires are extracted with the kit's rules, and each corner reads them with sign-off's
# capacitance factor, 1.12 at the slow corner and 0.88 at the fast one, since the rules are
# nominal only. Loads and slews are repaired with the slow factor at both corners, because the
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
  foreach {name scale} {max 1.12 min 0.88} {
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
proc misses {stem} {
  set timing [expr {([sta::worst_slack -max] < 0) + ([sta::worst_slack -min] < $::hold_floor)}]
  electrical_view $stem
  set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
  timing_view $stem
  return [expr {$timing + $electrical}]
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
set ::env(SETUP_SLACK_MARGIN) 0.05
for {set round 1} {$round <= 5 && [misses $spef_stem] > 0} {incr round} {
  set before [net_signatures $block]
  remove_fillers
  global_route -start_incremental
  electrical_view $spef_stem
  set tree_cells [get_cells -quiet scan_en_buffer_*]
  if {[llength $tree_cells] > 0} {
    # The scan enable tree is kept from timing repair, which would take its buffers out, but
    # its loads and slews are repaired here.
    set tree_nets [get_nets -of_objects [get_pins -of_objects $tree_cells -filter "direction == output"]]
    unset_dont_touch $tree_cells
    unset_dont_touch $tree_nets
  }
  repair_design -cap_margin 20 -slew_margin 20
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
