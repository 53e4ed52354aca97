# SLOW-CORNER WIRES
# Sign-off extracts the slow corner with the kit's nominal rules and 1.12 times their
# capacitance. The estimates take the same factor at the slow corner, so that repair sees the
# delays that sign-off will measure. Each line of the platform's wire table is read again with
# its capacitance scaled.
set max_capacitance_scale 1.12
set rc_file [open $::env(PLATFORM_DIR)/setRC.tcl]
set rc_lines [split [read $rc_file] "\n"]
close $rc_file
set scaled 0
foreach line $rc_lines {
  if {![regexp {^\s*(set_layer_rc|set_wire_rc)\s+(.*)$} $line -> command arguments]} {
    continue
  }
  if {![regexp -- {-capacitance\s+(\S+)} $arguments -> capacitance]} {
    continue
  }
  regsub -- {-capacitance\s+\S+} $arguments "-capacitance [expr {$capacitance * $max_capacitance_scale}]" arguments
  $command {*}$arguments -corner slow
  incr scaled
}
if {$scaled == 0} {
  error "slow_rc: no wire capacitance found in $::env(PLATFORM_DIR)/setRC.tcl"
}
puts "slow_rc: $scaled wire tables scaled by $max_capacitance_scale at the slow corner"
