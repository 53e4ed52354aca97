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

# EQUIVALENCE
EQUIV_THREADS := 2
REFERENCE := gatesyn ref --threads $(EQUIV_THREADS)
EQUIVALENCE := eqcheck

# INSTALLED TOOLS
# Every command above must be on the path; CI checks them first.
TOOL_COMMANDS := gatesyn laypnr poppy eqcheck
