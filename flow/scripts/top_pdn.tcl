# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Power runs on TopMetal2, whose straps become the block's supply pins. The top's own cells sit
# in the strip and reach it through Metal1 rails and TopMetal1 straps; the partitions' TopMetal1
# pins keep TopMetal1 straps off them. The TopMetal1 pairs repeat six times per partition
# pitch (796.8 um), so that one pair runs up each channel between partitions and joins the
# TopMetal2 straps over the partitions to those over the strip. The TopMetal2 straps are 6 um
# wide and 24 um apart, over the 5 um that the kit asks between wide straps running together.
# Their offset puts the first strap over the two rows of port buffers under the partitions. With
# none there, the pairs in the channels got two 2 um TopMetal2 pieces of their own, 2 um apart,
# and a strap that touched only the top edge of the partitions' TopMetal1 pins got no vias.
define_pdn_grid -name core_grid -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core_grid -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core_grid -layer TopMetal1 -width 4.0 -spacing 4.0 -pitch 132.8 -offset 65.94
add_pdn_stripe -grid core_grid -layer TopMetal2 -width 6.0 -pitch 60.0 -offset 8.0

# The pairs above fall on no channel between partitions, and without a TopMetal1 pair there the
# TopMetal2 straps over the partitions form a grid of their own, which the final power check
# finds cut off. One more pair runs up the middle of each of the three channels, 3.9 um from the
# partitions on either side, and on through the gaps between the SRAM columns above them.
add_pdn_stripe -grid core_grid -layer TopMetal1 -width 4.0 -spacing 4.0 -pitch 796.8 -offset 796.34 \
  -number_of_straps 3
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}
add_pdn_connect -grid core_grid -layers {TopMetal1 TopMetal2}

# The short rows at the core's east edge meet no TopMetal1 strap. A Metal2 pair up the middle of
# their column joins their rails to those of the whole rows, which reach the straps.
set block [ord::get_db_block]
set core [$block getCoreArea]
set edge_x0 [$core xMax]
foreach row [$block getRows] {
  if {[string match ROW_*_east [$row getName]]} {
    set edge_x0 [expr {min($edge_x0, [[$row getBBox] xMin])}]
  }
}
if {$edge_x0 == [$core xMax]} {
  error "top_pdn: no short rows at the east edge"
}
set edge_width 1.0
set edge_spacing 2.0
set edge_center [ord::dbu_to_microns [expr {([$core xMax] + $edge_x0) / 2 - [$core xMin]}]]
add_pdn_stripe -grid core_grid -layer Metal2 -width $edge_width -spacing $edge_spacing -pitch 100.0 \
  -offset [expr {$edge_center - ($edge_width + $edge_spacing) / 2}] -number_of_straps 1
add_pdn_connect -grid core_grid -layers {Metal1 Metal2}

# SRAM GRID
# As in the partition: Metal5 straps cross the SRAMs' Metal4 supply stripes and reach the
# TopMetal1 straps above. Here they run at half the partition's density, three pairs over each
# SRAM, because Metal5 over the bank rows carries much of the strip's horizontal wiring. The
# offset keeps every VDD strap clear of the VDD! and VDDARRAY! ends and puts one on each.
define_pdn_grid -name sram_grid -macro -cells {^RM_IHPSG13_} -voltage_domains CORE
add_pdn_stripe -grid sram_grid -layer Metal5 -width 3.0 -pitch 36.0 -offset 5.5
add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}

# PARTITION GRID
# The partitions bring their grid up to TopMetal1 pins, which the TopMetal2 straps cross.
define_pdn_grid -name partition_grid -macro -cells {^csirx_port$} -voltage_domains CORE
add_pdn_connect -grid partition_grid -layers {TopMetal1 TopMetal2}
