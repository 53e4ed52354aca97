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

set table_file [file join $::env(REPORT_DIR) ports_$session.tsv]
set table [open $table_file w]
puts $table [join {group direction ports setup_ns hold_ns} \t]
dict for {group entry} $members {
  lassign $entry direction ports
  set setup [worst $direction $ports max]
  set hold [worst $direction $ports min]
  puts $table [join [list $group $direction [llength $ports] $setup $hold] \t]
  puts [format "handoff_ports %s: %-9s %-6s %4d ports, setup %s, hold %s" $session $group $direction \
    [llength $ports] $setup $hold]
}
close $table
