# CHECKS ON THE ROUTED LAYOUT
# Each level's final database, parasitics and constraints, read in the router with both corners'
# libraries as the level's config.mk lists them, and the routed partition's views at the top.
# signoff/pending may list a miss. The checks read the layout as it stands and fail where a file
# is missing.
FINAL_CHECK_THREADS := 2
FINAL_CHECK_WORK := build/final_checks
include flow/variants.mk
final_results = build/$(1)/pnr/results/ihp-sg13g2/$(1)/$(call final_variant,$(1))
final_reports = build/$(1)/pnr/reports/ihp-sg13g2/$(1)/$(call final_variant,$(1))
# The router's last report of each final layout.
final_drc_report = $(call final_reports,$(1))/5_route_drc.rpt

# $(call flow_checks,LEVEL,EXTRA_VARIABLES)
define flow_checks
	ls $(call final_results,$(1))/6_final.odb $(call final_results,$(1))/6_final.spef $(call final_results,$(1))/6_final.sdc
	set -o pipefail; $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath flow/$(1)/config.mk) \
		WORK_HOME=$(abspath $(FINAL_CHECK_WORK)/$(1)) OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(FINAL_CHECK_THREADS) $(2) \
		run RUN_SCRIPT=$(abspath flow/scripts/flow_checks.tcl) RUN_LOG_NAME_STEM=flow_checks \
		CHECK_ODB=$(abspath $(call final_results,$(1))/6_final.odb) \
		CHECK_SPEF=$(abspath $(call final_results,$(1))/6_final.spef) \
		CHECK_FINAL_SDC=$(abspath $(call final_results,$(1))/6_final.sdc) \
		CHECK_FUNC_SDC=$(abspath constraints/$(1).func.sdc) CHECK_SHIFT_SDC=$(abspath constraints/$(1).shift.sdc) \
		CHECK_DRC_REPORT=$(abspath $(call final_drc_report,$(1))) CHECK_PENDING=$(abspath signoff/pending) \
		CHECK_WIRING_TCL=$(abspath $(WIRING_CHECK_TCL)) \
		| grep -E '^(ok  |open|FAIL|flow_checks:|Error)'
endef

.PHONY: flow-checks-port flow-checks-top
flow-checks-port:
	$(call flow_checks,csirx_port)

flow-checks-top:
	$(call flow_checks,evreux_csirx,PORT_VIEWS=$(abspath build/csirx_port/views))

# EQUIVALENCE OF THE ROUTED NETLISTS
# Each level's last netlist against its RTL, as the synthesized ones, with the scan chains held
# in capture. At each level scan_out is the end of the chains in the netlist, and in the RTL 0
# in the partition and u_port3's scan output at the top, so it is left out. At the top the
# partitions are black boxes, which are compared at their pins.
.PHONY: equiv-final-port equiv-final-top
equiv-final-port:
	$(call prove_routed_equivalence,$(PORT),$(call final_results,$(PORT))/6_final.v,$(PORT_SYNTH)/stages,$(STDCELL_SLOW_LIB) $(call SRAM_SLOW_LIBS,$(PORT_MACROS)),$(PORT_RTL),$(PORT_CLOCKS),$(FINAL_CHECK_WORK)/$(PORT)/equiv,,scan_out,)

equiv-final-top:
	$(call prove_routed_equivalence,$(TOP),$(call final_results,$(TOP))/6_final.v,$(TOP_SYNTH)/stages,$(STDCELL_SLOW_LIB) $(call SRAM_SLOW_LIBS,$(TOP_MACROS)),$(TOP_RTL),$(TOP_CLOCKS),$(FINAL_CHECK_WORK)/$(TOP)/equiv,$(PORT),scan_out,)

# TOPMETAL2 SPACING
# The top's power straps are on TopMetal2, and its GDS waits for the partition's, so the script
# reads the routed DEF until the GDS exists. The partition has no TopMetal2, which passes because
# its supply layer is TopMetal1.
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
tm2_layout = $(firstword $(wildcard $(call final_results,$(1))/6_final.gds) $(call final_results,$(1))/6_final.def)

# $(call tm2_spacing,LEVEL)
tm2_spacing = $(KLAYOUT_PYTHON) flow/scripts/tm2_spacing.py --limits signoff/$(1).limits.toml --pending signoff/pending \
	--key tm2_spacing/$(1) $(call tm2_layout,$(1))

.PHONY: tm2-spacing
tm2-spacing:
	status=0; \
	$(call tm2_spacing,csirx_port) || status=1; \
	$(call tm2_spacing,evreux_csirx) || status=1; \
	exit $$status
