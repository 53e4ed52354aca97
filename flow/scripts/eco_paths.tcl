# LIBRARIES
# One corner per session, the partitions as their timing view of that corner.
foreach liberty [concat $::env(FLAT_LIBERTY) $::env(VIEW_LIBERTY)] {
  read_liberty $liberty
}

# DESIGN
read_verilog $::env(TOP_VERILOG)
link_design evreux_csirx
read_spef $::env(TOP_SPEF)
set clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]

# PATHS OF THE ERROR INTERRUPT
# Setup and hold from each port's error flags to the irq register and to the AXI read data
# register, and from bit 0 alone.
set irq [get_pins u_axi_regs.irq_q*/D]
set read_data [get_pins u_axi_regs.rdata_q*/D]
if {[llength $irq] != 1 || [llength $read_data] != 32} {
  error "eco_paths: [llength $irq] irq and [llength $read_data] read data register inputs"
}
puts [format "%-6s %-10s %-10s %10s %10s" port from to setup hold]
foreach port {0 1 2 3} {
  set flags [get_pins "u_core_regs.u_port_status$port.error_q*/CLK"]
  set bit0 [get_pins "u_core_regs.u_port_status$port.error_q\\\[0\\\]*/CLK"]
  if {[llength $flags] != 12 || [llength $bit0] != 1} {
    error "eco_paths: port $port, [llength $flags] error flag registers and [llength $bit0] for bit 0"
  }
  foreach {from_name from} [list flags $flags bit0 $bit0] {
    foreach {to_name to} [list irq $irq read_data $read_data] {
      set row [format "%-6s %-10s %-10s" $port $from_name $to_name]
      foreach delay {max min} {
        set path [find_timing_paths -from $from -to $to -path_delay $delay -sort_by_slack -group_path_count 1]
        if {[llength $path] > 0} {
          append row [format " %10.3f" [get_property [lindex $path 0] slack]]
        } else {
          append row [format " %10s" none]
        }
      }
      puts $row
    }
  }
}
