# Tool commands of the flow, included by the top-level Makefile

SYNTH_EXE ?= gatesyn
PNR_EXE ?= laypnr
SIM_EXE ?= poppy
EQUIV_EXE ?= eqcheck

# Versions go into the content stamps, so a new tool reruns its stages
TOOL_VERSIONS := $(shell for tool in $(SYNTH_EXE) $(PNR_EXE) $(EQUIV_EXE); do $$tool --version 2>&1 | head -1; done)

# Synthesis
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_PARAMETERS ?=
synth_command = $(SYNTH_EXE) --run-record $(SYNTH_DIR)/run.json $(SYNTH_SCRIPT) \
	$(SYNTH_DIR) $(TOP) $(FUNC_SDC) "$(MACROS)" "$(SYNTH_PARAMETERS)" $(RTL_FILES)

# Equivalence of a netlist against the RTL
EQUIV_SCRIPT := tools/eqcheck.sh
equiv_command = $(EQUIV_SCRIPT) $(1) $(2) $(TOP) $(SYNTH_DIR)/stages "$(MACROS)" $(RTL_FILES)

# Four-state simulation without timing checks; the words after it are the
# top module and its sources
sim_four_state = $(SIM_EXE) sim -nospecify --threads $(or $(NUM_CORES),4) --top

TOOL_FILES := tools/tools.mk $(SYNTH_SCRIPT) $(EQUIV_SCRIPT)
