# SCAN CLOCK
# In the functional mode scan_clk is a data net into both clock muxes and the partitions, and the
# setup repair after placement splits it, although no functional path runs through it. In one
# run it put an inverter pair of 1.3 ns in front of the core clock mux and one partition, so that
# in shift the top's registers were clocked that much behind the other partitions, and the shift
# hold repair that followed broke the setup of the PHY enable outputs. Once repair_design has
# buffered the net for its loads and slews, every net behind the port buffer is kept from repair,
# as the tree's repair hook later keeps the port's own net.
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
set_dont_touch [get_nets $kept]
puts "top_scan_clock: [llength $kept] scan_clk nets behind the port buffer kept from repair"
