read_lef $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef
read_lef $::env(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
read_lef $::env(SRAM_LEF)
read_liberty $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $::env(SRAM_LIB)
read_verilog $::env(CASE_DIR)/case.v
link_design csirx_port
initialize_floorplan -die_area {0 0 1000 200} -core_area {2.4 3.78 997.44 196.56} -site CoreSite
source $::env(TRACKS_TCL)

# CELLS
# Placed by hand and left without supply connections or wires.
set block [ord::get_db_block]
set x 10.08
foreach name {launch_reg logic_cell capture_reg} {
  set inst [$block findInst $name]
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu 7.56]
  $inst setPlacementStatus PLACED
  set x [expr {$x + 20.16}]
}

# MACRO
# Off the pin grid, turned, and reaching past the core.
set sram [$block findInst u_fft_array.u_fft0.u_stage2_ram.u_sram]
$sram setOrient R90
$sram setLocation [ord::microns_to_dbu 300.003] [ord::microns_to_dbu 100.0]
$sram setPlacementStatus FIRM

# OPEN WIRE
# A piece of Metal2 beside the inverter's output net that reaches none of its pins.
set net [$block findNet logic_out]
set encoder [odb::dbWireEncoder]
$encoder begin [odb::dbWire_create $net]
$encoder newPath [[ord::get_db_tech] findLayer Metal2] ROUTED
$encoder addPoint [ord::microns_to_dbu 200.16] [ord::microns_to_dbu 200.34]
$encoder addPoint [ord::microns_to_dbu 200.16] [ord::microns_to_dbu 240.24]
$encoder end

write_db $::env(CASE_ODB)
