# LAYOUT
# Each level runs the flow scripts' makefile in its own work folder. A stage runs again only
# when the content of its inputs changes: every stage depends on a stamp holding a hash of its
# inputs, and the stamp is rewritten only when that hash differs.
LAYOUT_CORES := 4
ORFS_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(LAYOUT_CORES)
LAYOUT_SCRIPTS := flow/scripts

# The floorplan check and the pictures read DEF in OpenROAD itself.
OPEN_ROAD ?= openroad
ORFS_OPEN_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile OPENROAD_EXE=$(OPEN_ROAD) NUM_CORES=$(LAYOUT_CORES)

.PHONY: place-port place-top abstract-port floorplan-check images layout-force
layout-force:

define content_stamp
$(1): layout-force
	@mkdir -p $$(@D)
	@{ $(2); } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "layout: $$(notdir $$@) changed"; fi
endef

# Every saved database gets its DEF, which OpenROAD and sign-off read.
%.def: %.odb
	ODB_FILE=$(abspath $<) DEF_FILE=$(abspath $@) $(PNR_EXE) -exit -no_init -threads $(LAYOUT_CORES) $(FLOW_HOME)/scripts/write_def.tcl

# PARTITION
PORT_NETLIST ?= build/csirx_port/synth/csirx_port.v
PORT_SDC ?= constraints/csirx_port.func.sdc
PORT_CONFIG := flow/csirx_port/config.mk
PORT_WORK := build/csirx_port/pnr
PORT_RESULTS := $(PORT_WORK)/results/ihp-sg13g2/csirx_port/base
PORT_STAMPS := $(PORT_WORK)/stamps
PORT_FLOW = $(ORFS_MAKE) DESIGN_CONFIG=$(abspath $(PORT_CONFIG)) WORK_HOME=$(abspath $(PORT_WORK)) \
	SYNTH_NETLIST_FILES=$(abspath $(PORT_NETLIST)) SDC_FILE=$(abspath $(PORT_SDC))

PORT_FLOORPLAN_SCRIPTS := $(addprefix $(LAYOUT_SCRIPTS)/,tracks.tcl fastroute.tcl port_floorplan.tcl scan_replace.tcl port_pdn.tcl)
PORT_FLOORPLAN_CONFIG = sed -n '/^\# PLACEMENT/q;p' $(PORT_CONFIG)
$(eval $(call content_stamp,$(PORT_STAMPS)/floorplan.sha,cat $(PORT_NETLIST) $(PORT_SDC) $(PORT_FLOORPLAN_SCRIPTS); $(PORT_FLOORPLAN_CONFIG)))
$(eval $(call content_stamp,$(PORT_STAMPS)/place.sha,cat $(LAYOUT_SCRIPTS)/scan_stitch.tcl $(LAYOUT_SCRIPTS)/macro_registers.tcl $(LAYOUT_SCRIPTS)/place_repair.tcl $(PORT_CONFIG)))

$(PORT_RESULTS)/2_floorplan.odb: $(PORT_STAMPS)/floorplan.sha
	mkdir -p $(PORT_RESULTS)
	cp $(PORT_NETLIST) $(PORT_RESULTS)/1_2_yosys.v
	cp $(PORT_SDC) $(PORT_RESULTS)/1_2_yosys.sdc
	$(PORT_FLOW) do-1_synth do-floorplan

$(PORT_RESULTS)/3_place.odb: $(PORT_RESULTS)/2_floorplan.odb $(PORT_STAMPS)/place.sha
	$(PORT_FLOW) do-place
	$(PORT_FLOW) run RUN_SCRIPT=$(abspath $(LAYOUT_SCRIPTS)/report_place.tcl) RUN_LOG_NAME_STEM=3_place_report
	$(PORT_FLOW) run RUN_SCRIPT=$(abspath $(LAYOUT_SCRIPTS)/route_estimate.tcl) RUN_LOG_NAME_STEM=3_place_route_estimate

place-port: $(PORT_RESULTS)/2_floorplan.def $(PORT_RESULTS)/3_place.def abstract-port

# PARTITION VIEWS
# The top is placed on an abstract of the placed partition. Each corner's timing view is written
# in a session of its own, since with several corners loaded the fast view takes the slow
# clock-to-output. The views read the placement's constraints without set_driving_cell, which
# names the slow library and would count its driver into every arc. Each library is named after
# its corner, so that the top can load all three in one session.
PORT_VIEWS := build/csirx_port/views
PORT_VIEW_WORK := build/csirx_port/pnr_views
PORT_VIEW_RESULTS := $(PORT_VIEW_WORK)/results/ihp-sg13g2/csirx_port/base
PORT_VIEW_FLOW = $(ORFS_MAKE) DESIGN_CONFIG=$(abspath $(PORT_CONFIG)) WORK_HOME=$(abspath $(PORT_VIEW_WORK)) \
	SDC_FILE=$(abspath $(PORT_SDC)) ABSTRACT_SOURCE=3_place

$(PORT_VIEWS)/csirx_port.lef: $(PORT_RESULTS)/3_place.odb flow/flow.mk
	mkdir -p $(PORT_VIEW_RESULTS) $(PORT_VIEWS)
	cp $(PORT_RESULTS)/3_place.odb $(PORT_VIEW_RESULTS)/3_place.odb
	grep -v '^set_driving_cell' $(PORT_RESULTS)/3_place.sdc > $(PORT_VIEW_RESULTS)/3_place.sdc
	for corner in fast typ slow; do \
		$(PORT_VIEW_FLOW) CORNERS=$$corner do-generate_abstract || exit 1; \
		sed '2s/^library (csirx_port)/library (csirx_port_'$$corner')/' $(PORT_VIEW_RESULTS)/csirx_port_$$corner.lib \
			> $(PORT_VIEWS)/csirx_port_$$corner.lib; \
	done
	cp $(PORT_VIEW_RESULTS)/csirx_port.lef $(PORT_VIEWS)/

abstract-port: $(PORT_VIEWS)/csirx_port.lef

# TOP
TOP_NETLIST ?= build/evreux_csirx/synth/evreux_csirx.v
TOP_SDC ?= constraints/evreux_csirx.func.sdc
TOP_CONFIG := flow/evreux_csirx/config.mk
TOP_WORK := build/evreux_csirx/pnr
TOP_RESULTS := $(TOP_WORK)/results/ihp-sg13g2/evreux_csirx/base
TOP_STAMPS := $(TOP_WORK)/stamps
TOP_FLOW = $(ORFS_MAKE) DESIGN_CONFIG=$(abspath $(TOP_CONFIG)) WORK_HOME=$(abspath $(TOP_WORK)) \
	SYNTH_NETLIST_FILES=$(abspath $(TOP_NETLIST)) SDC_FILE=$(abspath $(TOP_SDC)) PORT_VIEWS=$(abspath $(PORT_VIEWS))
PORT_VIEW_FILES := $(addprefix $(PORT_VIEWS)/,csirx_port.lef csirx_port_slow.lib csirx_port_fast.lib csirx_port_typ.lib)

TOP_FLOORPLAN_SCRIPTS := $(addprefix $(LAYOUT_SCRIPTS)/,tracks.tcl fastroute.tcl top_floorplan.tcl scan_replace.tcl top_pdn.tcl)
TOP_FLOORPLAN_CONFIG = sed -n '/^\# PLACEMENT/q;p' $(TOP_CONFIG)
$(eval $(call content_stamp,$(TOP_STAMPS)/floorplan.sha,cat $(TOP_NETLIST) $(TOP_SDC) $(TOP_FLOORPLAN_SCRIPTS) $(PORT_VIEW_FILES); $(TOP_FLOORPLAN_CONFIG)))
$(eval $(call content_stamp,$(TOP_STAMPS)/place.sha,cat $(LAYOUT_SCRIPTS)/scan_stitch.tcl $(LAYOUT_SCRIPTS)/macro_registers.tcl $(LAYOUT_SCRIPTS)/place_repair.tcl $(TOP_CONFIG)))

$(TOP_RESULTS)/2_floorplan.odb: $(TOP_STAMPS)/floorplan.sha $(PORT_VIEWS)/csirx_port.lef
	mkdir -p $(TOP_RESULTS)
	cp $(TOP_NETLIST) $(TOP_RESULTS)/1_2_yosys.v
	cp $(TOP_SDC) $(TOP_RESULTS)/1_2_yosys.sdc
	$(TOP_FLOW) do-1_synth do-floorplan

$(TOP_RESULTS)/3_place.odb: $(TOP_RESULTS)/2_floorplan.odb $(TOP_STAMPS)/place.sha
	$(TOP_FLOW) do-place
	$(TOP_FLOW) run RUN_SCRIPT=$(abspath $(LAYOUT_SCRIPTS)/report_place.tcl) RUN_LOG_NAME_STEM=3_place_report
	$(TOP_FLOW) run RUN_SCRIPT=$(abspath $(LAYOUT_SCRIPTS)/route_estimate.tcl) RUN_LOG_NAME_STEM=3_place_route_estimate
	$(TOP_FLOW) run RUN_SCRIPT=$(abspath $(LAYOUT_SCRIPTS)/report_crossings.tcl) RUN_LOG_NAME_STEM=3_place_crossings

place-top: $(TOP_RESULTS)/2_floorplan.def $(TOP_RESULTS)/3_place.def

# CHECKS AND PICTURES
# Both placed levels against the floorplan and scan targets. They read the DEFs as they are and
# stop where one is missing.
PORT_CHECK = $(ORFS_OPEN_MAKE) DESIGN_CONFIG=$(abspath $(PORT_CONFIG)) WORK_HOME=$(abspath $(PORT_WORK))
TOP_CHECK = $(ORFS_OPEN_MAKE) DESIGN_CONFIG=$(abspath $(TOP_CONFIG)) WORK_HOME=$(abspath $(TOP_WORK)) PORT_VIEWS=$(abspath $(PORT_VIEWS))
PLACED_DEFS := $(PORT_RESULTS)/3_place.def $(TOP_RESULTS)/3_place.def

floorplan-check:
	ls $(PLACED_DEFS)
	status=0; \
	$(PORT_CHECK) run RUN_SCRIPT=$(abspath $(LAYOUT_SCRIPTS)/check_floorplan.tcl) RUN_LOG_NAME_STEM=check_floorplan \
		CHECK_DEF=$(abspath $(PORT_RESULTS)/3_place.def) || status=1; \
	$(TOP_CHECK) run RUN_SCRIPT=$(abspath $(LAYOUT_SCRIPTS)/check_floorplan.tcl) RUN_LOG_NAME_STEM=check_floorplan \
		CHECK_DEF=$(abspath $(TOP_RESULTS)/3_place.def) || status=1; \
	exit $$status

images:
	ls $(PLACED_DEFS)
	mkdir -p build/csirx_port/images build/evreux_csirx/images
	$(PORT_CHECK) run RUN_SCRIPT=$(abspath $(LAYOUT_SCRIPTS)/images.tcl) RUN_LOG_NAME_STEM=images \
		IMAGE_DEF=$(abspath $(PORT_RESULTS)/3_place.def) IMAGE_STEM=$(abspath build/csirx_port/images/csirx_port)
	$(TOP_CHECK) run RUN_SCRIPT=$(abspath $(LAYOUT_SCRIPTS)/images.tcl) RUN_LOG_NAME_STEM=images \
		IMAGE_DEF=$(abspath $(TOP_RESULTS)/3_place.def) IMAGE_STEM=$(abspath build/evreux_csirx/images/evreux_csirx)
	for level in csirx_port evreux_csirx; do \
		convert build/$$level/images/$${level}_placement.png -resize 800x build/$$level/images/$${level}_800.png || exit 1; \
	done
