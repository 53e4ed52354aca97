FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)

# DESIGN
export PLATFORM = ihp-sg13g2
export DESIGN_NAME = evreux_csirx
export SYNTH_NETLIST_FILES ?= $(PROJECT_DIR)/build/evreux_csirx/synth/evreux_csirx.v
export SDC_FILE ?= $(PROJECT_DIR)/constraints/evreux_csirx.func.sdc
PORT_VIEWS ?= $(PROJECT_DIR)/build/csirx_port/views

# LIBRARIES AND CORNERS
# The partition enters as the abstract and timing views of its placed layout.
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
TOP_MACROS = RM_IHPSG13_1P_256x64_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach macro,$(TOP_MACROS),$(SRAM_DIR)/lef/$(macro).lef) $(PORT_VIEWS)/csirx_port.lef
export ADDITIONAL_GDS = $(foreach macro,$(TOP_MACROS),$(SRAM_DIR)/gds/$(macro).gds) $(PORT_VIEWS)/csirx_port.gds
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(foreach macro,$(TOP_MACROS),$(SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib) $(PORT_VIEWS)/csirx_port_slow.lib
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
	$(foreach macro,$(TOP_MACROS),$(SRAM_DIR)/lib/$(macro)_fast_1p32V_m55C.lib) $(PORT_VIEWS)/csirx_port_fast.lib
export TYP_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
	$(foreach macro,$(TOP_MACROS),$(SRAM_DIR)/lib/$(macro)_typ_1p20V_25C.lib) $(PORT_VIEWS)/csirx_port_typ.lib
export LIB_FILES = $(TYP_LIB_FILES)

# Wire estimates take the platform's layer values but for Metal5, which carries most of the
# strip's horizontal wiring in dense bundles. Extracted, the routed top has about twice the
# platform's Metal5 capacitance, which the global-route repair would otherwise not see.
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/scripts/top_rc.tcl

# FLOORPLAN
# 3,200 x 2,120.74 um (6.786 mm2): four 777 x 1,194.30 um partitions with 19.80 um channels
# between them and 15.84 um at the west edge, two rows of PHY port buffers under them and a strip
# of 906.96 um above them. The core's 559 rows of 3.78 um start one row up from the south edge.
# Of the 69 rows that the partitions gave up, the strip keeps 45, since with fewer its channels
# overflow horizontally in the route estimate. The macros carry their own keep-outs in the
# floorplan script, which cuts the rows, so the macro placer adds no halo of its own.
export DIE_AREA = 0 0 3200 2120.74
export CORE_AREA = 2.4 3.78 3197.28 2116.80
export MAKE_TRACKS = $(FLOW_DIR)/scripts/tracks.tcl
export FASTROUTE_TCL = $(FLOW_DIR)/scripts/fastroute.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scripts/top_floorplan.tcl
export TAPCELL_TCL = $(FLOW_DIR)/scripts/top_tapcell.tcl
export MACRO_PLACE_HALO = 0 0
export PDN_TCL = $(FLOW_DIR)/scripts/top_pdn.tcl

# PLACEMENT
# Kept from the stock flow: routability-driven global placement, no cell padding and setup
# repair of every failing endpoint (TNS_END_PERCENT 100).

# Repair uses no buffer or inverter of the smallest size. The read words that cross both SRAM
# pairs can leave TopMetal1 in detailed routing and go round the SRAMs, and such a net extracted
# at 2.6 to 3.5 times its global-route load, which behind a buf_1 or inv_1 cost 1.2 to 1.6 ns.
export DONT_USE_CELLS += sg13g2_buf_1 sg13g2_inv_1

# Target density follows the netlist: 15% of the room left above its own density.
export PLACE_DENSITY_LB_ADDON = 0.15

# Timing-driven placement removes buffers, the scan enable tree among them, so it stays off.
export GPL_TIMING_DRIVEN = 0
export GPL_ROUTABILITY_DRIVEN = 1

# Every data port gets a buffer beside its pin. The PHY port buffers take the two rows under the
# partitions, between each PHY pin and the partition pin above it. The clock ports get theirs
# after the tree, in the tree's repair hook.
export DONT_BUFFER_PORTS = 0

export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scripts/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scripts/top_place.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/scripts/place_repair.tcl

# Spare cells for metal-only ECOs, about 1% of the routed cells: SPARE_GROUPS groups spread over
# the rows once the cells have their global places, each of the masters and counts in
# SPARE_GROUP_CELLS and their tie cells.
export SPARE_GROUPS = 26
export SPARE_GROUP_CELLS = sg13g2_inv_2 2 sg13g2_buf_4 1 sg13g2_nand2_2 1 sg13g2_nor2_2 1 sg13g2_xor2_1 1 \
	sg13g2_mux2_2 2 sg13g2_sdfrbpq_1 2
export PRE_RESIZE_TCL = $(FLOW_DIR)/scripts/spare_cells.tcl

# scan_clk is a data net in the functional mode, which the setup repair after placement would
# split. It is kept from repair once it is buffered.
export POST_RESIZE_TCL = $(FLOW_DIR)/scripts/top_scan_clock.tcl

# CLOCK TREE
# One core tree from the west pin reaches the partitions, the top's registers and its SRAMs. The
# partitions' pins come early by the latency of their inner trees, which the builder reads from
# their timing views. The SRAMs join the register tree after it is built. IHP's Liberty limits
# every output to a fanout of 8, so a leaf cluster takes at most 8 sinks. CTS_ARGS replaces the
# flow's single CTS variables, so every setting stands in it.
# With clusters of at most 60 um across, the top's sparse rows gave leaves of 3.1 sinks on average
# and 2,133 tree buffers; at 120 um the leaves hold 5.3 and the tree has 1,258.
export CTS_BUF_LIST = sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16
export CTS_ARGS = -buf_list {$(CTS_BUF_LIST)} -root_buf sg13g2_buf_16 -sink_clustering_size 8 \
	-sink_clustering_max_diameter 120 $(CTS_TOOL_ARGS)
export PRE_CTS_TCL = $(FLOW_DIR)/scripts/top_clock_cells.tcl

# The stock step repairs timing on the constraints of the placement. Ours reads them again once
# the tree stands, so that the port budgets count from the registers' clock arrival.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/scripts/top_cts_repair.tcl

# The SRAM data inputs ask 0.88 ns of hold at the slow corner, which the routed wires must not eat.
export HOLD_SLACK_MARGIN = 0.1
export TNS_END_PERCENT = 100

# GLOBAL ROUTE
# Layer adjustments and tracks are those of the floorplan (FASTROUTE_TCL, MAKE_TRACKS), with the
# top's own changes in the hook. Timing is repaired again on the global routes, with the same hold
# margin, and antennas are repaired here while the wires are still cheap to move.
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/scripts/top_global_route.tcl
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
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/scripts/cut_resistance.tcl
