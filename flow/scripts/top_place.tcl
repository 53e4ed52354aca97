source [file join [file dirname [info script]] macro_registers.tcl]

# SCAN ENABLE TREE
# The scan stitch gives scan_en a buffer tree of fanout 8. Setup repair after placement removes
# buffers where it rebuilds paths, and in one run it took the upper levels of this tree and
# rebuilt them as inverter pairs with ten loads on a net. scan_en is held by case analysis in
# both modes, so the tree carries no timing, and repair leaves it alone.
set block [ord::get_db_block]
set pending [list [[$block findBTerm scan_en] getNet]]
set tree_nets {}
set tree_buffers {}
while {[llength $pending] > 0} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  lappend tree_nets [$net getName]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match scan_en_buffer_* [$inst getName]]} {
      lappend tree_buffers [$inst getName]
      lappend pending [[$inst findITerm X] getNet]
    }
  }
}
if {[llength $tree_buffers] == 0} {
  error "top_place: scan_en drives no buffer tree"
}
set_dont_touch [get_nets $tree_nets]
set_dont_touch [get_cells $tree_buffers]
puts "top_place: scan_en tree of [llength $tree_buffers] buffers kept from repair"

# CORE RESET
# The core reset's release clears some 5,000 registers along the strip. Left to repair, it became
# one chain of about 40 buffers and 6 ns across the strip, so it gets a planned tree on the final
# placement.
source [file join [file dirname [info script]] core_reset_tree.tcl]
