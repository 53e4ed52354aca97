source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_eco_start.odb 6_0_eco_start.sdc
set block [ord::get_db_block]
set tie_fanout 8                        ;# the kit's Liberty limit on every output

# Names in the database keep the escapes of the netlist, such as error_q\[0\].
proc plain_name {object} {
  return [string map {\\ {}} [$object getName]]
}

proc input_pins {inst} {
  return [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# TIE CELLS
# Every tie cell of the layout with its net and the pins that the net holds.
set ties {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ni {sg13g2_tielo sg13g2_tiehi}} {
    continue
  }
  set output [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
  set net [$output getNet]
  if {$net eq "NULL"} {
    continue
  }
  lappend ties [list $inst $master $net]
}
puts "eco_error_interrupt: [llength $ties] tie cells"

# GATES
# For each port, the gate of the interrupt tree that takes ERROR_FLAGS bit 0 is the one load of
# the flag's net whose inputs are all error flags of that port. Its output must drive exactly one
# pin, the next gate of the same tree. Low is the non-controlling value of a NOR or OR input.
set edits {}
set port_nets {}
foreach port {0 1 2 3} {
  set flag_name "u_core_regs.u_port_status$port.error_q\[0\]"
  set flag_net [$block findNet $flag_name]
  if {$flag_net eq "NULL"} {
    error "eco_error_interrupt: no net $flag_name"
  }
  set found {}
  foreach iterm [$flag_net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || [[$inst getMaster] isSequential]} {
      continue
    }
    set flags 0
    set pins [input_pins $inst]
    foreach pin $pins {
      set net [$pin getNet]
      if {$net ne "NULL" && [regexp "^u_core_regs\\.u_port_status$port\\.error_q\\\[\\d+\\\]\$" [plain_name $net]]} {
        incr flags
      }
    }
    if {$flags == [llength $pins]} {
      lappend found $iterm
    }
  }
  if {[llength $found] != 1} {
    error "eco_error_interrupt: port $port, [llength $found] gates take only error flags and bit 0"
  }
  set pin [lindex $found 0]
  set gate [$pin getInst]
  set master [[$gate getMaster] getName]
  if {![regexp {^sg13g2_n?or\d+_\d+$} $master]} {
    error "eco_error_interrupt: port $port, [$gate getName] is a $master, not a NOR or OR"
  }
  set output [lindex [lmap iterm [$gate getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
  set loads [lmap iterm [[$output getNet] getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $loads] != 1 || [llength [[$output getNet] getBTerms]] != 0} {
    error "eco_error_interrupt: port $port, [$gate getName] drives [llength $loads] pins, not one"
  }
  set next [[lindex $loads 0] getInst]

  # The tie-low cells that hold fewer pins than the fanout limit, nearest first. ECO_TIE_RANKS
  # gives the place in that order of the one that each port takes.
  lassign [center $gate] x y
  set candidates {}
  foreach tie $ties {
    lassign $tie inst tie_master net
    if {$tie_master ne "sg13g2_tielo"} {
      continue
    }
    set held [llength [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]]
    if {$held >= $tie_fanout} {
      continue
    }
    lassign [center $inst] tie_x tie_y
    set distance [expr {abs($tie_x - $x) + abs($tie_y - $y)}]
    lappend candidates [list $distance $inst $net $held]
  }
  set rank [lindex $::env(ECO_TIE_RANKS) $port]
  if {$rank eq "" || $rank >= [llength $candidates]} {
    error "eco_error_interrupt: port $port, no tie-low cell of rank '$rank' among [llength $candidates]"
  }
  lassign [lindex [lsort -integer -index 0 $candidates] $rank] distance tie tie_net held
  puts [format "eco_error_interrupt: port %d, %s (%s) pin %s at (%.2f, %.2f) um feeds %s (%s); tie %s, net %s, %d pins held, %.1f um away" \
    $port [$gate getName] $master [[$pin getMTerm] getName] [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] \
    [$next getName] [[$next getMaster] getName] [$tie getName] [plain_name $tie_net] $held [ord::dbu_to_microns $distance]]
  lappend edits [list $port $pin $flag_net $tie_net]
  dict set port_nets $flag_net $port
  dict set port_nets $tie_net $port
}

# EDITS AND ROUTING
# Each pin moves from bit 0's net to the tie net, once the incremental global route is open so
# that it sees both nets change. No cell is added, removed, moved or resized. Both nets of each
# edit lose their wires and are routed again. The layers above Metal4 must stay as they are.
# Global routing keeps the new routes on Metal2 and Metal3, since every wire is under 200 um long,
# and the detailed router reaches one layer beyond its guides at most. With Metal4 in the guides,
# it took a 4 um jog on Metal5. The detailed router takes its top layer from the same setting and
# would route every net above it anew, so the flow's range is set back before it runs. The fill
# cells stay unless the router fails with them.
set_routing_layers -signal Metal2-Metal3
global_route -start_incremental
set changed {}
foreach edit $edits {
  lassign $edit port pin flag_net tie_net
  $pin disconnect
  $pin connect $tie_net
  lappend changed $flag_net $tie_net
}
if {[llength [lsort -unique $changed]] != 8} {
  error "eco_error_interrupt: [llength [lsort -unique $changed]] nets changed, not 8"
}
foreach net $changed {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set drc_report $::env(REPORTS_DIR)/6_0_eco_drc.rpt
close [open $drc_report w]
detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1
if {![design_is_routed]} {
  error "eco_error_interrupt: nets left unrouted"
}
if {[file size $drc_report] > 0} {
  error "eco_error_interrupt: router DRC violations left in $drc_report"
}

# LAYERS
# Each changed net's wires and vias by layer, and none above Metal4. The router can leave its
# guides where they are blocked, which under the bank SRAMs, whose BIST ties run up Metal4, took a
# tie net to Metal5. A trial run (ECO_TRIAL = 1) names the ports whose nets reach above Metal4 and
# writes nothing, so that the next trial gives them their next tie.
set top_level [[[ord::get_db_tech] findLayer Metal4] getRoutingLevel]
set high_ports {}
foreach net $changed {
  set layers {}
  set decoder [odb::dbWireDecoder]
  $decoder begin [$net getWire]
  for {set op [$decoder next]} {$op != $odb::dbWireDecoder_END_DECODE} {set op [$decoder next]} {
    if {$op == $odb::dbWireDecoder_TECH_VIA} {
      set via [$decoder getTechVia]
      lappend layers [[$via getBottomLayer] getName] [[$via getTopLayer] getName]
    } elseif {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
        $odb::dbWireDecoder_POINT]} {
      lappend layers [[$decoder getLayer] getName]
    }
  }
  set layers [lsort -unique $layers]
  set high [lmap layer $layers {
    expr {[[[ord::get_db_tech] findLayer $layer] getRoutingLevel] > $top_level ? $layer : [continue]}
  }]
  puts "eco_error_interrupt: net [plain_name $net] on [join $layers {, }]"
  if {[llength $high] > 0} {
    lappend high_ports [dict get $port_nets $net]
  }
}
set high_ports [lsort -unique $high_ports]
if {$::env(ECO_TRIAL)} {
  puts "eco_error_interrupt: ports above Metal4: [join $high_ports { }]"
  exit
}
if {[llength $high_ports] > 0} {
  error "eco_error_interrupt: nets of ports [join $high_ports {, }] reach above Metal4"
}

set antenna_nets 0
foreach net $changed {
  if {[check_antennas -net [$net getName]] > 0} {
    incr antenna_nets
  }
}
if {$antenna_nets > 0} {
  error "eco_error_interrupt: $antenna_nets changed nets break the antenna rules"
}

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/6_0_eco_start.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
