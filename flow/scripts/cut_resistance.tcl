# CUT RESISTANCE
# The platform's wire table sets every via's resistance in kilohms, which the extraction reads as
# ohms (0.002 ohm for a Via1 cut). Each cut layer gets its resistance back from the technology LEF
# before any extraction.
set lef_file [open $::env(TECH_LEF)]
set cut_layer ""
set in_cut 0
set restored_cuts 0
foreach line [split [read $lef_file] "\n"] {
  if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
    set cut_layer $name
    set in_cut 0
  } elseif {$cut_layer ne "" && [regexp {^\s*TYPE\s+CUT\s*;} $line]} {
    set in_cut 1
  } elseif {$in_cut && [regexp {^\s*RESISTANCE\s+([0-9.]+)\s*;} $line -> ohms]} {
    [[ord::get_db_tech] findLayer $cut_layer] setResistance $ohms
    incr restored_cuts
    set in_cut 0
  } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $cut_layer} {
    set cut_layer ""
    set in_cut 0
  }
}
close $lef_file
if {$restored_cuts == 0} {
  error "cut_resistance: no cut resistance found in $::env(TECH_LEF)"
}
puts "cut_resistance: $restored_cuts cut layers at their LEF resistance"
