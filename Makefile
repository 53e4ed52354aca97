include tools/tools.mk

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

PORT := csirx_port
TOP := evreux_csirx
SIGNOFF_CORES := 6

# STAGE STAMPS
# A stage is redone only when the content of its inputs changes. The checkout is laid anew each
# session while build/ is kept, so file dates say nothing and each stamp is named by a hash.
include flow/command_line.mk
content_hash = $(firstword $(shell { cat $(1) 2>/dev/null; $(command_line_text) } | sha256sum))
design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["$(2)"]))' $(1))

PORT_RTL := $(call design_files,designs/$(PORT).json,files)
PORT_MACROS := $(call design_files,designs/$(PORT).json,macros)
TOP_RTL := $(call design_files,designs/$(TOP).json,files)
TOP_MACROS := $(filter RM_%,$(call design_files,designs/$(TOP).json,macros))

# SYNTHESIS
PORT_SYNTH := build/$(PORT)/synth
PORT_NETLIST := $(PORT_SYNTH)/$(PORT).v
PORT_SYNTH_INPUTS := Makefile $(SYNTH_TOOL_FILES) designs/$(PORT).json $(PORT_RTL) constraints/$(PORT).func.sdc
PORT_SYNTH_STAMP := $(PORT_SYNTH)/done.$(call content_hash,$(PORT_SYNTH_INPUTS))

.PHONY: synth-port
synth-port: $(PORT_SYNTH_STAMP)

$(PORT_SYNTH_STAMP):
	mkdir -p $(PORT_SYNTH)
	rm -f $(PORT_SYNTH)/done.*
	$(SYNTHESIZE) design=designs/$(PORT).json sdc=constraints/$(PORT).func.sdc out=$(PORT_SYNTH) \
		> $(PORT_SYNTH)/synth.log 2>&1 || { tail -20 $(PORT_SYNTH)/synth.log; exit 1; }
	tail -7 $(PORT_SYNTH)/cells.txt
	touch $@

# The top takes the timing view and abstract of the routed partition.
PORT_VIEWS := build/$(PORT)/views
PORT_VIEW_FILES := $(wildcard $(PORT_VIEWS)/$(PORT)_slow.lib $(PORT_VIEWS)/$(PORT).lef)
TOP_SYNTH := build/$(TOP)/synth
TOP_NETLIST := $(TOP_SYNTH)/$(TOP).v
TOP_SYNTH_INPUTS := Makefile $(SYNTH_TOOL_FILES) designs/$(TOP).json $(TOP_RTL) constraints/$(TOP).func.sdc $(PORT_VIEW_FILES)
TOP_SYNTH_STAMP := $(TOP_SYNTH)/done.$(call content_hash,$(TOP_SYNTH_INPUTS))
TOP_SYNTH_VIEWS := $(if $(PORT_VIEW_FILES),libs=$(PORT_VIEWS)/$(PORT)_slow.lib lefs=$(PORT_VIEWS)/$(PORT).lef)

.PHONY: synth-top
synth-top: $(TOP_SYNTH_STAMP)

$(TOP_SYNTH_STAMP):
	mkdir -p $(TOP_SYNTH)
	rm -f $(TOP_SYNTH)/done.*
	$(SYNTHESIZE) design=designs/$(TOP).json sdc=constraints/$(TOP).func.sdc out=$(TOP_SYNTH) \
		blackbox=$(PORT) $(TOP_SYNTH_VIEWS) > $(TOP_SYNTH)/synth.log 2>&1 || { tail -20 $(TOP_SYNTH)/synth.log; exit 1; }
	tail -7 $(TOP_SYNTH)/cells.txt
	touch $@

# LINT
.PHONY: lint
lint:
	$(LINT) $(call lint_macros,$(TOP_MACROS)) --top $(TOP) $(TOP_RTL)

# BENCH
# Every run of the top-level testbench in the simulator, as the top's bench design JSON lists them.
# A run that signoff/pending lists as simulator_bench/RUN may fail, and must fail while it is listed.
BENCH_LOGS := build/bench
bench_json = python3 -c 'import json, sys; print(" ".join($(2)))' $(1)

.PHONY: bench
bench: bench-sources
	mkdir -p $(BENCH_LOGS)
	design=$(call BENCH_DESIGN,$(TOP)); \
	files=$$($(call bench_json,$$design,json.load(open(sys.argv[1]))["bench"]["files"])); \
	runs=$$($(call bench_json,$$design,a.replace(" ", ",") for a in json.load(open(sys.argv[1]))["bench"]["plusargs"])); \
	[ -n "$$files" ] && [ -n "$$runs" ] || { echo "FAIL no bench files or runs in $$design"; exit 1; }; \
	status=0; for run in $$runs; do \
		log=$(BENCH_LOGS)/$${run//[+=,]/_}.log; \
		result=pass; \
		$(SIMULATE) $(SIM_MODELS) $(call sim_macros,$(TOP_MACROS)) $(TOP_RTL) $$files \
			--top $(TOP)_tb $${run//,/ } > $$log 2>&1 || result=FAIL; \
		grep -q "BENCH FAIL" $$log && result=FAIL; \
		grep -qx "BENCH PASS" $$log || result=FAIL; \
		key="simulator_bench/$${run#+}"; key=$${key%%,*}; \
		if grep -q "^$$key " signoff/pending; then \
			if [ $$result = pass ]; then echo "FAIL $$run passes, so its pending row $$key must go"; status=1; \
			else echo "open $$run ($$log)"; fi; \
		else \
			echo "$$result $$run ($$log)"; \
			[ $$result = pass ] || status=1; \
		fi; \
	done; exit $$status

# PLACE AND ROUTE
# The flow scripts run from the synthesized netlists, each level as far as its layout goes, and
# keep their own content stamps.
LAYOUT_MAKE := $(MAKE) --no-print-directory -f tools/tools.mk -f flow/flow.mk

.PHONY: place-port
place-port: synth-port
	$(LAYOUT_MAKE) place-port PORT_NETLIST=$(PORT_NETLIST) PORT_SDC=constraints/$(PORT).func.sdc

.PHONY: route-port
route-port: place-port
	$(LAYOUT_MAKE) cts-port grt-port route-port final-port views-port PORT_NETLIST=$(PORT_NETLIST) PORT_SDC=constraints/$(PORT).func.sdc

# The top is placed and routed on the views of the routed partition.
.PHONY: place-top route-top
place-top: route-port
	$(MAKE) --no-print-directory synth-top
	$(LAYOUT_MAKE) place-top TOP_NETLIST=$(TOP_NETLIST) TOP_SDC=constraints/$(TOP).func.sdc

route-top: place-top
	$(LAYOUT_MAKE) cts-top grt-top route-top final-top TOP_NETLIST=$(TOP_NETLIST) TOP_SDC=constraints/$(TOP).func.sdc

# BENCH SOURCES
# The locked testbench still checks the interrupt rule of release 1.3. The testbench change of the
# release 1.4 rule is a patch in eco/, applied here to a copy of tb/, and each level's sign-off
# reads a design JSON that takes the patched file from the copy. Sign-off takes at most 12 bench
# runs, which the design JSON has, so the patch's own checks (+error_irq) follow the registers run.
# A second patch adds lane bursts that break three bytes before their end to the errors run, and a
# third breaks of 2 to 4 byte clocks of LP 1 or 2 bytes before the end, with the broken lane first.
# A fourth fills each lane's elastic buffer to exactly 15 and 16 bytes in the lanes run, at a byte
# clock far above the lane rate so that the core reads nothing while the burst is written, and ends
# the run's trail overflows with a frame start alone. A fifth
# runs the slow lanes run again with rx_valid low for 20 byte clocks before every fall.
BENCH := build/bench_sources
TB_PATCHES := eco/tb.patch tests/bench/late_resync.patch tests/bench/short_break.patch \
	tests/bench/mutant_checks.patch tests/bench/valid_hold.patch
PATCHED_BENCH_RUN := +test=registers
PATCHED_BENCH_ARGUMENTS := +error_irq
BENCH_DESIGN = $(BENCH)/$(1).json

# The copies are written once for each content of their sources, so that steps that read them
# side by side never see them half written.
BENCH_SOURCES_STAMP := $(BENCH)/sources.$(call content_hash,Makefile designs/$(PORT).json designs/$(TOP).json \
	$(wildcard tb/*.sv) $(TB_PATCHES) flow/scripts/eco_design.py)

.PHONY: bench-sources
bench-sources: $(BENCH_SOURCES_STAMP)

$(BENCH_SOURCES_STAMP):
	rm -rf $(BENCH)
	mkdir -p $(BENCH)
	cp -r tb $(BENCH)/
	for patch in $(TB_PATCHES); do \
		patch -d $(BENCH) -p1 --no-backup-if-mismatch --forward < $$patch || exit 1; \
	done
	for design in $(PORT) $(TOP); do \
		python3 flow/scripts/eco_design.py designs/$$design.json $(BENCH) $(TB_PATCHES) \
			--extend "$(PATCHED_BENCH_RUN)" "$(PATCHED_BENCH_ARGUMENTS)" > $(BENCH)/$$design.json || exit 1; \
	done
	touch $@

# EQUIVALENCE
# The synthesized netlist of each level against its RTL, the partition a black box at the top.
PORT_CLOCKS := core_clk $(foreach lane,0 1 2 3,lane$(lane)_byte_clk) scan_clk
TOP_CLOCKS := core_clk axi_clk $(foreach port,0 1 2 3,$(foreach lane,0 1 2 3,phy$(port)_lane$(lane)_byte_clk)) scan_clk

.PHONY: equiv-port equiv-top
equiv-port: synth-port
	$(call prove_equivalence,$(PORT),$(PORT_NETLIST),$(PORT_SYNTH)/stages,$(STDCELL_SLOW_LIB) $(call SRAM_SLOW_LIBS,$(PORT_MACROS)),$(PORT_RTL),$(PORT_CLOCKS),build/$(PORT)/equiv)

equiv-top: synth-top
	$(call prove_equivalence,$(TOP),$(TOP_NETLIST),$(TOP_SYNTH)/stages,$(STDCELL_SLOW_LIB) $(call SRAM_SLOW_LIBS,$(TOP_MACROS)),$(TOP_RTL),$(TOP_CLOCKS),build/$(TOP)/equiv,$(PORT))

# EARLY SIGN-OFF
# Constraints and taps of each level, on its placed DEF where the flow wrote one, else on its netlist.
placed_def = build/$(1)/pnr/results/ihp-sg13g2/$(1)/base/3_place.def
early_input = $(firstword $(wildcard $(call placed_def,$(1))) build/$(1)/synth/$(1).v)

.PHONY: early-port early-top
early-port: synth-port bench-sources
	signoff run signoff/$(PORT).toml -j $(EARLY_CORES) --early $(call early_input,$(PORT)) --out build/ci/$(PORT).early

early-top: synth-top bench-sources
	signoff run signoff/$(TOP).toml -j $(EARLY_CORES) --early $(call early_input,$(TOP)) --out build/ci/$(TOP).early

# CONTINUOUS INTEGRATION
.PHONY: tools-check
tools-check:
	for command in $(TOOL_COMMANDS) signoff openroad klayout verilator python3 sha256sum patch; do \
		command -v $$command > /dev/null || { echo "missing command: $$command"; exit 1; }; \
	done

.PHONY: function-port function-top model-tests unit-tests floorplan-check
function-port: bench-sources
	signoff run signoff/$(PORT).toml -j $(FUNCTION_PORT_CORES) --only lock,design,bench,mutants,coverage --out build/ci/$(PORT).function

function-top: bench-sources
	signoff run signoff/$(TOP).toml -j $(FUNCTION_TOP_CORES) --only lock,design,bench,mutants,coverage --out build/ci/$(TOP).function

model-tests:
	python3 model/test_model.py

# Unit scripts of the project, tests/test_*.py and tests/test_*.sh, each on its own.
UNIT_SCRIPTS := $(wildcard tests/test_*.py tests/test_*.sh)
unit-tests:
	$(if $(UNIT_SCRIPTS),,@echo "no unit scripts under tests/"; exit 1)
	for script in $(UNIT_SCRIPTS); do \
		case $$script in *.py) python3 $$script ;; *.sh) bash $$script ;; esac || exit 1; \
	done

floorplan-check:
	$(LAYOUT_MAKE) floorplan-check

# Checks that sign-off does not make: front-end latency, register collisions, the elastic buffer's
# depth, resets from four states and from random start states, the FFT datapath's output against
# the frozen RTL after a core reset in mid-chirp, the AXI slave across each reset alone with path
# delays, the chirp numbering after an uncorrectable frame start, the packet after a lane break,
# and the scan shift through every chain of both placed levels, which must also fail with any one
# clock gate's test enable tied low.
PROJECT_TESTS := tests/frontend_latency.sh tests/core_regs.sh tests/elastic_buffer.sh tests/reset_four_state.sh \
	tests/run_random_start.sh tests/fft_reset.sh tests/axi_reset_race.sh tests/frame_start_error.sh tests/lane_break.sh

.PHONY: project-tests scan-shift
project-tests: bench-sources
	for script in $(PROJECT_TESTS); do bash $$script || exit 1; done

scan-shift: place-top
	bash tests/scan_shift.sh
	bash tests/scan_fault.sh

# Formal proofs that surviving mutants leave the ports unchanged, and caught mutants that must fail
# them. They run outside CI, in about a quarter of an hour.
.PHONY: mutant-proofs
mutant-proofs:
	bash tests/mutant_proofs.sh

# Formal proofs that the banked delay lines and the gated core registers match release 1.2 at
# their ports, the core registers under the release 1.4 interrupt rule, with searches and controls
# that must fail. They run in CI after the top's function run, on one core.
.PHONY: rtl-proofs
rtl-proofs:
	bash tests/rtl_proofs.sh

# The steps run in three lanes side by side, each lane one step after another, on the 15 cores:
# the top's function run (6 threads) and then the RTL proofs (1), the partition's function run
# (5) and then the simulator and the project's scripts (2), and the layout of both levels with
# the checks that read it (4).
# The layout lane needs nothing from the others. Each lane writes its steps' output into its own
# log, which is printed once every lane has ended, and a line for each step as it ends.
FUNCTION_TOP_CORES := 6
FUNCTION_PORT_CORES := 5
EARLY_CORES := 4
CI_LANES := function-top function-port layout
CI_STEPS_function-top := function-top rtl-proofs
CI_STEPS_function-port := function-port bench lint model-tests $(if $(UNIT_SCRIPTS),unit-tests) project-tests
CI_STEPS_layout := synth-port equiv-port place-port route-port synth-top equiv-top place-top route-top early-port \
	early-top floorplan-check scan-shift flow-checks-port flow-checks-top equiv-final-port equiv-final-top tm2-spacing
CI_LOGS := build/ci/lanes

.PHONY: ci
ci-lane-%:
	@for step in $(CI_STEPS_$*); do \
		echo "=== $$step" >> $(CI_LOGS)/$*.log; \
		start=$$(date +%s); \
		if $(MAKE) --no-print-directory $$step >> $(CI_LOGS)/$*.log 2>&1; then result=pass; else result=FAIL; fi; \
		echo "$$result $$step $$(( $$(date +%s) - start )) s" | tee -a $(CI_LOGS)/$*.steps; \
	done

ci:
	@rm -rf $(CI_LOGS) && mkdir -p $(CI_LOGS)
	@echo "=== tools-check"; \
	if $(MAKE) --no-print-directory tools-check; then echo "pass tools-check" > $(CI_LOGS)/tools.steps; \
	else echo "FAIL tools-check" > $(CI_LOGS)/tools.steps; fi; \
	echo "=== bench-sources"; \
	if $(MAKE) --no-print-directory bench-sources; then echo "pass bench-sources" >> $(CI_LOGS)/tools.steps; \
	else echo "FAIL bench-sources" >> $(CI_LOGS)/tools.steps; fi; \
	start=$$(date +%s); \
	for lane in $(CI_LANES); do $(MAKE) --no-print-directory ci-lane-$$lane & done; \
	wait; \
	for lane in $(CI_LANES); do echo "=== lane $$lane"; cat $(CI_LOGS)/$$lane.log; done; \
	echo "=== lanes ended after $$(( $$(date +%s) - start )) s"; \
	cat $(CI_LOGS)/*.steps; \
	passed=$$(cat $(CI_LOGS)/*.steps | grep -c '^pass '); \
	failed=$$(cat $(CI_LOGS)/*.steps | grep -c '^FAIL '); \
	expected=$$(echo tools-check bench-sources $(foreach lane,$(CI_LANES),$(CI_STEPS_$(lane))) | wc -w); \
	[ $$((passed + failed)) -eq $$expected ] || { echo "FAIL $$((passed + failed)) of $$expected steps reported"; failed=$$((failed + 1)); }; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# SIGN-OFF
# Both levels from their sources to GDS, the project's own checks of the routed block, then the
# whole sign-off run of each level, the partition first. Every step runs, and the target fails
# at the end if any of them failed.
SIGNOFF_STEPS := project-tests scan-shift layout-reports tm2-spacing flow-checks-port flow-checks-top \
	equiv-final-port equiv-final-top signoff-port signoff-top power-table handoff

.PHONY: signoff signoff-port signoff-top
signoff: route-top bench-sources
	@failures=""; \
	for step in $(SIGNOFF_STEPS); do \
		echo "=== $$step"; \
		$(MAKE) --no-print-directory $$step || failures="$$failures $$step"; \
	done; \
	[ -z "$$failures" ] || { echo "failed:$$failures"; exit 1; }

signoff-port: bench-sources
	signoff run signoff/$(PORT).toml -j $(SIGNOFF_CORES)

signoff-top: bench-sources
	signoff run signoff/$(TOP).toml -j $(SIGNOFF_CORES)

# POWER TABLES
# The power of both levels' sign-off runs by group, unit and clock tree, read from the folders
# that sign-off writes. The top counts each partition with the power of the partition's own run.
POWER_REPORTS ?= build/signoff
POWER_RUN ?= the sign-off run in $(POWER_REPORTS)
POWER_TABLES ?= build/power
POWER_TOP ?= $(TOP)

.PHONY: power-table
power-table:
	mkdir -p $(POWER_TABLES)
	python3 flow/scripts/power_table.py $(POWER_REPORTS)/$(PORT) --run "$(POWER_RUN)" \
		--output $(POWER_TABLES)/$(PORT).rst
	python3 flow/scripts/power_table.py $(POWER_REPORTS)/$(POWER_TOP) --run "$(POWER_RUN)" \
		--child $(PORT)=$(POWER_REPORTS)/$(PORT) --output $(POWER_TABLES)/$(TOP).rst

# CHECKS ON THE ROUTED LAYOUT
include flow/final_checks.mk
include flow/checks.mk
include flow/handoff.mk
