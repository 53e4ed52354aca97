# HAND-OFF
# The views that chip integration takes, built into build/handoff from the routed layouts of both
# levels in build/ and the partition's views. The folder is emptied first. Every step runs, and
# the target fails at the end where a step failed or a file of the list is missing or empty.
HANDOFF := build/handoff
HANDOFF_WORK := build/handoff_work
HANDOFF_THREADS := 3
HANDOFF_CORNERS := slow typ fast
HANDOFF_MODES := func shift
HANDOFF_PORT_VIEWS := build/csirx_port/views
HANDOFF_MACROS := $(shell sed -n 's/^\(PORT\|TOP\)_MACROS = //p' flow/csirx_port/config.mk flow/evreux_csirx/config.mk)
HANDOFF_PYTHON ?= $(or $(PYTHON_EXE),python3)
include flow/corners.mk
include flow/variants.mk
handoff_results = build/$(1)/pnr/results/ihp-sg13g2/$(1)/$(call final_variant,$(1))
handoff_stage = $(HANDOFF_WORK)/$(1)/results/ihp-sg13g2/$(1)/base

# $(call handoff_flow,LEVEL,PORT_VIEWS,LOG,VARIABLES)
define handoff_flow
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(HANDOFF_THREADS) \
		DESIGN_CONFIG=$(abspath flow/$(1)/config.mk) WORK_HOME=$(abspath $(HANDOFF_WORK)/$(1)) \
		PORT_VIEWS=$(abspath $(2)) $(4) > $(HANDOFF_WORK)/$(3).log 2>&1 || \
		{ tail -5 $(HANDOFF_WORK)/$(3).log; echo "FAIL $(3), see $(HANDOFF_WORK)/$(3).log"; exit 1; }
endef

# FILES
# The partition's timing views of the shift mode come from the partition's own flow under these
# names, and the top's shift views need them.
HANDOFF_PORT_SHIFT_LIBS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_PORT_VIEWS)/csirx_port_shift_$(corner).lib)
handoff_level_files = $(1).gds $(1).lef $(1).v \
	$(foreach corner,$(HANDOFF_CORNERS),$(1)_$(corner).lib $(1)_shift_$(corner).lib $(1)_$(corner).spef) \
	$(foreach mode,$(HANDOFF_MODES),$(1).$(mode).sdc $(1).$(mode).final.sdc)
HANDOFF_FILES := $(addprefix evreux_csirx/,$(call handoff_level_files,evreux_csirx)) \
	$(addprefix csirx_port/,$(call handoff_level_files,csirx_port) csirx_port.func.flat.sdc csirx_port.shift.flat.sdc) \
	$(addprefix reports/,gds_check.txt scan_chains_csirx_port.txt scan_chains_evreux_csirx.txt \
		$(foreach corner,slow fast,gray_bus_$(corner).tsv gray_bus_report_$(corner).txt clock_targets_$(corner).rpt \
		$(foreach mode,$(HANDOFF_MODES),ports_$(mode)_$(corner).tsv)))

HANDOFF_STEPS := handoff-gds handoff-netlists handoff-spef handoff-sdc handoff-liberty handoff-port-views handoff-reports

.PHONY: handoff handoff-inputs handoff-manifest $(HANDOFF_STEPS)
handoff:
	@$(MAKE) --no-print-directory handoff-inputs || exit 1; \
	failures=""; \
	for step in $(HANDOFF_STEPS) handoff-manifest; do \
		echo "=== $$step"; \
		$(MAKE) --no-print-directory $$step || failures="$$failures $$step"; \
	done; \
	[ -z "$$failures" ] || { echo "handoff failed:$$failures"; exit 1; }

# ROUTED INPUTS
# The views of one build: the partition's views were written from its routed database, and the
# top was routed on that partition.
HANDOFF_INPUTS := $(foreach level,csirx_port evreux_csirx,$(addprefix $(call handoff_results,$(level))/,\
	6_final.odb 6_final.def 6_final.gds 6_final.v 6_final.sdc scan_chains.txt)) \
	$(addprefix $(HANDOFF_PORT_VIEWS)/,csirx_port.lef csirx_port.gds $(foreach corner,$(HANDOFF_CORNERS),csirx_port_$(corner).lib)) \
	build/csirx_port/pnr_views/results/ihp-sg13g2/csirx_port/base/6_final.odb

handoff-inputs:
	@for file in $(HANDOFF_INPUTS); do \
		test -s $$file || { echo "FAIL missing $$file"; exit 1; }; \
	done
	@cmp -s $(call handoff_results,csirx_port)/6_final.odb build/csirx_port/pnr_views/results/ihp-sg13g2/csirx_port/base/6_final.odb || \
		{ echo "FAIL the partition's views were written from another database than its 6_final.odb: make views-port"; exit 1; }
	@cmp -s $(call handoff_results,csirx_port)/6_final.gds $(HANDOFF_PORT_VIEWS)/csirx_port.gds || \
		{ echo "FAIL $(HANDOFF_PORT_VIEWS)/csirx_port.gds is not the partition's 6_final.gds: make views-port"; exit 1; }
	@test ! $(call handoff_results,csirx_port)/6_final.v -nt $(call handoff_results,evreux_csirx)/6_final.v || \
		{ echo "FAIL the partition was routed after the top: route the top on this partition first"; exit 1; }
	rm -rf $(HANDOFF) $(HANDOFF_WORK)
	mkdir -p $(HANDOFF)/evreux_csirx $(HANDOFF)/csirx_port $(HANDOFF)/reports $(HANDOFF_WORK)

# MERGED GDS
# The top's final GDS already merges the partitions and the SRAMs. It must hold every block and
# macro that the DEFs place, each with shapes, and the partition as its own GDS has it.
handoff-gds:
	$(HANDOFF_PYTHON) flow/scripts/handoff_gds.py $(call handoff_results,evreux_csirx)/6_final.gds \
		--top evreux_csirx=$(call handoff_results,evreux_csirx)/6_final.def \
		--block csirx_port=$(call handoff_results,csirx_port)/6_final.def=$(HANDOFF_PORT_VIEWS)/csirx_port.gds \
		$(addprefix --macro ,$(HANDOFF_MACROS)) > $(HANDOFF)/reports/gds_check.txt 2>&1 || \
		{ cat $(HANDOFF)/reports/gds_check.txt; rm $(HANDOFF)/reports/gds_check.txt; exit 1; }
	cat $(HANDOFF)/reports/gds_check.txt
	cp $(call handoff_results,evreux_csirx)/6_final.gds $(HANDOFF)/evreux_csirx/evreux_csirx.gds
	cp $(HANDOFF_PORT_VIEWS)/csirx_port.gds $(HANDOFF)/csirx_port/csirx_port.gds

# NETLISTS
# The routed netlists leave out the physical cells (fill, taps, antenna diodes).
handoff-netlists:
	cp $(call handoff_results,csirx_port)/6_final.v $(HANDOFF)/csirx_port/csirx_port.v
	cp $(call handoff_results,evreux_csirx)/6_final.v $(HANDOFF)/evreux_csirx/evreux_csirx.v

# PARASITICS
# Each level is extracted with the kit's nominal rules for the typical corner, and the slow and
# fast SPEFs take their corner's capacitance factor. The extraction must equal the flow's own,
# which the partition's views and the layout reports read, so that every figure of a corner
# comes from one set of wires.

# $(call handoff_extract,LEVEL)
define handoff_extract
	mkdir -p $(call handoff_stage,$(1))
	cp $(call handoff_results,$(1))/6_final.odb $(call handoff_results,$(1))/6_final.sdc $(call handoff_stage,$(1))/
	$(call handoff_flow,$(1),$(HANDOFF_PORT_VIEWS),$(1)_extract,run RUN_SCRIPT=$(abspath flow/scripts/handoff_extract.tcl) \
		RUN_LOG_NAME_STEM=handoff_extract HANDOFF_SPEF=$(abspath $(HANDOFF)/$(1)/$(1)_typ.spef))
	cmp -s $(HANDOFF)/$(1)/$(1)_typ.spef $(call handoff_results,$(1))/6_final.spef || \
		{ echo "FAIL $(1)_typ.spef differs from the flow's extraction $(call handoff_results,$(1))/6_final.spef"; exit 1; }
	$(call corner_spef,$(HANDOFF)/$(1)/$(1)_typ.spef,$(HANDOFF)/$(1)/$(1)_slow.spef,slow)
	$(call corner_spef,$(HANDOFF)/$(1)/$(1)_typ.spef,$(HANDOFF)/$(1)/$(1)_fast.spef,fast)
endef

handoff-spef:
	$(call handoff_extract,csirx_port)
	$(call handoff_extract,evreux_csirx)

# CONSTRAINTS
# Each mode's constraints as written and as read on the final layout, with the reference registers
# of the port budgets named. The functional ones are the flow's last, and the shift ones are read
# on the same layout here. The writer leaves out the derates, so they are taken from the
# constraints as written. The partition's flat constraints put its exceptions on each copy in a
# flat session of the block.
HANDOFF_SHIFT_VIEWS := $(HANDOFF_WORK)/port_views_shift

# $(call handoff_final_sdc,LEVEL,MODE)
define handoff_final_sdc
	grep -q '^set_timing_derate' constraints/$(1).$(2).sdc || { echo "FAIL no derate in constraints/$(1).$(2).sdc"; exit 1; }
	{ cat $(HANDOFF_WORK)/$(1).$(2).final.sdc; echo "# Derates of constraints/$(1).$(2).sdc"; \
	  grep '^set_timing_derate' constraints/$(1).$(2).sdc; } > $(HANDOFF)/$(1)/$(1).$(2).final.sdc
endef

# $(call handoff_sdc,LEVEL)
define handoff_sdc
	cp constraints/$(1).func.sdc constraints/$(1).shift.sdc $(HANDOFF)/$(1)/
	cp $(call handoff_results,$(1))/6_final.sdc $(HANDOFF_WORK)/$(1).func.final.sdc
	$(call handoff_final_sdc,$(1),func)
endef

# $(call handoff_shift_sdc,LEVEL,PORT_VIEWS)
define handoff_shift_sdc
	$(call handoff_flow,$(1),$(2),$(1)_shift_sdc,run RUN_SCRIPT=$(abspath flow/scripts/handoff_sdc.tcl) \
		RUN_LOG_NAME_STEM=handoff_sdc HANDOFF_SPEF=$(abspath $(HANDOFF)/$(1)/$(1)_typ.spef) \
		HANDOFF_MODE_SDC=$(abspath constraints/$(1).shift.sdc) HANDOFF_SDC=$(abspath $(HANDOFF_WORK)/$(1).shift.final.sdc))
	$(call handoff_final_sdc,$(1),shift)
endef

handoff-sdc:
	$(call handoff_sdc,csirx_port)
	$(call handoff_sdc,evreux_csirx)
	cp constraints/flat/csirx_port.func.sdc $(HANDOFF)/csirx_port/csirx_port.func.flat.sdc
	cp constraints/flat/csirx_port.shift.sdc $(HANDOFF)/csirx_port/csirx_port.shift.flat.sdc
	test -s $(HANDOFF)/csirx_port/csirx_port_typ.spef && test -s $(HANDOFF)/evreux_csirx/evreux_csirx_typ.spef
	$(call handoff_shift_sdc,csirx_port,$(HANDOFF_PORT_VIEWS))
	$(handoff_shift_views)
	$(call handoff_shift_sdc,evreux_csirx,$(HANDOFF_SHIFT_VIEWS))

# The top's shift mode reads the partition's shift views under the names that its configuration
# gives the functional ones.
define handoff_shift_views
	@for file in $(HANDOFF_PORT_SHIFT_LIBS); do \
		test -s $$file || { echo "FAIL missing $$file, the partition's shift-mode timing view, which the top's shift views and constraints need"; exit 1; }; \
	done
	mkdir -p $(HANDOFF_SHIFT_VIEWS)
	ln -sf $(abspath $(HANDOFF_PORT_VIEWS))/csirx_port.lef $(abspath $(HANDOFF_PORT_VIEWS))/csirx_port.gds $(HANDOFF_SHIFT_VIEWS)/
	for corner in $(HANDOFF_CORNERS); do \
		ln -sf $(abspath $(HANDOFF_PORT_VIEWS))/csirx_port_shift_$$corner.lib $(HANDOFF_SHIFT_VIEWS)/csirx_port_$$corner.lib; \
	done
endef

# TIMING VIEWS
# Each corner and mode of the top is written in a session of its own, since with several corners
# loaded the fast view takes the slow clock-to-output, and from its constraints as read on the
# final layout without set_driving_cell, which names the slow library and would count its driver
# into every arc. Each session reads the SPEF of its corner, and its log must show that read,
# because the stock step falls back to placement estimates without one. The library is named
# after its mode and corner, so that a chip session can load every view at once, and names its
# SPEF in a comment.
HANDOFF_VIEW_STAGE := $(call handoff_stage,evreux_csirx)

# $(call handoff_view,MODE,CORNER,SUFFIX,PORT_VIEWS)
define handoff_view
	cp $(HANDOFF)/evreux_csirx/evreux_csirx_$(2).spef $(HANDOFF_VIEW_STAGE)/6_final.spef
	grep -v '^set_driving_cell' $(HANDOFF_WORK)/evreux_csirx.$(1).final.sdc > $(HANDOFF_VIEW_STAGE)/6_final.sdc
	rm -f $(HANDOFF_VIEW_STAGE)/evreux_csirx_$(2).lib $(HANDOFF_VIEW_STAGE)/evreux_csirx.lef
	$(call handoff_flow,evreux_csirx,$(4),evreux_csirx_$(1)_$(2)_view,ABSTRACT_SOURCE=6_final CORNERS=$(2) do-generate_abstract)
	grep -q '^read_spef .*/6_final.spef$$' $(HANDOFF_WORK)/evreux_csirx_$(1)_$(2)_view.log || \
		{ echo "FAIL the top's $(1) view at the $(2) corner was written without its SPEF"; exit 1; }
	sed -e '2s/^library (evreux_csirx)/library (evreux_csirx$(3)_$(2))/' \
		-e "2a\  /* $(call view_note,$(2),evreux_csirx_typ.spef,$$(sha256sum < $(HANDOFF)/evreux_csirx/evreux_csirx_typ.spef | cut -c1-64)) */" \
		$(HANDOFF_VIEW_STAGE)/evreux_csirx_$(2).lib > $(HANDOFF)/evreux_csirx/evreux_csirx$(3)_$(2).lib
	sed -n 2p $(HANDOFF)/evreux_csirx/evreux_csirx$(3)_$(2).lib | grep -qx 'library (evreux_csirx$(3)_$(2)) {' || \
		{ echo "FAIL no library line to rename in evreux_csirx_$(2).lib"; rm $(HANDOFF)/evreux_csirx/evreux_csirx$(3)_$(2).lib; exit 1; }
endef

handoff-liberty:
	test -s $(HANDOFF_VIEW_STAGE)/6_final.odb && test -s $(HANDOFF_WORK)/evreux_csirx.func.final.sdc
	$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_view,func,$(corner),,$(HANDOFF_PORT_VIEWS))$(newline))
	cp $(HANDOFF_VIEW_STAGE)/evreux_csirx.lef $(HANDOFF)/evreux_csirx/evreux_csirx.lef
	$(handoff_shift_views)
	test -s $(HANDOFF_WORK)/evreux_csirx.shift.final.sdc
	$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_view,shift,$(corner),_shift,$(HANDOFF_SHIFT_VIEWS))$(newline))

# PARTITION VIEWS
# Each view must name the partition's extraction, the one that the hand-off's SPEFs equal, and the
# capacitance factor of its corner.
HANDOFF_PORT_SPEF_SHA = $$(sha256sum < $(call handoff_results,csirx_port)/6_final.spef | cut -c1-64)

handoff-port-views:
	cp $(HANDOFF_PORT_VIEWS)/csirx_port.lef $(HANDOFF)/csirx_port/
	for corner in $(HANDOFF_CORNERS); do \
		cp $(HANDOFF_PORT_VIEWS)/csirx_port_$$corner.lib $(HANDOFF)/csirx_port/ || exit 1; \
	done
	@status=0; for file in $(HANDOFF_PORT_SHIFT_LIBS); do \
		if test -s $$file; then cp $$file $(HANDOFF)/csirx_port/; \
		else echo "FAIL missing $$file, the partition's shift-mode timing view"; status=1; fi; \
	done; exit $$status
	@status=0; \
	$(foreach corner,$(HANDOFF_CORNERS),$(foreach library,csirx_port_$(corner) csirx_port_shift_$(corner),\
		sed -n 3p $(HANDOFF)/csirx_port/$(library).lib | \
		grep -qxF "  /* $(call view_note,$(corner),6_final.spef,$(HANDOFF_PORT_SPEF_SHA)) */" || \
		{ echo "FAIL $(library).lib was not written on the partition's extraction at the $(corner) corner: make views-port"; status=1; };)) \
	exit $$status

# REPORTS
# The Gray pointer buses, the clock targets and the slack at each group of ports, flat, each
# corner on its own SPEF, and the scan chains as the stitching wrote them.
HANDOFF_CHECKS = $(MAKE) --no-print-directory -f tools/tools.mk -f flow/checks.mk -f flow/handoff.mk \
	FLAT_PORT_SPEF=$(HANDOFF)/csirx_port/csirx_port_typ.spef FLAT_TOP_SPEF=$(HANDOFF)/evreux_csirx/evreux_csirx_typ.spef \
	FLAT_CORNERS=$(1) CHECK_REPORTS=$(HANDOFF_WORK)/reports_$(1)

handoff-reports:
	cp $(call handoff_results,csirx_port)/scan_chains.txt $(HANDOFF)/reports/scan_chains_csirx_port.txt
	cp $(call handoff_results,evreux_csirx)/scan_chains.txt $(HANDOFF)/reports/scan_chains_evreux_csirx.txt
	status=0; \
	for corner in slow fast; do \
		$(call HANDOFF_CHECKS,$$corner) gray-bus-report clock-targets handoff-port-slack || status=1; \
		for level in csirx_port evreux_csirx; do \
			cmp -s $(HANDOFF_WORK)/reports_$$corner/spef/$${level}_$$corner.spef $(HANDOFF)/$$level/$${level}_$$corner.spef || \
			{ echo "FAIL the $$corner reports were not timed on $(HANDOFF)/$$level/$${level}_$$corner.spef"; status=1; }; \
		done; \
		cp $(HANDOFF_WORK)/reports_$$corner/gray_bus_$$corner.tsv $(HANDOFF)/reports/ || status=1; \
		cp $(HANDOFF_WORK)/reports_$$corner/gray_bus_report.txt $(HANDOFF)/reports/gray_bus_report_$$corner.txt || status=1; \
		cp $(HANDOFF_WORK)/reports_$$corner/clock_targets_$$corner.rpt $(HANDOFF)/reports/ || status=1; \
		for mode in $(HANDOFF_MODES); do \
			cp $(HANDOFF_WORK)/reports_$$corner/ports_$${mode}_$$corner.tsv $(HANDOFF)/reports/ || status=1; \
		done; \
	done; \
	exit $$status

# Run by the step above, with checks.mk's flat sessions.
.PHONY: handoff-port-slack
handoff-port-slack:
	$(flat_inputs_check)
	@status=0; \
	$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),\
		{ $(call flat_session,handoff_ports.tcl,$(mode),$(corner),$(CHECK_REPORTS)/ports_$(mode)_$(corner).log); } || status=1;)) \
	for table in $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(CHECK_REPORTS)/ports_$(mode)_$(corner).tsv)); do \
		echo "$$table"; cat $$table || status=1; \
	done; \
	exit $$status

# MANIFEST
# Every file of the folder with its size and sha256, the commit it was built from and whether the
# checkout was clean, and the routed results that it came from.
handoff-manifest:
	$(HANDOFF_PYTHON) flow/scripts/handoff_manifest.py $(HANDOFF) --manifest $(HANDOFF)/manifest.tsv \
		$(addprefix --expect ,$(HANDOFF_FILES)) \
		$(addprefix --source ,$(foreach level,csirx_port evreux_csirx,$(addprefix $(call handoff_results,$(level))/,6_final.odb 6_final.def 6_final.gds)))

# TABLES
# The committed tables written again from build/handoff: the Gray-bus report and the generated
# tables of the integration notes, with sign-off's IR figures where its report names this GDS.
HANDOFF_SIGNOFF ?= build/signoff

.PHONY: handoff-tables
handoff-tables:
	$(HANDOFF_PYTHON) flow/scripts/handoff_tables.py --handoff $(HANDOFF) --signoff $(HANDOFF_SIGNOFF) \
		--gray runs/gray_bus_report.rst --doc doc/integration.rst
