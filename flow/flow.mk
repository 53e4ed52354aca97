# LAYOUT
# Each level runs the flow scripts' makefile in its own work folder. A stage runs again only
# when the content of its inputs changes: every stage depends on a stamp holding a hash of its
# inputs, and the stamp is rewritten only when that hash differs. The inputs are the stage's data,
# its rule here with every definition that the rule uses, its configuration section and every
# script that it runs, and they are kept beside the stamp (.inputs) to show what changed.
LAYOUT_CORES := 4
ORFS_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(LAYOUT_CORES)
LAYOUT_SCRIPTS := flow/scripts
include flow/corners.mk
include flow/command_line.mk

# The floorplan check and the pictures read DEF in OpenROAD itself.
OPEN_ROAD ?= openroad
ORFS_OPEN_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile OPENROAD_EXE=$(OPEN_ROAD) NUM_CORES=$(LAYOUT_CORES)

.PHONY: place-port cts-port grt-port route-port route-drc-check final-port views-port place-top floorplan-check images layout-force \
	cts-top grt-top route-top final-top
layout-force:

define content_stamp
$(1): layout-force
	@mkdir -p $$(@D)
	@{ $(2); $$(command_line_text) } > $$@.inputs
	@sha256sum < $$@.inputs > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "layout: $$(notdir $$@) changed"; fi
endef

# $(call stage_inputs,RULE,CONFIG,FIRST_SECTION[,NEXT_SECTION]) prints what a stage runs: its rule
# below, the definitions that the rule uses, its configuration section and the scripts named in
# these. RULE is the rule's target as written here, without the dollar sign. The floorplan's own
# setup repair reads settings from every section, so its stamp also takes the whole
# configuration, but only the scripts of the sections before placement.
stage_inputs = python3 $(LAYOUT_SCRIPTS)/stage_inputs.py '$(1)' $(2) '$(3)' $(if $(4),'$(4)')

# Every saved database gets its DEF, which OpenROAD and sign-off read.
%.def: %.odb
	ODB_FILE=$(abspath $<) DEF_FILE=$(abspath $@) $(PNR_EXE) -exit -no_init -threads $(LAYOUT_CORES) $(FLOW_HOME)/scripts/write_def.tcl

# The placed netlist of each level holds its stitched scan chains, which the scan shift simulation
# reads.
%_place.v: %_place.odb $(LAYOUT_SCRIPTS)/write_netlist.tcl
	ODB_FILE=$(abspath $<) VERILOG_FILE=$(abspath $@) $(PNR_EXE) -exit -no_init -threads $(LAYOUT_CORES) \
		$(LAYOUT_SCRIPTS)/write_netlist.tcl

# PARTITION
PORT_NETLIST ?= build/csirx_port/synth/csirx_port.v
PORT_SDC ?= constraints/csirx_port.func.sdc
PORT_SHIFT_SDC ?= constraints/csirx_port.shift.sdc
PORT_CONFIG := flow/csirx_port/config.mk
PORT_WORK := build/csirx_port/pnr
PORT_RESULTS := $(PORT_WORK)/results/ihp-sg13g2/csirx_port/base
PORT_STAMPS := $(PORT_WORK)/stamps
PORT_REPORTS := $(PORT_WORK)/reports/ihp-sg13g2/csirx_port/base
PORT_FLOW = $(ORFS_MAKE) DESIGN_CONFIG=$(abspath $(PORT_CONFIG)) WORK_HOME=$(abspath $(PORT_WORK)) \
	SYNTH_NETLIST_FILES=$(abspath $(PORT_NETLIST)) SDC_FILE=$(abspath $(PORT_SDC)) TIMING_SDC_FILE=$(abspath $(PORT_SDC)) \
	CTS_TOOL_ARGS="$(PORT_CTS_TOOL_ARGS)"

$(eval $(call content_stamp,$(PORT_STAMPS)/floorplan.sha,cat $(PORT_NETLIST) $(PORT_SDC) $(PORT_CONFIG); $(call stage_inputs,(PORT_RESULTS)/2_floorplan.odb,$(PORT_CONFIG),DESIGN,PLACEMENT)))
$(eval $(call content_stamp,$(PORT_STAMPS)/place.sha,$(call stage_inputs,(PORT_RESULTS)/3_place.odb,$(PORT_CONFIG),DESIGN,CLOCK TREE)))
$(eval $(call content_stamp,$(PORT_STAMPS)/cts.sha,$(call stage_inputs,(PORT_RESULTS)/4_cts.odb,$(PORT_CONFIG),CLOCK TREE,GLOBAL ROUTE)))
$(eval $(call content_stamp,$(PORT_STAMPS)/grt.sha,$(call stage_inputs,(PORT_RESULTS)/5_1_grt.odb,$(PORT_CONFIG),GLOBAL ROUTE,DETAILED ROUTE)))
$(eval $(call content_stamp,$(PORT_STAMPS)/route.sha,cat $(PORT_SHIFT_SDC); $(call stage_inputs,(PORT_RESULTS)/5_route.odb,$(PORT_CONFIG),DETAILED ROUTE,FINISH)))
$(eval $(call content_stamp,$(PORT_STAMPS)/final.sha,$(call stage_inputs,(PORT_RESULTS)/6_final.odb,$(PORT_CONFIG),FINISH)))

$(PORT_RESULTS)/2_floorplan.odb: $(PORT_STAMPS)/floorplan.sha
	mkdir -p $(PORT_RESULTS)
	cp $(PORT_NETLIST) $(PORT_RESULTS)/1_2_yosys.v
	cp $(PORT_SDC) $(PORT_RESULTS)/1_2_yosys.sdc
	$(PORT_FLOW) do-1_synth do-floorplan

$(PORT_RESULTS)/3_place.odb: $(PORT_RESULTS)/2_floorplan.odb $(PORT_STAMPS)/place.sha
	$(PORT_FLOW) do-place
	$(PORT_FLOW) run RUN_SCRIPT=$(abspath $(LAYOUT_SCRIPTS)/report_stage.tcl) RUN_LOG_NAME_STEM=3_place_report
	$(PORT_FLOW) run RUN_SCRIPT=$(abspath $(LAYOUT_SCRIPTS)/route_estimate.tcl) RUN_LOG_NAME_STEM=3_place_route_estimate

place-port: $(PORT_RESULTS)/2_floorplan.def $(PORT_RESULTS)/3_place.def $(PORT_RESULTS)/3_place.v

$(PORT_RESULTS)/4_cts.odb: $(PORT_RESULTS)/3_place.odb $(PORT_STAMPS)/cts.sha
	$(PORT_FLOW) do-cts
	$(PORT_FLOW) run RUN_SCRIPT=$(abspath $(LAYOUT_SCRIPTS)/report_stage.tcl) RUN_LOG_NAME_STEM=4_cts_report REPORT_STAGE=4_cts

cts-port: $(PORT_RESULTS)/4_cts.def

$(PORT_RESULTS)/5_1_grt.odb: $(PORT_RESULTS)/4_cts.odb $(PORT_STAMPS)/grt.sha
	$(PORT_FLOW) do-5_1_grt
	$(PORT_FLOW) run RUN_SCRIPT=$(abspath $(LAYOUT_SCRIPTS)/report_stage.tcl) RUN_LOG_NAME_STEM=5_1_grt_report REPORT_STAGE=5_1_grt

grt-port: $(PORT_RESULTS)/5_1_grt.def

# The repair round on the routed wires runs first for hold in shift, which no earlier stage of the
# partition repairs, and then in the functional mode. PORT_CLOCK_BALANCE = 1 lets the functional
# pass balance the core tree's leaves on the extraction first (clock_balance.tcl), which release
# 1.1 needed. Since the tree is split by the parts of the SRAM stack it is off.
PORT_CLOCK_BALANCE := 0
# The functional pass repairs setup to the partition's sign-off goal of 0.3 ns, since the
# incremental routes after the last repair before routing can still detour a net round the SRAM
# stack's side gaps (release 1.7: chirp RAM 1's read register to its write data, +0.20 ns).
PORT_SETUP_FLOOR := 0.3
$(PORT_RESULTS)/5_route.odb: $(PORT_RESULTS)/5_1_grt.odb $(PORT_STAMPS)/route.sha
	$(PORT_FLOW) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	rm -f $(PORT_REPORTS)/5_4_eco_drc.rpt $(PORT_REPORTS)/5_4_eco_balance_drc.rpt $(PORT_REPORTS)/5_5_eco_shift_drc.rpt
	cp $@ $(PORT_RESULTS)/5_3_route_before_eco.odb
	$(PORT_FLOW) run RUN_SCRIPT=$(abspath $(LAYOUT_SCRIPTS)/route_eco.tcl) $(ECO_CORNERS) RUN_LOG_NAME_STEM=5_5_eco_shift \
		ECO_SHIFT_SDC=$(abspath $(PORT_SHIFT_SDC))
	$(PORT_FLOW) run RUN_SCRIPT=$(abspath $(LAYOUT_SCRIPTS)/route_eco.tcl) $(ECO_CORNERS) RUN_LOG_NAME_STEM=5_4_eco \
		ECO_CLOCK_BALANCE=$(PORT_CLOCK_BALANCE) ECO_SETUP_FLOOR=$(PORT_SETUP_FLOOR)
	$(route_drc_check) || { rm $@; exit 1; }

route-port: $(PORT_RESULTS)/5_route.def

# The repair round reads its extraction at each corner with that corner's capacitance factor.
ECO_CORNERS = ECO_SLOW_CAPACITANCE=$(CAPACITANCE_FACTOR_slow) ECO_FAST_CAPACITANCE=$(CAPACITANCE_FACTOR_fast)

# The router leaves its report empty when no violation is left.
route_drc_check = for report in 5_route_drc.rpt $(if $(filter 1,$(PORT_CLOCK_BALANCE)),5_4_eco_balance_drc.rpt) 5_4_eco_drc.rpt 5_5_eco_shift_drc.rpt; do \
	test -f $(PORT_REPORTS)/$$report || { echo "no router report $$report"; exit 1; }; \
	test ! -s $(PORT_REPORTS)/$$report || \
	{ echo "router DRC violations in $$report: $$(grep -c '^violation type' $(PORT_REPORTS)/$$report)"; exit 1; }; \
	done

route-drc-check:
	$(route_drc_check)

# The final stage writes 6_final.odb, .def and .v with the extracted parasitics, then the merged GDS.
$(PORT_RESULTS)/6_final.odb: $(PORT_RESULTS)/5_route.odb $(PORT_STAMPS)/final.sha
	$(PORT_FLOW) do-finish
	$(PORT_FLOW) do-gds
	$(PORT_FLOW) run RUN_SCRIPT=$(abspath $(LAYOUT_SCRIPTS)/report_stage.tcl) RUN_LOG_NAME_STEM=6_final_report REPORT_STAGE=6_final

final-port: $(PORT_RESULTS)/6_final.odb

# PARTITION VIEWS
# The top is placed on the abstract, timing views and GDS of the routed partition. Each corner's
# timing view is written in a session of its own, since with several corners loaded the fast view
# takes the slow clock-to-output. The views read the stage's constraints without
# set_driving_cell, which names the slow library and would count its driver into every arc. Each
# library is named after its corner, so that the top can load all three in one session.
PORT_VIEWS := build/csirx_port/views
PORT_VIEW_WORK := build/csirx_port/pnr_views
PORT_VIEW_RESULTS := $(PORT_VIEW_WORK)/results/ihp-sg13g2/csirx_port/base
PORT_VIEW_FLOW = $(ORFS_MAKE) DESIGN_CONFIG=$(abspath $(PORT_CONFIG)) WORK_HOME=$(abspath $(PORT_VIEW_WORK)) \
	SDC_FILE=$(abspath $(PORT_SDC))
$(eval $(call content_stamp,$(PORT_STAMPS)/views.sha,cat $(PORT_SDC); $(call stage_inputs,(PORT_VIEW_RESULTS)/6_final.odb,$(PORT_CONFIG),FINISH)))

# Each session reads the routed extraction scaled to its corner, as sign-off reads it. The stock
# step falls back to placement estimates where it finds no SPEF, so its log must show the read.
# The view names the extraction and its factor in a comment, which the hand-off checks.
# $(call port_view,WORK,FLOW,LIBRARY,CORNER)
define port_view
	$(call corner_spef,$(PORT_RESULTS)/6_final.spef,$(1)/results/ihp-sg13g2/csirx_port/base/6_final.spef,$(4)) || { rm -f $@; exit 1; }
	rm -f $(1)/results/ihp-sg13g2/csirx_port/base/csirx_port_$(4).lib
	$(2) ABSTRACT_SOURCE=6_final CORNERS=$(4) do-generate_abstract || { rm -f $@; exit 1; }
	grep -q '^read_spef .*/results/ihp-sg13g2/csirx_port/base/6_final.spef$$' $(1)/logs/ihp-sg13g2/csirx_port/base/generate_abstract.log || \
		{ echo "FAIL the $(4) view of $(3) was written without the SPEF"; rm -f $@; exit 1; }
	sed -e '2s/^library (csirx_port)/library ($(3)_$(4))/' \
		-e "2a\  /* $(call view_note,$(4),6_final.spef,$$(sha256sum < $(PORT_RESULTS)/6_final.spef | cut -c1-64)) */" \
		$(1)/results/ihp-sg13g2/csirx_port/base/csirx_port_$(4).lib > $(PORT_VIEWS)/$(3)_$(4).lib
	grep -q '^library ($(3)_$(4))' $(PORT_VIEWS)/$(3)_$(4).lib || { rm -f $@; exit 1; }
endef

$(PORT_VIEW_RESULTS)/6_final.odb: $(PORT_RESULTS)/6_final.odb $(PORT_STAMPS)/views.sha
	mkdir -p $(PORT_VIEW_RESULTS) $(PORT_VIEWS)
	cp $(PORT_RESULTS)/6_final.odb $(PORT_VIEW_RESULTS)/
	grep -v '^set_driving_cell' $(PORT_RESULTS)/6_final.sdc > $(PORT_VIEW_RESULTS)/6_final.sdc
	$(foreach corner,fast typ slow,$(call port_view,$(PORT_VIEW_WORK),$(PORT_VIEW_FLOW),csirx_port,$(corner))$(newline))
	cp $(PORT_VIEW_RESULTS)/csirx_port.lef $(PORT_VIEWS)/
	cp $(PORT_RESULTS)/6_final.gds $(PORT_VIEWS)/csirx_port.gds

# The shift views are written the same way from the partition's shift constraints, in a work
# folder of their own. In shift every register of the partition takes scan_clk at its own pin,
# which the functional views do not show.
PORT_SHIFT_VIEW_WORK := build/csirx_port/pnr_views_shift
PORT_SHIFT_VIEW_RESULTS := $(PORT_SHIFT_VIEW_WORK)/results/ihp-sg13g2/csirx_port/base
PORT_SHIFT_VIEW_FLOW = $(ORFS_MAKE) DESIGN_CONFIG=$(abspath $(PORT_CONFIG)) WORK_HOME=$(abspath $(PORT_SHIFT_VIEW_WORK)) \
	SDC_FILE=$(abspath $(PORT_SHIFT_SDC))
$(eval $(call content_stamp,$(PORT_STAMPS)/shift_views.sha,cat $(PORT_SHIFT_SDC); $(call stage_inputs,(PORT_SHIFT_VIEW_RESULTS)/6_final.odb,$(PORT_CONFIG),FINISH)))

$(PORT_SHIFT_VIEW_RESULTS)/6_final.odb: $(PORT_RESULTS)/6_final.odb $(PORT_STAMPS)/shift_views.sha
	mkdir -p $(PORT_SHIFT_VIEW_RESULTS) $(PORT_VIEWS)
	cp $(PORT_RESULTS)/6_final.odb $(PORT_SHIFT_VIEW_RESULTS)/
	grep -v '^set_driving_cell' $(PORT_SHIFT_SDC) > $(PORT_SHIFT_VIEW_RESULTS)/6_final.sdc
	$(foreach corner,fast typ slow,$(call port_view,$(PORT_SHIFT_VIEW_WORK),$(PORT_SHIFT_VIEW_FLOW),csirx_port_shift,$(corner))$(newline))

views-port: $(PORT_VIEW_RESULTS)/6_final.odb $(PORT_SHIFT_VIEW_RESULTS)/6_final.odb

# TOP
TOP_NETLIST ?= build/evreux_csirx/synth/evreux_csirx.v
TOP_SDC ?= constraints/evreux_csirx.func.sdc
TOP_CONFIG := flow/evreux_csirx/config.mk
TOP_WORK := build/evreux_csirx/pnr
TOP_RESULTS := $(TOP_WORK)/results/ihp-sg13g2/evreux_csirx/base
TOP_STAMPS := $(TOP_WORK)/stamps
TOP_FLOW = $(ORFS_MAKE) DESIGN_CONFIG=$(abspath $(TOP_CONFIG)) WORK_HOME=$(abspath $(TOP_WORK)) \
	SYNTH_NETLIST_FILES=$(abspath $(TOP_NETLIST)) SDC_FILE=$(abspath $(TOP_SDC)) TIMING_SDC_FILE=$(abspath $(TOP_SDC)) \
	PORT_VIEWS=$(abspath $(PORT_VIEWS)) CTS_TOOL_ARGS="$(TOP_CTS_TOOL_ARGS)"
PORT_VIEW_FILES := $(addprefix $(PORT_VIEWS)/,csirx_port.lef csirx_port_slow.lib csirx_port_fast.lib csirx_port_typ.lib \
	csirx_port_shift_slow.lib csirx_port_shift_fast.lib csirx_port_shift_typ.lib)

$(eval $(call content_stamp,$(TOP_STAMPS)/floorplan.sha,cat $(TOP_NETLIST) $(TOP_SDC) $(PORT_VIEW_FILES) $(TOP_CONFIG); $(call stage_inputs,(TOP_RESULTS)/2_floorplan.odb,$(TOP_CONFIG),DESIGN,PLACEMENT)))
$(eval $(call content_stamp,$(TOP_STAMPS)/place.sha,$(call stage_inputs,(TOP_RESULTS)/3_place.odb,$(TOP_CONFIG),DESIGN,CLOCK TREE)))

$(TOP_RESULTS)/2_floorplan.odb: $(TOP_STAMPS)/floorplan.sha $(PORT_VIEWS)/csirx_port.lef
	mkdir -p $(TOP_RESULTS)
	cp $(TOP_NETLIST) $(TOP_RESULTS)/1_2_yosys.v
	cp $(TOP_SDC) $(TOP_RESULTS)/1_2_yosys.sdc
	$(TOP_FLOW) do-1_synth do-floorplan

$(TOP_RESULTS)/3_place.odb: $(TOP_RESULTS)/2_floorplan.odb $(TOP_STAMPS)/place.sha
	$(TOP_FLOW) do-place
	$(TOP_FLOW) run RUN_SCRIPT=$(abspath $(LAYOUT_SCRIPTS)/report_stage.tcl) RUN_LOG_NAME_STEM=3_place_report
	$(TOP_FLOW) run RUN_SCRIPT=$(abspath $(LAYOUT_SCRIPTS)/route_estimate.tcl) RUN_LOG_NAME_STEM=3_place_route_estimate
	$(TOP_FLOW) run RUN_SCRIPT=$(abspath $(LAYOUT_SCRIPTS)/report_crossings.tcl) RUN_LOG_NAME_STEM=3_place_crossings

place-top: $(TOP_RESULTS)/2_floorplan.def $(TOP_RESULTS)/3_place.def $(TOP_RESULTS)/3_place.v

# TOP, CLOCK TREE AND ROUTING
# The stages after placement follow the partition's, each with its own stamp. The top's clock
# report splits the core tree into the partitions, the top's registers and its SRAMs.
TOP_REPORTS := $(TOP_WORK)/reports/ihp-sg13g2/evreux_csirx/base
TOP_SHIFT_SDC ?= constraints/evreux_csirx.shift.sdc
$(eval $(call content_stamp,$(TOP_STAMPS)/cts.sha,cat $(TOP_SHIFT_SDC); $(call stage_inputs,(TOP_RESULTS)/4_cts.odb,$(TOP_CONFIG),CLOCK TREE,GLOBAL ROUTE)))
$(eval $(call content_stamp,$(TOP_STAMPS)/grt.sha,$(call stage_inputs,(TOP_RESULTS)/5_1_grt.odb,$(TOP_CONFIG),GLOBAL ROUTE,DETAILED ROUTE)))
$(eval $(call content_stamp,$(TOP_STAMPS)/route.sha,cat $(TOP_SHIFT_SDC); $(call stage_inputs,(TOP_RESULTS)/5_route.odb,$(TOP_CONFIG),DETAILED ROUTE,FINISH)))
$(eval $(call content_stamp,$(TOP_STAMPS)/final.sha,cat $(PORT_VIEWS)/csirx_port.gds; $(call stage_inputs,(TOP_RESULTS)/6_final.odb,$(TOP_CONFIG),FINISH)))

# $(call top_reports,STAGE)
define top_reports
	$(TOP_FLOW) run RUN_SCRIPT=$(abspath $(LAYOUT_SCRIPTS)/report_stage.tcl) RUN_LOG_NAME_STEM=$(1)_report REPORT_STAGE=$(1)
	$(TOP_FLOW) run RUN_SCRIPT=$(abspath $(LAYOUT_SCRIPTS)/top_clock_report.tcl) RUN_LOG_NAME_STEM=$(1)_clock_report REPORT_STAGE=$(1)
endef

# The tree stage repairs hold in the functional mode, and then in the shift mode on its own.
$(TOP_RESULTS)/4_cts.odb: $(TOP_RESULTS)/3_place.odb $(TOP_STAMPS)/cts.sha
	$(TOP_FLOW) do-cts
	cp $(TOP_SHIFT_SDC) $(TOP_RESULTS)/4_cts_shift.sdc
	$(TOP_FLOW) run RUN_SCRIPT=$(abspath $(LAYOUT_SCRIPTS)/top_shift_hold.tcl) RUN_LOG_NAME_STEM=4_2_cts_shift_hold
	$(call top_reports,4_cts)

cts-top: $(TOP_RESULTS)/4_cts.def

$(TOP_RESULTS)/5_1_grt.odb: $(TOP_RESULTS)/4_cts.odb $(TOP_STAMPS)/grt.sha
	$(TOP_FLOW) do-5_1_grt
	$(call top_reports,5_1_grt)

grt-top: $(TOP_RESULTS)/4_cts.def $(TOP_RESULTS)/5_1_grt.def

# The router leaves its report empty when no violation is left.
# The repair round on the routed wires (route_eco.tcl) writes its own report.
top_drc_check = for report in 5_route_drc.rpt 5_4_eco_drc.rpt 5_5_eco_shift_drc.rpt; do \
	test -f $(TOP_REPORTS)/$$report || { echo "no router report $$report"; exit 1; }; \
	test ! -s $(TOP_REPORTS)/$$report || \
	{ echo "router DRC violations in $$report: $$(grep -c '^violation type' $(TOP_REPORTS)/$$report)"; exit 1; }; \
	done

# After routing, the loads, slews and hold that sign-off's extraction would miss are repaired on
# the extracted wires in a scripted ECO, which writes 5_route.odb again. At the top it runs first
# for hold in shift and then in the functional mode, whose setup and recovery the shift pass
# does not watch.
$(TOP_RESULTS)/5_route.odb: $(TOP_RESULTS)/5_1_grt.odb $(TOP_STAMPS)/route.sha
	$(TOP_FLOW) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	rm -f $(TOP_REPORTS)/5_4_eco_drc.rpt $(TOP_REPORTS)/5_5_eco_shift_drc.rpt
	cp $@ $(TOP_RESULTS)/5_3_route_before_eco.odb
	$(TOP_FLOW) run RUN_SCRIPT=$(abspath $(LAYOUT_SCRIPTS)/route_eco.tcl) $(ECO_CORNERS) RUN_LOG_NAME_STEM=5_5_eco_shift \
		ECO_SHIFT_SDC=$(abspath $(TOP_SHIFT_SDC))
	$(TOP_FLOW) run RUN_SCRIPT=$(abspath $(LAYOUT_SCRIPTS)/route_eco.tcl) $(ECO_CORNERS) RUN_LOG_NAME_STEM=5_4_eco
	$(top_drc_check) || { rm $@; exit 1; }

route-top: $(TOP_RESULTS)/4_cts.def $(TOP_RESULTS)/5_1_grt.def $(TOP_RESULTS)/5_route.def

# The final stage writes 6_final.odb, .def and .v with the extracted parasitics, then the GDS
# merged with those of the partition and the SRAMs.
$(TOP_RESULTS)/6_final.odb: $(TOP_RESULTS)/5_route.odb $(TOP_STAMPS)/final.sha
	$(TOP_FLOW) do-finish
	$(TOP_FLOW) do-gds
	$(call top_reports,6_final)

final-top: route-top $(TOP_RESULTS)/6_final.def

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

# Pictures of the latest layout of each level: the routed one where it exists, else the placed one.
latest_def = $(firstword $(wildcard $(1)/6_final.def) $(1)/3_place.def)

images:
	ls $(PLACED_DEFS)
	mkdir -p build/csirx_port/images build/evreux_csirx/images
	$(PORT_CHECK) run RUN_SCRIPT=$(abspath $(LAYOUT_SCRIPTS)/images.tcl) RUN_LOG_NAME_STEM=images \
		IMAGE_DEF=$(abspath $(call latest_def,$(PORT_RESULTS))) IMAGE_STEM=$(abspath build/csirx_port/images/csirx_port)
	$(TOP_CHECK) run RUN_SCRIPT=$(abspath $(LAYOUT_SCRIPTS)/images.tcl) RUN_LOG_NAME_STEM=images \
		IMAGE_DEF=$(abspath $(call latest_def,$(TOP_RESULTS))) IMAGE_STEM=$(abspath build/evreux_csirx/images/evreux_csirx)
	for level in csirx_port evreux_csirx; do \
		convert build/$$level/images/$${level}_placement.png -resize 800x build/$$level/images/$${level}_800.png || exit 1; \
	done
