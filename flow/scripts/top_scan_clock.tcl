# SCAN CLOCK
# In the functional mode scan_clk is a data net into both clock muxes and the partitions, which
# repair after placement buffers and splits, although no functional path runs through it. In one
# run the setup repair put an inverter pair of 1.3 ns in front of the core clock mux, and in
# another the load and slew repair put a buffer of 0.78 ns there, so that in shift the top's
# registers were clocked that much behind the partitions and the AXI registers. The shift hold
# repair that followed broke the setup of the PHY enable outputs. Both muxes therefore take
# scan_clk from the net of its port buffer, as the AXI tree's delay line assumes, and every net
# behind that buffer is kept from repair, as the tree's repair hook later keeps the port's own net.
set block [ord::get_db_block]
set port_net [[$block findBTerm scan_clk] getNet]
set pending {}
foreach iterm [$port_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend pending [$iterm getInst]
  }
}
set kept {}
while {[llength $pending] > 0} {
  set inst [lindex $pending 0]
  set pending [lrange $pending 1 end]
  if {![regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst getFirstOutput] getNet]
  if {$net eq "NULL" || [lsearch -exact $kept [$net getName]] >= 0} {
    continue
  }
  lappend kept [$net getName]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend pending [$iterm getInst]
    }
  }
}
if {[llength $kept] == 0} {
  error "top_scan_clock: scan_clk has no port buffer"
}

# MUX INPUTS
set root [$block findNet [lindex $kept 0]]
set moved 0
foreach name {u_core_clock_mux.u_mux u_axi_clock_mux.u_mux} {
  set mux [$block findInst $name]
  if {$mux eq "NULL"} {
    error "top_scan_clock: no clock mux $name"
  }
  foreach iterm [$mux getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [lsearch -exact $kept [$net getName]] <= 0} {
      continue
    }
    $iterm disconnect
    $iterm connect $root
    incr moved
    puts "top_scan_clock: $name/[[$iterm getMTerm] getName] moved from [$net getName] to [$root getName]"
  }
}

# A repair buffer that drove only a mux is left without a load and goes.
foreach name [lrange $kept 1 end] {
  set net [$block findNet $name]
  if {[llength [$net getITerms]] == 1} {
    set buffer [[lindex [$net getITerms] 0] getInst]
    set kept [lsearch -all -inline -not -exact $kept $name]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
  }
}
set_dont_touch [get_nets $kept]
puts "top_scan_clock: $moved clock mux inputs moved to [$root getName], [llength $kept] scan_clk nets kept from repair"
