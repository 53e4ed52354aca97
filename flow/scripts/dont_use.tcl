# DONT-USE CELLS
# The stock floorplan and detailed placement steps and the project's own repair sessions add and
# resize cells without reading the level's dont-use list, so every such session bars it here.
if {![info exists ::env(DONT_USE_CELLS)] || [llength $::env(DONT_USE_CELLS)] == 0} {
  error "dont_use: no DONT_USE_CELLS"
}
set_dont_use $::env(DONT_USE_CELLS)

# SYNTHESIZED CELLS
# Synthesis does not know the layout's list. The floorplan gives each cell on the list the next
# drive strength of the same function, with the same pins. The clock gate with test enable is
# barred from repair but stands in the RTL, behind its wrapper, and stays.
set ::dont_use_instantiated {sg13g2_slgcp_1}

proc swap_dont_use_cells {} {
  set swapped [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[lsearch -exact $::env(DONT_USE_CELLS) $master] < 0 || [lsearch -exact $::dont_use_instantiated $master] >= 0} {
      continue
    }
    if {![regexp {^(.*)_1$} $master -> family]} {
      error "dont_use: no other size of $master for [$inst getName]"
    }
    set target [[ord::get_db] findMaster ${family}_2]
    if {$target eq "NULL" || [lsearch -exact $::env(DONT_USE_CELLS) ${family}_2] >= 0} {
      error "dont_use: no usable ${family}_2 for [$inst getName]"
    }
    $inst swapMaster $target
    dict incr swapped $master
  }
  dict for {master count} $swapped {
    puts "dont_use: $count $master cells of the netlist take the next size"
  }
}
