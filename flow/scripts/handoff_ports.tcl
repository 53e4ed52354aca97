source [file join [file dirname [info script]] flat_load.tcl]

set session "$::env(FLAT_MODE)_$::env(FLAT_CORNER)"

# INTERFACES
# Every data port of the block falls in exactly one group. The clocks, scan_mode and scan_en are
# left out, since the clocks start paths of their own and the two scan ports are held by case
# analysis in both modes.
set groups {
  ppi_in      input  {phy*_lane*_rx_*}
  phy_out     output {phy*_lane*_enable}
  dsp_in      input  {dsp_req_valid dsp_req_addr* dsp_rsp_ready}
  dsp_out     output {dsp_req_ready dsp_rsp_valid dsp_rsp_data*}
  axi_in      input  {s_axi_*}
  axi_out     output {s_axi_* irq}
  resets      input  {core_rst_n axi_rst_n}
  scan_in     input  {scan_in*}
  scan_out    output {scan_out*}
}
set left_out {core_clk axi_clk scan_clk phy*_lane*_byte_clk scan_mode scan_en}

set grouped {}
foreach {group direction patterns} $groups {
  set ports [get_ports -quiet $patterns]
  set ports [lsearch -all -inline -not -exact [lmap port $ports {
    expr {[get_property $port direction] eq $direction ? [get_full_name $port] : ""}
  }] ""]
  if {[llength $ports] == 0} {
    error "handoff_ports: no $direction port in $group ($patterns)"
  }
  foreach port $ports {
    if {[dict exists $grouped $port]} {
      error "handoff_ports: $port is in [dict get $grouped $port] and $group"
    }
    dict set grouped $port $group
  }
  dict set members $group [list $direction $ports]
}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {![dict exists $grouped $name] && [lsearch -exact [lmap pattern $left_out {string match $pattern $name}] 1] < 0} {
    error "handoff_ports: port $name is in no group"
  }
}

# WORST SLACK
# The worst setup and hold slack of the paths that start at a group's inputs or end at its
# outputs, with the number of ports on such paths.
proc worst {direction ports delay} {
  set side [expr {$direction eq "input" ? "-from" : "-to"}]
  set paths [find_timing_paths $side [get_ports $ports] -path_delay $delay -sort_by_slack \
    -group_path_count 1 -endpoint_path_count 1]
  if {[llength $paths] == 0} {
    return none
  }
  return [format %.3f [tcl::mathfunc::min {*}[lmap path $paths {get_property $path slack}]]]
}

# BOUNDARY REGISTERS
# The registers that a group's inputs reach or that drive its outputs on timed paths, with their
# clocks and the late arrival of their clock edge, which is the latency that the other side
# balances to.
set clock_pins {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  dict set clock_pins [get_full_name [get_cells -of_objects $pin]] $pin
}
proc boundary {direction ports} {
  upvar #0 clock_pins clock_pins
  if {$direction eq "input"} {
    set paths [find_timing_paths -from [get_ports $ports] -path_delay max -group_path_count 1000000 -endpoint_path_count 1]
    set pins [lmap path $paths {get_property $path endpoint}]
  } else {
    set paths [find_timing_paths -to [get_ports $ports] -path_delay max -group_path_count 1000000 -endpoint_path_count 1]
    set pins [lmap path $paths {get_property $path startpoint}]
  }
  set registers {}
  foreach pin $pins {
    set cells [get_cells -quiet -of_objects $pin]
    if {[llength $cells] == 1 && [dict exists $clock_pins [get_full_name $cells]]} {
      dict set registers [get_full_name $cells] [dict get $clock_pins [get_full_name $cells]]
    }
  }
  set clocks {}
  set arrivals {}
  dict for {name pin} $registers {
    foreach clock [get_property $pin clocks] {
      dict set clocks [get_name $clock] 1
    }
    lappend arrivals [get_property $pin arrival_max_rise]
  }
  if {[llength $arrivals] == 0} {
    return [list 0 none none none]
  }
  set names [lsort -dictionary [dict keys $clocks]]
  set named [expr {[llength $names] > 2 ? "[llength $names] clocks" : [join $names ,]}]
  return [list [dict size $registers] $named [format %.3f [tcl::mathfunc::min {*}$arrivals]] \
    [format %.3f [tcl::mathfunc::max {*}$arrivals]]]
}

set table_file [file join $::env(REPORT_DIR) ports_$session.tsv]
set table [open $table_file w]
puts $table [join {group direction ports setup_ns hold_ns registers clocks latency_min_ns latency_max_ns} \t]
dict for {group entry} $members {
  lassign $entry direction ports
  set setup [worst $direction $ports max]
  set hold [worst $direction $ports min]
  set registers [boundary $direction $ports]
  puts $table [join [list $group $direction [llength $ports] $setup $hold {*}$registers] \t]
  puts [format "handoff_ports %s: %-9s %-6s %4d ports, setup %s, hold %s, registers %s" $session $group $direction \
    [llength $ports] $setup $hold $registers]
}

# PORT REFERENCES
# The register at the clock's mean arrival from which the port budgets count.
foreach clock [get_clocks -quiet {core_clk axi_clk scan_clk}] {
  set words [at_mean_arrival [get_name $clock]]
  if {[llength $words] != 4} {
    error "handoff_ports: no reference register for [get_name $clock]"
  }
  set pin [lindex $words 3]
  puts $table [join [list reference:[get_name $clock] - - - - [get_full_name $pin] [get_name $clock] \
    [format %.3f [get_property $pin arrival_max_rise]] [format %.3f [get_property $pin arrival_max_rise]]] \t]
}
close $table
