# LAYOUT REPORTS
# Checks of the routed block that sign-off does not make: flat timing across the partitions and
# the top, the Gray pointer buses, the clock targets and the area figures. Each session of the
# router loads one corner, and each check fails where a target is missed or where it cannot run.
CHECK_THREADS := 2
CHECK_PNR = $(PNR_EXE) -exit -no_init -threads $(CHECK_THREADS)
CHECK_SCRIPTS := flow/scripts
CHECK_REPORTS ?= build/reports
include flow/corners.mk

# ROUTED RESULTS
# The final layouts' folders.
include flow/variants.mk
PORT_RESULTS ?= build/csirx_port/pnr/results/ihp-sg13g2/csirx_port/$(PORT_FINAL_VARIANT)
TOP_RESULTS ?= build/evreux_csirx/pnr/results/ihp-sg13g2/evreux_csirx/$(TOP_FINAL_VARIANT)
FLAT_PORT_VERILOG ?= $(PORT_RESULTS)/6_final.v
FLAT_PORT_SPEF ?= $(PORT_RESULTS)/6_final.spef
FLAT_TOP_VERILOG ?= $(TOP_RESULTS)/6_final.v
FLAT_TOP_SPEF ?= $(TOP_RESULTS)/6_final.spef
FLAT_INPUTS = $(FLAT_PORT_VERILOG) $(FLAT_PORT_SPEF) $(FLAT_TOP_VERILOG) $(FLAT_TOP_SPEF)

# Both SPEFs are the nominal extraction. Each corner reads them with that corner's wire
# capacitance, as sign-off does, from copies in the reports' folder.
flat_spef = $(CHECK_REPORTS)/spef/$(1)_$(2).spef

# LIBRARIES
# The standard cells of the platform and the SRAMs of both levels, as the levels' configurations
# name them.
CHECK_STDCELL_LIBS := $(FLOW_HOME)/platforms/ihp-sg13g2/lib
CHECK_SRAM_LIBS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
CHECK_MACROS := $(shell sed -n 's/^\(PORT\|TOP\)_MACROS = //p' flow/csirx_port/config.mk flow/evreux_csirx/config.mk)
FLAT_LIBERTY_slow := $(CHECK_STDCELL_LIBS)/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(foreach macro,$(CHECK_MACROS),$(CHECK_SRAM_LIBS)/$(macro)_slow_1p08V_125C.lib)
FLAT_LIBERTY_fast := $(CHECK_STDCELL_LIBS)/sg13g2_stdcell_fast_1p32V_m40C.lib \
	$(foreach macro,$(CHECK_MACROS),$(CHECK_SRAM_LIBS)/$(macro)_fast_1p32V_m55C.lib)

# CONSTRAINTS
# The top's constraints of each mode, and the partition's own exceptions for each of its copies.
FLAT_MODES ?= func shift
FLAT_CORNERS ?= slow fast
FLAT_TOP_SDC_func ?= constraints/evreux_csirx.func.sdc
FLAT_TOP_SDC_shift ?= constraints/evreux_csirx.shift.sdc
FLAT_SDC_func ?= constraints/flat/csirx_port.func.sdc
FLAT_SDC_shift ?= constraints/flat/csirx_port.shift.sdc

# TARGETS
# The specification's targets. The clock targets bind at the slow corner and are reported at the
# fast one, and the Gray buses are held to theirs at both.
GRAY_MAX_DELAY ?= 3.0
GRAY_MAX_SKEW ?= 0.5
GRAY_BUS_COUNT ?= 32
GRAY_BUS_WIDTH ?= 5
CORE_MAX_INSERTION ?= 5.1
CORE_MAX_SKEW ?= 0.7
BYTE_MAX_INSERTION ?= 2.7
BYTE_MAX_SKEW ?= 0.5
CLOCK_LIMIT_CORNER ?= slow
MAX_DIE_MM2 ?= 7.0

# $(call flat_session,SCRIPT,MODE,CORNER,LOG)
flat_session = FLAT_MODE=$(2) FLAT_CORNER=$(3) FLAT_LIBERTY="$(FLAT_LIBERTY_$(3))" \
	PORT_VERILOG=$(FLAT_PORT_VERILOG) PORT_SPEF=$(call flat_spef,csirx_port,$(3)) \
	TOP_VERILOG=$(FLAT_TOP_VERILOG) TOP_SPEF=$(call flat_spef,evreux_csirx,$(3)) \
	TOP_SDC=$(FLAT_TOP_SDC_$(2)) FLAT_SDC=$(FLAT_SDC_$(2)) REPORT_DIR=$(CHECK_REPORTS) \
	GRAY_MAX_DELAY=$(GRAY_MAX_DELAY) GRAY_MAX_SKEW=$(GRAY_MAX_SKEW) GRAY_BUS_COUNT=$(GRAY_BUS_COUNT) \
	GRAY_BUS_WIDTH=$(GRAY_BUS_WIDTH) GRAY_CORNERS="$(FLAT_CORNERS)" \
	CORE_MAX_INSERTION=$(CORE_MAX_INSERTION) CORE_MAX_SKEW=$(CORE_MAX_SKEW) BYTE_MAX_INSERTION=$(BYTE_MAX_INSERTION) \
	BYTE_MAX_SKEW=$(BYTE_MAX_SKEW) CLOCK_LIMIT_CORNER=$(CLOCK_LIMIT_CORNER) \
	$(CHECK_PNR) $(CHECK_SCRIPTS)/$(1) > $(4) 2>&1; \
	result=$$?; sed -n '/^\(FAIL\|flat_timing\|gray_bus_report\|clock_targets\) /p' $(4); \
	[ $$result -eq 0 ] || { echo "failed: $(1) $(2) $(3), see $(4)"; \
		grep -q '^\(flat_timing\|gray_bus_report\|clock_targets\) ' $(4) || tail -3 $(4); false; }

# The flat netlist is whole only where the top was routed on this partition, so a partition
# routed after the top stops every flat check.
define flat_inputs_check
	mkdir -p $(CHECK_REPORTS)
	@for file in $(FLAT_INPUTS) $(foreach corner,$(FLAT_CORNERS),$(FLAT_LIBERTY_$(corner))); do \
		test -s $$file || { echo "FAIL missing $$file"; exit 1; }; \
	done
	test ! $(FLAT_PORT_VERILOG) -nt $(FLAT_TOP_VERILOG) || \
		{ echo "FAIL $(FLAT_PORT_VERILOG) is newer than $(FLAT_TOP_VERILOG): route the top on this partition first"; exit 1; }
	mkdir -p $(CHECK_REPORTS)/spef
	$(foreach corner,$(FLAT_CORNERS),\
		$(call flat_scale,$(FLAT_PORT_SPEF),csirx_port,$(corner))$(newline)$(call flat_scale,$(FLAT_TOP_SPEF),evreux_csirx,$(corner))$(newline))
endef

# $(call flat_scale,SPEF,LEVEL,CORNER)
flat_scale = @$(call corner_spef,$(1),$(call flat_spef,$(2),$(3)),$(3)) || { echo "FAIL cannot scale $(1) to the $(3) corner"; exit 1; }

.PHONY: flat-timing gray-bus-report clock-targets utilization layout-reports

flat-timing:
	$(flat_inputs_check)
	@status=0; \
	$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),\
		{ $(call flat_session,flat_timing.tcl,$(mode),$(corner),$(CHECK_REPORTS)/flat_timing_$(mode)_$(corner).log); } || status=1;)) \
	exit $$status

# The session of the last corner writes the hand-off table.
gray-bus-report:
	$(flat_inputs_check)
	rm -f $(CHECK_REPORTS)/gray_bus_*.tsv $(CHECK_REPORTS)/gray_bus_report.txt
	@status=0; \
	$(foreach corner,$(FLAT_CORNERS),\
		{ $(call flat_session,gray_bus_report.tcl,func,$(corner),$(CHECK_REPORTS)/gray_bus_$(corner).log); } || status=1;) \
	cat $(CHECK_REPORTS)/gray_bus_report.txt 2>/dev/null || { echo "FAIL no $(CHECK_REPORTS)/gray_bus_report.txt"; status=1; }; \
	exit $$status

clock-targets:
	$(flat_inputs_check)
	@status=0; \
	$(foreach corner,$(FLAT_CORNERS),\
		{ $(call flat_session,clock_targets.tcl,func,$(corner),$(CHECK_REPORTS)/clock_targets_$(corner).log); } || status=1;) \
	exit $$status

# TOP ON THE VIEWS
# The top's routed netlist with the partitions as their timing views, as the layout flow and
# sign-off time it, each corner on the top's wires of that corner. It only reports, for comparison
# with the flat timing.
VIEW_PORT_VIEWS ?= build/csirx_port/views
view_liberty = $(VIEW_PORT_VIEWS)/csirx_port$(if $(filter shift,$(1)),_shift)_$(2).lib

.PHONY: view-timing
view-timing:
	$(flat_inputs_check)
	@status=0; \
	$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),\
		VIEW_MODE=$(mode) VIEW_CORNER=$(corner) VIEW_LIBERTY=$(call view_liberty,$(mode),$(corner)) \
		FLAT_LIBERTY="$(FLAT_LIBERTY_$(corner))" TOP_VERILOG=$(FLAT_TOP_VERILOG) TOP_SPEF=$(call flat_spef,evreux_csirx,$(corner)) \
		TOP_SDC=$(FLAT_TOP_SDC_$(mode)) REPORT_DIR=$(CHECK_REPORTS) \
		$(CHECK_PNR) $(CHECK_SCRIPTS)/view_timing.tcl > $(CHECK_REPORTS)/view_timing_$(mode)_$(corner).log 2>&1 && \
		grep '^worst ' $(CHECK_REPORTS)/view_timing_$(mode)_$(corner).rpt || \
		{ echo "failed: view_timing.tcl $(mode) $(corner), see $(CHECK_REPORTS)/view_timing_$(mode)_$(corner).log"; status=1; };)) \
	exit $$status

# UTILIZATION
# Each database is read in a session of its own, and the last stage of a level writes its report.
# Only the top's outline has a limit.
UTIL_STAGES ?= 1_synth 3_place 6_final
UTIL_LEVELS ?= csirx_port evreux_csirx
UTIL_RESULTS_csirx_port ?= $(PORT_RESULTS)
UTIL_RESULTS_evreux_csirx ?= $(TOP_RESULTS)
UTIL_MAX_DIE_csirx_port ?= none
UTIL_MAX_DIE_evreux_csirx ?= $(MAX_DIE_MM2)

utilization:
	mkdir -p $(CHECK_REPORTS)
	@for file in $(foreach level,$(UTIL_LEVELS),$(foreach stage,$(UTIL_STAGES),$(UTIL_RESULTS_$(level))/$(stage).odb)); do \
		test -s $$file || { echo "FAIL missing $$file"; exit 1; }; \
	done
	rm -f $(foreach level,$(UTIL_LEVELS),$(CHECK_REPORTS)/utilization_$(level)*)
	@status=0; \
	$(foreach level,$(UTIL_LEVELS),$(foreach stage,$(UTIL_STAGES),\
		UTIL_LEVEL=$(level) UTIL_STAGE=$(stage) UTIL_STAGES="$(UTIL_STAGES)" UTIL_RESULTS=$(UTIL_RESULTS_$(level)) \
		UTIL_MAX_DIE_MM2=$(UTIL_MAX_DIE_$(level)) REPORT_DIR=$(CHECK_REPORTS) \
		$(CHECK_PNR) $(CHECK_SCRIPTS)/utilization.tcl > $(CHECK_REPORTS)/utilization_$(level)_$(stage).log 2>&1 \
		|| { echo "failed: utilization $(level) $(stage), see $(CHECK_REPORTS)/utilization_$(level)_$(stage).log"; \
		tail -3 $(CHECK_REPORTS)/utilization_$(level)_$(stage).log; status=1; };)) \
	for level in $(UTIL_LEVELS); do \
		cat $(CHECK_REPORTS)/utilization_$$level.rpt 2>/dev/null || { echo "FAIL no report of $$level"; status=1; }; \
	done; \
	exit $$status

# Every report runs, also after a failing one, and the target fails if any did.
layout-reports:
	status=0; \
	for target in flat-timing gray-bus-report clock-targets utilization; do \
		$(MAKE) --no-print-directory -f tools/tools.mk -f flow/checks.mk $$target || { echo "FAIL $$target"; status=1; }; \
	done; \
	exit $$status
