set level $::env(DESIGN_NAME)
set results {}

proc um {value} {
  return [ord::dbu_to_microns $value]
}

proc box_um {box} {
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

# One line per item. A miss passes only where signoff/pending lists its key, and a figure that
# can't be read never passes.
proc item {key name missed figure} {
  upvar #0 results results
  lappend results [list $key $name $missed $figure]
}

# Warnings of a command at the global level, which the timer prints rather than raises. An error
# of the command is returned among them.
proc warnings_of {script} {
  set ::command_script $script
  set ::command_error ""
  set text ""
  with_output_to_variable text {
    uplevel #0 {
      if {[catch $::command_script message]} {
        set ::command_error $message
      }
    }
  }
  set found [lsearch -all -inline -regexp [split $text \n] {^\[WARNING }]
  if {$::command_error ne ""} {
    lappend found "error: $::command_error"
  }
  return $found
}

proc first {count lines} {
  if {[llength $lines] == 0} {
    return ""
  }
  set shown [join [lrange $lines 0 [expr {$count - 1}]] "; "]
  if {[llength $lines] > $count} {
    append shown "; and [expr {[llength $lines] - $count}] more"
  }
  return " ($shown)"
}

# Each mode's constraints are read on their own, for objects that they miss and for
# unconstrained endpoints. The flow's last constraints are only timed.
proc read_mode {mode sdc libraries} {
  global block
  set_mode $mode
  dict for {corner files} $libraries {
    define_scene ${mode}_$corner -mode $mode -liberty $files -spef final
  }
  set missing [lsearch -all -inline -regexp [warnings_of [list read_sdc $sdc]] {not found|does nothing|^error}]
  item unmatched "$mode constraints match" [llength $missing] \
    "[llength $missing] warnings of objects not found or empty lists in [file tail $sdc][first 5 $missing]"
  set_propagated_clock [all_clocks]

  if {$mode eq "final"} {
    return
  }
  set text ""
  with_output_to_variable text { check_setup -unconstrained_endpoints -verbose }
  set count 0
  set endpoints {}
  set unloaded {}
  foreach line [split $text \n] {
    if {[regexp {There (?:is|are) (\d+) unconstrained endpoints?} $line -> count]} {
      continue
    } elseif {![regexp {^\s+(\S+)$} $line -> endpoint]} {
      # Messages of the timing update that the check starts are not its own.
      if {[string trim $line] ne "" && ![regexp {^\[(WARNING|INFO) } $line]} {
        error "flow_checks: unread line of check_setup: $line"
      }
      continue
    }
    # The timer also lists input ports that drive nothing (unused AXI address and data bits), which
    # end no path.
    set port [$block findBTerm $endpoint]
    if {$port ne "NULL" && [$port getIoType] eq "INPUT" && ([$port getNet] eq "NULL" || [llength [[$port getNet] getITerms]] == 0)} {
      lappend unloaded $endpoint
    } else {
      lappend endpoints $endpoint
    }
  }
  if {[llength $endpoints] + [llength $unloaded] != $count} {
    error "flow_checks: check_setup counts $count unconstrained endpoints and lists [expr {[llength $endpoints] + [llength $unloaded]}]"
  }
  item unconstrained "$mode endpoints constrained" [llength $endpoints] \
    "[llength $endpoints] unconstrained endpoints[first 5 $endpoints], [llength $unloaded] input ports without load left out[first 3 $unloaded]"
}

# Setup and hold at each corner, on the extracted wires.
proc slack_items {mode label} {
  foreach corner $::env(CORNERS) {
    foreach {check delay} {setup max hold min} {
      set paths [find_timing_paths -scenes ${mode}_$corner -path_delay $delay -sort_by_slack -group_path_count 1]
      if {[llength $paths] == 0} {
        item unreadable "$label $corner $check slack" 1 "no timed path"
        continue
      }
      set path [lindex $paths 0]
      set slack [get_property $path slack]
      item slack "$label $corner $check slack" [expr {$slack < 0}] \
        [format "%.3f ns at %s" $slack [get_full_name [get_property $path endpoint]]]
    }
  }
}

# Libraries of each corner. In the shift mode the top reads the partition's shift view in place of
# its functional one, since in shift the partition's registers take scan_clk at its own scan_clk
# pin, which only the shift view shows.
proc corner_libraries {mode} {
  set libraries [dict create]
  foreach corner $::env(CORNERS) {
    set files {}
    foreach lib $::env([string toupper $corner]_LIB_FILES) {
      if {$mode eq "shift" && [file tail $lib] eq "csirx_port_$corner.lib"} {
        set lib [file join [file dirname $lib] csirx_port_shift_$corner.lib]
        if {![file readable $lib]} {
          error "flow_checks: no shift view $lib"
        }
      }
      lappend files $lib
      read_liberty $lib
    }
    dict set libraries $corner $files
  }
  return $libraries
}

# SHIFT SESSION
# A session links every instance of the partition to the one view that it read first, so the
# shift mode is timed in a session of its own. It prints its items for the main session.
if {[info exists ::env(CHECK_SHIFT_SESSION)]} {
  set libraries [corner_libraries shift]
  read_db $::env(CHECK_ODB)
  set block [ord::get_db_block]
  read_spef -name final $::env(CHECK_SPEF)
  set ::clock_tree_built 1
  read_mode shift $::env(CHECK_SHIFT_SDC) $libraries
  slack_items shift shift
  foreach entry $results {
    puts [list flow_checks_item {*}$entry]
  }
  exit 0
}

# PENDING LIST
set pending {}
set pending_file [open $::env(CHECK_PENDING)]
foreach line [split [read $pending_file] \n] {
  if {[regexp {^(\S+)} $line -> key]} {
    lappend pending $key
  }
}
close $pending_file

# DESIGN
set libraries [corner_libraries func]
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# MACROS
# Orientations and grids as the floorplan scripts set them. SRAMs stand on the row grid, the
# partitions on the cells' pin grid above the south edge, where the top has no rows.
# At one datapath the stage-2 RAM stands mirrored on chirp RAM 0's back and chirp RAM 1 faces it
# across the channel.
if {$level eq "csirx_port" && [$block findInst u_fft_array.u_fft1.u_stage2_ram.u_sram] ne "NULL"} {
  set macro_rules {
    {u_chirp_buffer0[./]u_ram[./]u_sram$}   R0 rows
    {u_fft0[./]u_stage2_ram[./]u_sram$}     R0 rows
    {u_fft1[./]u_stage2_ram[./]u_sram$}     MX rows
    {u_chirp_buffer1[./]u_ram[./]u_sram$}   MX rows
  }
} elseif {$level eq "csirx_port"} {
  set macro_rules {
    {u_chirp_buffer0[./]u_ram[./]u_sram$}   R0 rows
    {u_fft0[./]u_stage2_ram[./]u_sram$}     MX rows
    {u_chirp_buffer1[./]u_ram[./]u_sram$}   R0 rows
  }
} elseif {$level eq "evreux_csirx"} {
  set macro_rules {
    {^u_port[0-3]$}                         R0 pins
    {u_bank_set[0246][./]u_ram0[./]u_sram$} R0 rows
    {u_bank_set[1357][./]u_ram0[./]u_sram$} MX rows
    {u_bank_set[1357][./]u_ram1[./]u_sram$} R0 rows
    {u_bank_set[0246][./]u_ram1[./]u_sram$} MX rows
  }
} else {
  error "flow_checks: no floorplan rules for $level"
}

set pin_grid [$block findTrackGrid [$tech findLayer Metal1]]
set grid_x [lsort -integer -unique [$pin_grid getGridX]]
set grid_y [lsort -integer -unique [$pin_grid getGridY]]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set row_origin [[$block getCoreArea] yMin]
lassign [box_um [$block getCoreArea]] core_x0 core_y0 core_x1 core_y1

set macros [lsearch -all -inline -not [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] isBlock] ? $inst : ""}
}] ""]
set faults {}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  set rule ""
  foreach {pattern orient grid} $macro_rules {
    if {[regexp $pattern $name]} {
      set rule [list $orient $grid]
      break
    }
  }
  if {$rule eq ""} {
    lappend faults "$name has no place in the floorplan"
    continue
  }
  lassign $rule orient grid
  if {[$inst getOrient] ne $orient} {
    lappend faults "$name is [$inst getOrient], not $orient"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED COVER}} {
    lappend faults "$name is [$inst getPlacementStatus]"
  }
  if {[lsearch -sorted -integer $grid_x [$box xMin]] < 0 || [lsearch -sorted -integer $grid_y [$box yMin]] < 0} {
    lappend faults [format "%s at (%.3f, %.3f) is off the pin grid" $name [um [$box xMin]] [um [$box yMin]]]
  } elseif {$grid eq "rows" && ([$box yMin] - $row_origin) % $row_height != 0} {
    lappend faults [format "%s at y %.3f is off the row grid" $name [um [$box yMin]]]
  }
  lassign [box_um $box] x0 y0 x1 y1
  if {$x0 < $core_x0 || $y0 < $core_y0 || $x1 > $core_x1 || $y1 > $core_y1} {
    lappend faults [format "%s (%.2f, %.2f) to (%.2f, %.2f) leaves the core" $name $x0 $y0 $x1 $y1]
  }
}
for {set index 0} {$index < [llength $macros]} {incr index} {
  set a [[lindex $macros $index] getBBox]
  foreach other [lrange $macros [expr {$index + 1}] end] {
    set b [$other getBBox]
    if {[$a xMax] > [$b xMin] && [$b xMax] > [$a xMin] && [$a yMax] > [$b yMin] && [$b yMax] > [$a yMin]} {
      lappend faults "[[lindex $macros $index] getName] overlaps [$other getName]"
    }
  }
}
set expected [expr {$level eq "csirx_port" ? 3 : 20}]
if {[llength $macros] != $expected} {
  lappend faults "[llength $macros] macros, not $expected"
}
item macros "macros" [llength $faults] "[llength $macros] macros, [llength $faults] faults[first 5 $faults]"

# PLACEMENT
# Every standard cell legal on its row, off the macros and clear of its neighbours. This stands
# in for sign-off's own legality check at the top, which stops inside the placement checker on
# rows that resume above the SRAM pairs.
set placement_faults {}
if {[catch {check_placement -verbose} message]} {
  set placement_faults [list $message]
}
item placement "placement" [llength $placement_faults] "[llength $placement_faults] faults[first 3 $placement_faults]"

# DONT-USE CELLS
# No cell of the level's dont-use list stands in the routed layout, but for the clock gate that the
# RTL places behind its wrapper, as the floorplan leaves it (dont_use.tcl).
if {![info exists ::env(DONT_USE_CELLS)] || [llength $::env(DONT_USE_CELLS)] == 0} {
  error "flow_checks: no DONT_USE_CELLS"
}
set instantiated {sg13g2_slgcp_1}
set dont_use_found {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[lsearch -exact $::env(DONT_USE_CELLS) $master] >= 0 && [lsearch -exact $instantiated $master] < 0} {
    lappend dont_use_found "[$inst getName] $master"
  }
}
item dont_use "dont-use cells" [llength $dont_use_found] \
  "[llength $dont_use_found] cells of [llength $::env(DONT_USE_CELLS)] dont-use masters[first 3 $dont_use_found]"

# SPARE CELLS
# Every group of the level's spare plan (spare_cells.tcl) stands in the layout, its cells named
# spare_GROUP_INDEX. A spare that drives nothing must have each input on a tie cell, resets and
# sets high and the rest low. A spare that drives a load has been taken by an ECO.
if {![info exists ::env(SPARE_GROUPS)] || ![info exists ::env(SPARE_GROUP_CELLS)]} {
  item unreadable "spare cells" 1 "no SPARE_GROUPS or SPARE_GROUP_CELLS in the configuration"
} else {
  set planned [dict create]
  foreach {master count} $::env(SPARE_GROUP_CELLS) {
    dict incr planned $master [expr {$count * $::env(SPARE_GROUPS)}]
  }
  set spares [dict create]
  set taken 0
  set faults {}
  foreach inst [$block getInsts] {
    if {![regexp {^spare_\d+_\d+$} [$inst getName]]} {
      continue
    }
    dict incr spares [[$inst getMaster] getName]
    set loads 0
    set untied {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm getSigType] in {POWER GROUND}} {
        continue
      }
      if {[$iterm isOutputSignal]} {
        if {$net ne "NULL"} {
          incr loads [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
        }
        continue
      }
      set pin [[$iterm getMTerm] getName]
      set tie [expr {[regexp {^(RESET_B|SET_B)$} $pin] ? "tiehi" : "tielo"}]
      set tied 0
      if {$net ne "NULL"} {
        foreach term [$net getITerms] {
          if {[$term isOutputSignal] && [string match *$tie [[[$term getInst] getMaster] getName]]} {
            set tied 1
          }
        }
      }
      if {!$tied} {
        lappend untied "[$inst getName]/$pin"
      }
    }
    if {$loads > 0} {
      incr taken
    } elseif {[llength $untied] > 0} {
      lappend faults {*}$untied
    }
  }
  set differences {}
  foreach master [lsort -unique [concat [dict keys $planned] [dict keys $spares]]] {
    set want [expr {[dict exists $planned $master] ? [dict get $planned $master] : 0}]
    set have [expr {[dict exists $spares $master] ? [dict get $spares $master] : 0}]
    if {$want != $have} {
      lappend differences "$have $master for $want"
    }
  }
  set total [tcl::mathop::+ 0 {*}[dict values $spares]]
  set total_planned [tcl::mathop::+ 0 {*}[dict values $planned]]
  item spares "spare cells" [expr {[llength $differences] + [llength $faults]}] \
    "$total of $total_planned planned spare cells[first 3 $differences], $taken taken by an ECO,\
    [llength $faults] inputs of free spares not tied[first 3 $faults]"
}

# SUPPLIES
# Every power pin on VDD and every ground pin on VSS, the SRAMs' VDD!, VDDARRAY! and VSS! among
# them.
set supply_pins 0
set faults {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set kinds {}
  foreach mterm [$master getMTerms] {
    set type [$mterm getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    incr supply_pins
    lappend kinds $type
    set net [[$inst findITerm [$mterm getName]] getNet]
    set want [expr {$type eq "POWER" ? "VDD" : "VSS"}]
    if {$net eq "NULL" || [$net getName] ne $want} {
      lappend faults "[$inst getName]/[$mterm getName] on [expr {$net eq "NULL" ? "no net" : [$net getName]}]"
    }
  }
  if {[string match RM_IHPSG13_* [$master getName]]} {
    foreach pin {VDD! VDDARRAY! VSS!} {
      set mterm [$master findMTerm $pin]
      if {$mterm eq "NULL" || [$mterm getSigType] ni {POWER GROUND}} {
        lappend faults "[$inst getName] has no supply pin $pin"
      }
    }
  } elseif {[$master isBlock] && ("POWER" ni $kinds || "GROUND" ni $kinds)} {
    lappend faults "[$inst getName] lacks a power or a ground pin"
  }
}
foreach {name type} {VDD POWER VSS GROUND} {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getSigType] ne $type || [llength [$net getSWires]] == 0} {
    lappend faults "no $type net $name with a grid"
  }
}
item supplies "supplies" [llength $faults] "$supply_pins supply pins, [llength $faults] off their nets[first 5 $faults]"

# ROUTING
# A signal net with two or more pins must have a wire. OpenROAD has no check for opens, so the
# router's own check is sourced from the file that CHECK_WIRING_TCL names, and sets
# wiring_faults.
set signal_nets 0
set unrouted {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  incr signal_nets
  if {[$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}
set wiring_faults "unknown"
set wiring [warnings_of [list source $::env(CHECK_WIRING_TCL)]]
set opens $wiring_faults
if {![string is integer -strict $opens]} {
  error "flow_checks: the wiring check gave no fault count[first 3 $wiring]"
}
item unrouted "unrouted nets" [expr {[llength $unrouted] + $opens}] \
  "[llength $unrouted] of $signal_nets signal nets without wire[first 5 $unrouted], $opens wiring faults[first 5 $wiring]"

# ROUTER DRC
# The router leaves its report empty when no violation is left.
set report_name $::env(CHECK_DRC_REPORT)
if {![file readable $report_name]} {
  item unreadable "router DRC" 1 "no report $report_name"
} else {
  set report [open $report_name]
  set text [read $report]
  close $report
  set violations [llength [regexp -all -inline -line {^violation type} $text]]
  if {[string trim $text] ne "" && $violations == 0} {
    item unreadable "router DRC" 1 "[file tail $report_name] is not empty but names no violation"
  } else {
    item router_drc "router DRC" $violations "$violations violations in [file tail $report_name]"
  }
}

# MODES
# The functional mode is timed on the flow's last constraints, which hold the port budgets as they
# were taken on the tree, and the functional constraints are read at the slow corner for their
# objects and endpoints.
read_spef -name final $::env(CHECK_SPEF)
set ::clock_tree_built 1
read_mode final $::env(CHECK_FINAL_SDC) $libraries
read_mode func $::env(CHECK_FUNC_SDC) [dict filter $libraries key slow]
slack_items final func

# SHIFT MODE
set ::env(CHECK_SHIFT_SESSION) 1
set shift_items 0
if {[catch {exec [info nameofexecutable] -exit -no_init -threads [thread_count] [info script] 2>@1} text]} {
  item unreadable "shift session" 1 "the session failed[first 3 [lrange [split [string trim $text] \n] end-2 end]]"
}
unset ::env(CHECK_SHIFT_SESSION)
foreach line [split $text \n] {
  if {[string match "flow_checks_item *" $line]} {
    item {*}[lrange $line 1 end]
    incr shift_items
  }
}
if {$shift_items == 0} {
  item unreadable "shift session" 1 "no item from the shift session"
}

# VERDICT
set failures 0
foreach entry $results {
  lassign $entry key name missed figure
  set row [expr {$key eq "slack" ? "$level:slack" : "flow_checks/$level/$key"}]
  if {!$missed} {
    set status "ok  "
  } elseif {$key ne "unreadable" && $row in $pending} {
    set status "open"
    set figure "$figure, pending as $row"
  } else {
    set status FAIL
    incr failures
  }
  puts "$status $level $name: $figure"
}

# A row of our own keys must go once nothing under it fails. Sign-off's slack row also stands
# for its own checks.
foreach key [lsort -unique [lmap entry $results {lindex $entry 0}]] {
  set row "flow_checks/$level/$key"
  if {$key in {slack unreadable} || $row ni $pending} {
    continue
  }
  set missed 0
  foreach entry $results {
    if {[lindex $entry 0] eq $key && [lindex $entry 2] > 0} {
      set missed 1
    }
  }
  if {!$missed} {
    puts "FAIL $level $key: nothing fails, so the pending row $row must go"
    incr failures
  }
}

if {$failures > 0} {
  puts "flow_checks: $level has $failures unlisted misses"
  exit 1
}
puts "flow_checks: $level passes or every miss is pending"
