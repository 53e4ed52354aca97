# KIT
PDK_ROOT ?= /opt/pdk
export PDK_ROOT
KIT_REF := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SRAM_VERILOG := $(KIT_REF)/sg13g2_sram/verilog

# SYNTHESIS
# Arguments of the script: design= sdc= out= and, for the top, blackbox= libs= lefs=.
SYNTH_THREADS := 4
SYNTHESIZE := gatesyn tools/synth.tcl threads=$(SYNTH_THREADS)
SYNTH_TOOL_FILES := tools/synth.tcl tools/tools.mk

# LINT
# The SRAM models are read as trusted text, the clock cells as bare port lists.
LINT := gatesyn lint --rules chip --empty-blackboxes --ours tools/lint_cells.sv \
	--ours $(SRAM_VERILOG)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	--ours $(SRAM_VERILOG)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
	--ours $(SRAM_VERILOG)/RM_IHPSG13_2P_core_behavioral_ideal.v
lint_macros = $(foreach macro,$(1),--ours $(SRAM_VERILOG)/$(macro).v)

# SIMULATION
SIM_THREADS := 2
SIMULATE := poppy sim --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) -DFUNCTIONAL --timescale 1ns/1ps
SIM_MODELS := $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	$(SRAM_VERILOG)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(SRAM_VERILOG)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
	$(SRAM_VERILOG)/RM_IHPSG13_2P_core_behavioral_ideal.v
sim_macros = $(foreach macro,$(1),$(SRAM_VERILOG)/$(macro).v)

# PLACE AND ROUTE
# The flow scripts take the router through OPENROAD_EXE and the thread count through NUM_CORES.
LAYOUT_THREADS := 2
PNR_EXE := /usr/local/bin/laypnr
LAYOUT_TOOL_VARIABLES := OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(LAYOUT_THREADS)
WIRING_CHECK_TCL := tools/wiring_check.tcl

# The router's tree builder trades skew for data-path slack unless -max_skew bounds it. Its bound
# counts a reserve for the routed wires. The partition's share of the block's skew is 0.2 ns, and
# its routed tree came out 0.03 to 0.04 ns wider than the builder's figure, so the partition's
# bound is 0.12 ns. At 0.25 ns the builder left a branch of 300 registers 0.23 ns ahead of the
# rest. The top keeps 0.25 ns of its 0.35 ns share. Left free, the builder also copies the clock
# mux near groups of sinks and grows a tree behind each copy, which put 15 to 17 levels and 2.5 ns
# into the partition's core tree, so -no_gate_clones keeps the one mux at the root.
PORT_CTS_TOOL_ARGS := -max_skew 0.12 -no_gate_clones
TOP_CTS_TOOL_ARGS := -max_skew 0.25 -no_gate_clones

# EQUIVALENCE
# The checker refuses paths through links and inputs in its working folder, so each proof runs in
# the real build folder with its inputs one folder below. Several clocks need control_rule off,
# which leaves glitches and crossings to the crossing check.
EQUIV_THREADS := 2
EQUIV_WALL_S := 1200
SRAM_SLOW_LIBS = $(foreach macro,$(1),$(KIT_REF)/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)
STDCELL_SLOW_LIB := $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib

# $(call prove_equivalence,TOP,NETLIST,STAGES,LIBS,RTL,CLOCKS,FOLDER,BLACKBOXES)
define prove_equivalence
	rm -rf $(7) && mkdir -p $(7)/in
	gatesyn ref --threads $(EQUIV_THREADS) --top $(1) $(addprefix --lib ,$(4)) $(addprefix --blackbox ,$(8)) \
		-o $(7)/in/ref.v --findings $(7)/in/ref.found $(5) > $(7)/ref.log 2>&1 || { tail -5 $(7)/ref.log; exit 1; }
	cp $(2) $(7)/in/net.v
	cp -r $(3) $(7)/in/stages
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(1)'"; \
	  echo "verilog_design2_top: '$(1)'"; \
	  echo "liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(4),'$(lib)'))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [$(subst $(space),$(comma) ,$(foreach clock,$(6),'$(clock)'))]"; \
	  echo "hints: ['in/stages']"; \
	  echo "control_rule: off"; \
	  echo "threads: $(EQUIV_THREADS)"; \
	  echo "budget_wall_s: $(EQUIV_WALL_S)"; \
	  echo "report_json: 'report.json'"; } > $(7)/job.yaml
	cd $$(realpath $(7)) && eqcheck --config job.yaml > run.log 2>&1 || { tail -3 run.log; exit 1; }
	tail -1 $(7)/run.log
endef
empty :=
space := $(empty) $(empty)
comma := ,

# ROUTED NETLIST EQUIVALENCE
# The routed netlist holds the stitched scan chains. scan_en is held at 0, so that every scan flop
# takes its functional input. The outputs in REMOVED (scan_out in the partition, which the RTL
# drives 0) are taken off the reference and off a copy of the netlist. Each of EDITS,
# INSTANCE.PIN=NET, connects a pin of the copy as the RTL does, and the proof says nothing about
# the net it replaces.
# $(call prove_routed_equivalence,TOP,NETLIST,STAGES,LIBS,RTL,CLOCKS,FOLDER,BLACKBOXES,REMOVED,EDITS)
define prove_routed_equivalence
	rm -rf $(7) && mkdir -p $(7)/in
	gatesyn ref --threads $(EQUIV_THREADS) --top $(1) $(addprefix --lib ,$(4)) $(addprefix --blackbox ,$(8)) \
		$(addprefix --remove-port ,$(9)) -o $(7)/in/ref.v --findings $(7)/in/ref.found $(5) > $(7)/ref.log 2>&1 || \
		{ tail -5 $(7)/ref.log; exit 1; }
	python3 tools/equiv_netlist.py $(2) $(7)/in/net.v --top $(1) $(addprefix --drop-output ,$(9)) $(addprefix --connect ,$(10))
	cp -r $(3) $(7)/in/stages
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(1)'"; \
	  echo "verilog_design2_top: '$(1)'"; \
	  echo "liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(4),'$(lib)'))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [$(subst $(space),$(comma) ,$(foreach clock,$(6),'$(clock)'))]"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "hints: ['in/stages']"; \
	  echo "control_rule: off"; \
	  echo "threads: $(EQUIV_THREADS)"; \
	  echo "budget_wall_s: $(EQUIV_WALL_S)"; \
	  echo "report_json: 'report.json'"; } > $(7)/job.yaml
	cd $$(realpath $(7)) && eqcheck --config job.yaml > run.log 2>&1 || { tail -3 run.log; exit 1; }
	tail -1 $(7)/run.log
endef

# INSTALLED TOOLS
# Every command above must be on the path; CI checks them first.
TOOL_COMMANDS := gatesyn laypnr poppy eqcheck
