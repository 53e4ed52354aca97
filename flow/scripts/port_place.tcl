# DENSITY BOUNDS
# The floorplan's soft blockages over the channel and the north rows bound global placement only.
# They go now, since a DEF cannot hold a blockage that is both soft and partial.
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage isSoft]} {
    odb::dbBlockage_destroy $blockage
  }
}

source [file join [file dirname [info script]] macro_registers.tcl]

# PARTITION RESET
# The reset stage's bypass mux clears some 1,500 registers on both sides of the SRAM stack. Left
# to placement and repair, it became a chain of small buffers about 25 deep, so it gets a planned
# tree once the read registers stand at their SRAM pins.
source [file join [file dirname [info script]] port_reset_tree.tcl]
