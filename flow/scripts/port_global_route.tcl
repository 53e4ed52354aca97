source [file join [file dirname [info script]] dont_use.tcl]

# SIDE GAPS OF THE SRAM STACK
# Every signal that passes the stack runs up a side gap, since the SRAMs obstruct Metal1 to Metal4
# over their whole area. The gaps hold no rows, so no pin access needs the Metal2 tracks that the
# floorplan's adjustment keeps free. Metal2 gets a lower adjustment over the stack's height and the
# mouths of the gaps, which also takes in the short pin channel between the SRAMs, and a region
# adjustment over the other rows restores the floorplan's share there. A region adjustment takes
# its share of what the layer's adjustment left.
set gap_adjustment 0.3
set row_adjustment 0.65
set mouth 30.0                          ;# rows above and below the stack that feed the gaps, in um
set block [ord::get_db_block]
set stack_y0 {}
set stack_y1 {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend stack_y0 [[$inst getBBox] yMin]
    lappend stack_y1 [[$inst getBBox] yMax]
  }
}
set die [$block getDieArea]
set die_x1 [ord::dbu_to_microns [$die xMax]]
set die_y1 [ord::dbu_to_microns [$die yMax]]
set y0 [expr {[ord::dbu_to_microns [tcl::mathfunc::min {*}$stack_y0]] - $mouth}]
set y1 [expr {min([ord::dbu_to_microns [tcl::mathfunc::max {*}$stack_y1]] + $mouth, $die_y1)}]

set_global_routing_layer_adjustment Metal2 $gap_adjustment
set row_regions [list [list 0 0 $die_x1 $y0]]
if {$y1 < $die_y1} {
  lappend row_regions [list 0 $y1 $die_x1 $die_y1]
}
foreach region $row_regions {
  set_global_routing_region_adjustment $region -layer Metal2 -adjustment [expr {1.0 - (1.0 - $row_adjustment) / (1.0 - $gap_adjustment)}]
}
puts "port_global_route: Metal2 adjustment $gap_adjustment beside the stack ($y0 to $y1 um), $row_adjustment over the rows"

# The repairs after global routing estimate the slow corner as sign-off extracts it.
source [file join [file dirname [info script]] slow_rc.tcl]
if {[info exists ::env(REPAIR_SETUP_MARGIN)]} {
  set ::env(SETUP_SLACK_MARGIN) $::env(REPAIR_SETUP_MARGIN)
}
