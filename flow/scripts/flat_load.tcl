# LIBRARIES
# One corner per session, so that every arc is taken from that corner's tables.
foreach liberty $::env(FLAT_LIBERTY) {
  read_liberty $liberty
}

# NETLISTS
read_verilog $::env(PORT_VERILOG)
read_verilog $::env(TOP_VERILOG)
link_design evreux_csirx

set partitions [lmap cell [get_cells -filter "ref_name == csirx_port" *] {get_full_name $cell}]
if {[llength $partitions] == 0} {
  error "no instance of csirx_port in evreux_csirx"
}

# PARASITICS
# Both SPEFs must be scaled to this session's corner, as the reports' rules write them, since the
# extraction itself is nominal.
proc corner_note {spef} {
  set channel [open $spef]
  gets $channel
  gets $channel note
  close $channel
  if {![string match "// $::env(FLAT_CORNER) corner: capacitance * times *" $note]} {
    error "$spef is not scaled to the $::env(FLAT_CORNER) corner"
  }
  return [string range $note 3 end]
}
set spef_notes [list [corner_note $::env(TOP_SPEF)] [corner_note $::env(PORT_SPEF)]]

# Each copy of the partition takes the partition's extraction under its own instance name. The
# antenna diodes are physical cells that the routed netlists leave out, so the extraction names
# their pins and the reader warns. Those warnings are counted; any other one stops the session.
set spef_diode_pins 0
proc read_parasitics {args} {
  upvar #0 spef_diode_pins diode_pins
  with_output_to_variable text [list read_spef {*}$args]
  foreach line [split $text \n] {
    if {[string trim $line] eq "" || [string match "read *" $line] || [string match {\[INFO *} $line]} {
      continue
    }
    if {[regexp {STA-16(47|54)\].* has no (pin|node) (\S+):A\.$} $line -> code kind pin]
        && [regexp {^(ANTENNA_[0-9]+|\S+diode)$} $pin]} {
      if {$kind eq "pin"} {
        incr diode_pins
      }
      continue
    }
    error "read_spef $args: $line"
  }
}
read_parasitics $::env(TOP_SPEF)
foreach partition $partitions {
  read_parasitics -path $partition $::env(PORT_SPEF)
}

# CONSTRAINTS
# The top's port budgets count from the registers' mean clock arrival, which the constraints'
# helper measures only once it is told that the tree stands.
set clock_tree_built 1
read_sdc $::env(TOP_SDC)
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

puts [format "flat %s %s: %d cells, partitions %s, %d antenna diode pins without a cell" $::env(FLAT_MODE) \
  $::env(FLAT_CORNER) [llength [get_cells -hierarchical *]] [join $partitions { }] $spef_diode_pins]
puts "flat parasitics: top [lindex $spef_notes 0], partition [lindex $spef_notes 1]"
