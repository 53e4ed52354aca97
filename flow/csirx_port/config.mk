FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)

# DESIGN
export PLATFORM = ihp-sg13g2
export DESIGN_NAME = csirx_port
export SYNTH_NETLIST_FILES ?= $(PROJECT_DIR)/build/csirx_port/synth/csirx_port.v
export SDC_FILE ?= $(PROJECT_DIR)/constraints/csirx_port.func.sdc

# LIBRARIES AND CORNERS
# The SRAM views come from the kit, since the platform carries none of the two-port macros.
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
PORT_MACROS = RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_64x32_c2
export ADDITIONAL_LEFS = $(foreach macro,$(PORT_MACROS),$(SRAM_DIR)/lef/$(macro).lef)
export ADDITIONAL_GDS = $(foreach macro,$(PORT_MACROS),$(SRAM_DIR)/gds/$(macro).gds)
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(foreach macro,$(PORT_MACROS),$(SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
	$(foreach macro,$(PORT_MACROS),$(SRAM_DIR)/lib/$(macro)_fast_1p32V_m55C.lib)
export TYP_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
	$(foreach macro,$(PORT_MACROS),$(SRAM_DIR)/lib/$(macro)_typ_1p20V_25C.lib)
export LIB_FILES = $(TYP_LIB_FILES)

# FLOORPLAN
# The die is 777 x 1,194.30 um. The core keeps 2.4 um at the sides for the pins, and its 314 rows
# of 3.78 um start one row up from the south edge. The SRAM stack and its keep-outs take 103 of
# them across the whole width, and the synthesized cells start at 61.9% of the 211 rows left. The
# macros carry their own keep-outs in the floorplan script, which cuts the rows, so the macro
# placer adds no halo of its own.
export DIE_AREA = 0 0 777 1194.30
export CORE_AREA = 2.4 3.78 774.72 1190.70
export MAKE_TRACKS = $(FLOW_DIR)/scripts/tracks.tcl
export FASTROUTE_TCL = $(FLOW_DIR)/scripts/fastroute.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scripts/port_floorplan.tcl
export MACRO_PLACE_HALO = 0 0
export PDN_TCL = $(FLOW_DIR)/scripts/port_pdn.tcl

# PLACEMENT
# Kept from the stock flow: routability-driven global placement, no cell padding (the rows
# already keep clear of the SRAM pins), buffers on the ports, and setup repair of every failing
# endpoint (TNS_END_PERCENT 100).

# Target density follows the netlist: 15% of the room left above its own density.
export PLACE_DENSITY_LB_ADDON = 0.15

# Timing-driven placement. Without it the placer drew FFT 0's stages 7 and 8 into the channel,
# towards the result registers, and left the paths from stage 6 across the stack (-0.044 ns at
# sign-off). The scan enable still gets its buffer tree from the repairs, which sign-off's fanout
# and slew limits hold in both modes.
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1

# Every setup repair after the floorplan keeps 0.2 ns in hand. The incremental global routes
# after the last repair still reroute nets round the crowded side gaps of the SRAM stack, and one
# such detour from the chirp buffer to the stage-2 butterfly grew from 0.07 to 0.19 pF and lost
# 0.5 ns. The repair hooks set it (REPAIR_SETUP_MARGIN), so that the floorplan's own repair stays
# as it was.
export REPAIR_SETUP_MARGIN = 0.2

export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scripts/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scripts/port_place.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/scripts/place_repair.tcl

# Spare cells for metal-only ECOs, about 1% of the routed cells: SPARE_GROUPS groups spread over
# the rows once the cells have their global places, each of the masters and counts in
# SPARE_GROUP_CELLS and their tie cells.
export SPARE_GROUPS = 28
export SPARE_GROUP_CELLS = sg13g2_inv_2 2 sg13g2_buf_4 1 sg13g2_nand2_2 2 sg13g2_nor2_2 1 sg13g2_xor2_1 2 \
	sg13g2_mux2_2 1 sg13g2_sdfrbpq_1 1
export PRE_RESIZE_TCL = $(FLOW_DIR)/scripts/spare_cells.tcl

# CLOCK TREE
# The core tree starts at the partition's core clock mux and takes in the SRAMs and the clock
# gates of the delay lines and the multiplier, whose branches it balances against the free ones.
# Each lane tree starts at its own clock mux, which stands among the lane's registers. IHP's Liberty limits every output to
# a fanout of 8, clock nets included, so a leaf cluster takes at most 8 sinks. CTS_ARGS replaces
# the flow's single CTS variables, so every setting stands in it.
# With clusters of at most 60 um across, the leaves held 4.7 sinks on average and the tree had
# 1,078 buffers. At 100 um it had 792, but more of them large and with longer leaf wires, and
# its clock power rose from 6.77 to 7.27 mW; at 80 um it took 6.41 mW, with less skew than at 60.
export CTS_BUF_LIST = sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16
export CTS_ARGS = -buf_list {$(CTS_BUF_LIST)} -root_buf sg13g2_buf_16 -sink_clustering_size 8 \
	-sink_clustering_max_diameter 80 $(CTS_TOOL_ARGS)
export PRE_CTS_TCL = $(FLOW_DIR)/scripts/cts_clock_cells.tcl

# The stock step repairs timing on the constraints of the placement. Ours reads them again once
# the tree stands, so that the port budgets count from the registers' clock arrival.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/scripts/cts_repair.tcl

# The SRAM data inputs ask 0.88 ns of hold at the slow corner, which the routed wires must not eat.
export HOLD_SLACK_MARGIN = 0.1
export TNS_END_PERCENT = 100

# GLOBAL ROUTE
# Layer adjustments and tracks are those of the floorplan (FASTROUTE_TCL, MAKE_TRACKS). Timing is
# repaired again on the global routes, with the same hold margin, and antennas are repaired here
# while the wires are still cheap to move.
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/scripts/port_global_route.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5

# DETAILED ROUTE
# Fill cells go in before the router, so that it sees them. Decap cells are left out because they
# break the kit's Metal1 spacing rule next to some cells.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
export PRE_DETAIL_ROUTE_TCL = $(FLOW_DIR)/scripts/route_fill.tcl
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5

# FINISH
# The final report extracts the routed wires with the platform's rules, which are the kit's, after
# the cut layers get their resistance back (the views and the layout reports read this extraction).
# No metal density fill is run on the partition yet.
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/scripts/cut_resistance.tcl
