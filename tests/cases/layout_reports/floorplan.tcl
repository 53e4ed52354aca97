# NETLIST
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef
set cases [file dirname [info script]]
read_verilog $cases/csirx_port.v
read_verilog $cases/evreux_csirx.v
link_design evreux_csirx
write_db $::env(TEST_RESULTS)/1_synth.odb

# FLOORPLAN
# The same netlist on a 1 mm2 die, with a fill and an antenna cell that the cell area leaves out.
initialize_floorplan -die_area {0 0 1000 1000} -core_area {10 10.08 990 990.36} -site CoreSite
set block [ord::get_db_block]
foreach {master name} {sg13g2_fill_2 fill_0 sg13g2_antennanp antenna_0} {
  odb::dbInst_create $block [[ord::get_db] findMaster $master] $name
}
write_db $::env(TEST_RESULTS)/3_place.odb
write_db $::env(TEST_RESULTS)/6_final.odb
