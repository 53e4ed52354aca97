# SLOW-CORNER WIRES
# Sign-off extracts the slow corner with the kit's nominal rules and 1.12 times their
# capacitance. The estimates take the same factor at the slow corner, so that repair sees the
# delays and loads that sign-off will measure. The level's wire table is read again with every
# capacitance scaled and set for the slow corner alone.
set max_capacitance_scale 1.12
set rc_file [expr {[info exists ::env(LAYER_PARASITICS_FILE)] && $::env(LAYER_PARASITICS_FILE) ne "" ?
  $::env(LAYER_PARASITICS_FILE) : "$::env(PLATFORM_DIR)/setRC.tcl"}]
set ::slow_rc_scale $max_capacitance_scale
set ::slow_rc_count 0
foreach command {set_layer_rc set_wire_rc} {
  rename $command slow_rc_$command
  proc $command {args} [format {
    set index [lsearch -exact $args -capacitance]
    if {$index >= 0} {
      lset args [expr {$index + 1}] [expr {[lindex $args [expr {$index + 1}]] * $::slow_rc_scale}]
      incr ::slow_rc_count
    }
    slow_rc_%s {*}$args -corner slow
  } $command]
}
set failed [catch {source $rc_file} message]
foreach command {set_layer_rc set_wire_rc} {
  rename $command ""
  rename slow_rc_$command $command
}
if {$failed} {
  error "slow_rc: $rc_file: $message"
}
if {$::slow_rc_count == 0} {
  error "slow_rc: no wire capacitance found in $rc_file"
}
puts "slow_rc: $::slow_rc_count wire tables of [file tail $rc_file] scaled by $max_capacitance_scale at the slow corner"
