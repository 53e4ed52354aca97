# SUPPLY NETS
# VDDARRAY! is the SRAM cell array's supply and is joined to VDD.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on Metal1 and straps on TopMetal1, which become the partition's supply pins. Metal2 to
# Metal5 carry only the via stacks between them.
define_pdn_grid -name core_grid -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core_grid -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core_grid -layer TopMetal1 -width 4.0 -pitch 60.0 -offset 15.0
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}

# SRAM GRID
# The SRAMs bring VSS! up on Metal4 stripes across their height, VDD! on stripes over the lower
# 47.0 um and VDDARRAY! over the part above 53.4 um. Metal5 straps cross them and reach the
# TopMetal1 straps above. The offset keeps every VDD strap clear of the ends of VDD! and VDDARRAY!
# in both orientations and both macro heights, so that no strap meets a stripe end half way.
define_pdn_grid -name sram_grid -macro -cells {^RM_IHPSG13_} -voltage_domains CORE
add_pdn_stripe -grid sram_grid -layer Metal5 -width 3.0 -pitch 18.0 -offset 5.5
add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}
