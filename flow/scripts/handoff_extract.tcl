source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc

# VIA RESISTANCE
# The platform's wire table gives every cut its resistance in kilohms, which the extraction reads
# as ohms, so the cuts take their resistance from the technology LEF again before extracting.
set lef_file [open $::env(TECH_LEF)]
set layer ""
set cut 0
set restored 0
foreach line [split [read $lef_file] "\n"] {
  if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
    set layer $name
    set cut 0
  } elseif {$layer ne "" && [regexp {^\s*TYPE\s+CUT\s*;} $line]} {
    set cut 1
  } elseif {$cut && [regexp {^\s*RESISTANCE\s+([0-9.]+)\s*;} $line -> ohms]} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
    incr restored
    set cut 0
  } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $layer} {
    set layer ""
    set cut 0
  }
}
close $lef_file
if {$restored == 0} {
  error "handoff_extract: no cut resistance found in $::env(TECH_LEF)"
}

# TYPICAL WIRES
# The kit's extraction rules are nominal, and the slow and fast corners are scaled from this SPEF.
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(HANDOFF_SPEF)
write_spef $spef
puts "handoff_extract: [file tail $::env(RCX_RULES)], $restored cut layers from the LEF, [file size $spef] bytes"
