source [file join [file dirname [info script]] flat_load.tcl]

set corner $::env(FLAT_CORNER)
set max_delay $::env(GRAY_MAX_DELAY)
set max_skew $::env(GRAY_MAX_SKEW)
set bus_count $::env(GRAY_BUS_COUNT)
set bus_width $::env(GRAY_BUS_WIDTH)

# BUSES
# Every write and read pointer register of every lane buffer in every copy, by name.
set buses {}
foreach copy $partitions {
  foreach cell [get_cells -quiet $copy/u_lane_rx*.u_buffer.*_gray_q*] {
    set name [get_full_name $cell]
    if {![regexp {/u_lane_rx(\d+)\.u_buffer\.(write|read)_gray_q\[(\d+)\]} $name -> lane bus bit]} {
      error "gray bus: no lane, bus and bit in $name"
    }
    if {[dict exists $buses [list $copy $lane $bus] $bit]} {
      error "gray bus: two registers for bit $bit of $copy lane $lane $bus"
    }
    dict set buses [list $copy $lane $bus] $bit $cell
  }
}
if {[dict size $buses] != $bus_count} {
  error "gray bus: found [dict size $buses] pointer buses, not $bus_count"
}

# DELAY AND SKEW
# The delay of a bit is its late datapath from the launch register's clock pin to the first
# synchronizer stage, clock latency left out as the bound counts it. The skew of a bus is the
# spread of the late arrivals of both edges of all its bits at the first stages, each counted
# from the launching clock's edge at the block pin, so that clock skew between the launch
# registers counts beside the wires. Late against late keeps the derate of the shared clock tree
# out of the spread.
set rows {}
set failures {}
foreach key [lsort -dictionary [dict keys $buses]] {
  lassign $key copy lane bus
  set bits [dict get $buses $key]
  if {[dict size $bits] != $bus_width} {
    error "gray bus: $copy lane $lane $bus has bits [lsort -integer [dict keys $bits]], not $bus_width"
  }
  set delays {}
  set arrivals {}
  set clocks {}
  for {set bit 0} {$bit < $bus_width} {incr bit} {
    if {![dict exists $bits $bit]} {
      error "gray bus: $copy lane $lane $bus has no bit $bit"
    }
    set launch [get_pins [get_full_name [dict get $bits $bit]]/CLK]
    set capture [get_pins -quiet "$copy/u_lane_rx$lane.u_buffer.u_${bus}_gray_sync.meta_q\[$bit\]*/D"]
    if {[llength $capture] != 1} {
      error "gray bus: [llength $capture] first stages for bit $bit of $copy lane $lane $bus"
    }
    set path [find_timing_paths -from $launch -to $capture -path_delay max]
    if {[llength $path] != 1} {
      error "gray bus: no timed path from [get_full_name $launch] to [get_full_name $capture]"
    }
    lappend delays [get_property $path arrival]
    lappend clocks [get_name [get_property $path startpoint_clock]]
    foreach edge {rise fall} {
      lappend arrivals [get_property $capture arrival_max_$edge]
    }
  }
  if {[llength [lsort -unique $clocks]] != 1} {
    error "gray bus: $copy lane $lane $bus is launched by [lsort -unique $clocks]"
  }
  set delay [tcl::mathfunc::max {*}$delays]
  set skew [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
  lappend rows [list $copy $lane $bus [lindex $clocks 0] $delay $skew]
  if {$delay > $max_delay} {
    lappend failures [format "%s lane %s %s delay %.3f ns over %.1f" $copy $lane $bus $delay $max_delay]
  }
  if {$skew > $max_skew} {
    lappend failures [format "%s lane %s %s skew %.3f ns over %.1f" $copy $lane $bus $skew $max_skew]
  }
}

# CORNER TABLE
set corner_file [file join $::env(REPORT_DIR) gray_bus_$corner.tsv]
set table [open $corner_file w]
puts $table [join {copy lane bus clock delay_ns skew_ns} \t]
foreach row $rows {
  lassign $row copy lane bus clock delay skew
  puts $table [join [list $copy $lane $bus $clock [format %.3f $delay] [format %.3f $skew]] \t]
}
close $table
foreach failure $failures {
  puts "FAIL $corner $failure"
}
puts [format "gray_bus_report %s: %d buses, worst delay %.3f ns, worst skew %.3f ns: %s" $corner [llength $rows] \
  [tcl::mathfunc::max {*}[lmap row $rows {lindex $row 4}]] [tcl::mathfunc::max {*}[lmap row $rows {lindex $row 5}]] \
  [expr {[llength $failures] ? "FAIL" : "PASS"}]]

# HAND-OFF TABLE
# The session of the last corner joins the corners' tables into one.
set corners $::env(GRAY_CORNERS)
if {$corner eq [lindex $corners end]} {
  set joined {}
  foreach name $corners {
    set file [file join $::env(REPORT_DIR) gray_bus_$name.tsv]
    if {![file exists $file]} {
      error "gray bus: no table of the $name corner ($file)"
    }
    set channel [open $file]
    set lines [lrange [split [string trim [read $channel]] \n] 1 end]
    close $channel
    if {[llength $lines] != $bus_count} {
      error "gray bus: $file holds [llength $lines] buses, not $bus_count"
    }
    foreach line $lines {
      lassign [split $line \t] copy lane bus clock delay skew
      dict set joined [list $copy $lane $bus] clock $clock
      dict set joined [list $copy $lane $bus] $name [list $delay $skew]
    }
  }
  set report_file [file join $::env(REPORT_DIR) gray_bus_report.txt]
  set report [open $report_file w]
  puts $report "Gray pointer buses of evreux_csirx on the routed layout, flat, functional constraints"
  puts $report "top:       $::env(TOP_VERILOG)"
  puts $report "partition: $::env(PORT_VERILOG)"
  puts $report "wires:     each level's extraction with the corner's capacitance factor, in [file dirname $::env(TOP_SPEF)]"
  puts $report "delay: late datapath of the worst bit, launch register clock pin to first synchronizer stage D,"
  puts $report "       clock latency excluded, 5% late derate; limit $max_delay ns"
  puts $report "skew:  spread of the late arrivals of both edges of the five bits at the first stages, counted"
  puts $report "       from the launching clock's edge at the block pin, so launch clock skew counts; limit $max_skew ns"
  puts $report ""
  set header [format "%-8s %-4s %-6s %-20s" copy lane bus launch_clock]
  foreach name $corners {
    append header [format " %10s %9s" ${name}_delay ${name}_skew]
  }
  puts $report "$header result"
  set misses 0
  dict for {key values} $joined {
    lassign $key copy lane bus
    set line [format "%-8s %-4s %-6s %-20s" $copy $lane $bus [dict get $values clock]]
    set result pass
    foreach name $corners {
      if {![dict exists $values $name]} {
        error "gray bus: $copy lane $lane $bus is missing at the $name corner"
      }
      lassign [dict get $values $name] delay skew
      append line [format " %10.3f %9.3f" $delay $skew]
      if {$delay > $max_delay || $skew > $max_skew} {
        set result FAIL
      }
    }
    if {$result eq "FAIL"} {
      incr misses
    }
    puts $report "$line $result"
  }
  puts $report ""
  puts $report [format "%d buses, %d over a limit: %s" [dict size $joined] $misses [expr {$misses ? "FAIL" : "PASS"}]]
  close $report
  puts [exec cat $report_file]
  if {$misses} {
    exit 1
  }
}

exit [expr {[llength $failures] > 0}]
