# Release 1.2: functional ECO on release 1.1's routed database, included by
# the top-level Makefile

ECO1_SYNTH_DIR := $(ECO1_DIR)/synth
ECO1_DERIVE_DIR := $(ECO1_DIR)/patch
ECO1_PNR_DIR := $(ECO1_DIR)/pnr
ECO1_FINAL_DIR := $(ECO1_DIR)/final

# Where the change is made first: RTL signals kept as nets in a synthesis of
# the old and of the patched RTL, and registers that are always rebuilt
ECO1_KEPT := fcm_seq.sv:removed
ECO1_POINTS := u_seq.removed
ECO1_REBUILD := u_seq.fetch_index u_seq.fetch_addr u_seq.s0_expected u_seq.match_timeout_set
ECO1_TRACE_BENCH := tests/cases/eco_trace_tb.sv

eco1_libraries = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(foreach macro,$(MACROS),$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)
eco1_models = $(addprefix $(PDK_ROOT)/ihp-sg13g2/libs.ref/,sg13g2_stdcell/verilog/sg13g2_udp.v \
	sg13g2_stdcell/verilog/sg13g2_stdcell.v sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v) \
	$(foreach macro,$(MACROS),$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/$(macro).v)

# Synthesis of the patched RTL, the ECO's files.synth
$(ECO1_SYNTH_DIR)/inputs.sha256: FORCE $(ECO1_SRC_DIR)/patched
	$(call content_stamp,$(ECO1_RTL_FILES) $(FUNC_SDC) $(TOOL_FILES))

$(ECO1_SYNTH_DIR)/$(TOP).v: SYNTH_DIR := $(ECO1_SYNTH_DIR)
$(ECO1_SYNTH_DIR)/$(TOP).v: RTL_FILES := $(ECO1_RTL_FILES)
$(ECO1_SYNTH_DIR)/$(TOP).v: $(ECO1_SYNTH_DIR)/inputs.sha256
	rm -rf $(SYNTH_DIR)/stages $(SYNTH_DIR)/run.json
	$(synth_command) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -30 $(SYNTH_DIR)/synth.log; exit 1; }

# Kept-signal syntheses of the old and the patched RTL
$(ECO1_DERIVE_DIR)/kept.sha256: FORCE $(ECO1_SRC_DIR)/patched
	$(call content_stamp,$(RTL_FILES) $(ECO1_RTL_FILES) scripts/eco_keep.py $(FUNC_SDC) $(TOOL_FILES))

$(ECO1_DERIVE_DIR)/old/$(TOP).v $(ECO1_DERIVE_DIR)/new/$(TOP).v &: $(ECO1_DERIVE_DIR)/kept.sha256
	python3 scripts/eco_keep.py rtl $(ECO1_DERIVE_DIR)/old/rtl $(ECO1_KEPT)
	python3 scripts/eco_keep.py $(ECO1_SRC_DIR)/rtl $(ECO1_DERIVE_DIR)/new/rtl $(ECO1_KEPT)
	for side in old new; do \
	    $(MAKE) --no-print-directory -s eco1-kept-synth KEPT_DIR=$(ECO1_DERIVE_DIR)/$$side || exit 1; \
	done

.PHONY: eco1-kept-synth
eco1-kept-synth: SYNTH_DIR = $(KEPT_DIR)
eco1-kept-synth: RTL_FILES = $(addprefix $(KEPT_DIR)/rtl/,$(notdir $(ECO1_RTL_FILES)))
eco1-kept-synth:
	rm -rf $(SYNTH_DIR)/stages $(SYNTH_DIR)/run.json
	$(synth_command) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -30 $(SYNTH_DIR)/synth.log; exit 1; }

# Register states of pattern ends, from the patched RTL's netlist
$(ECO1_DERIVE_DIR)/trace.vcd: $(ECO1_SYNTH_DIR)/$(TOP).v $(ECO1_TRACE_BENCH)
	mkdir -p $(@D)
	$(sim_four_state) eco_trace_tb $(eco1_models) $< $(ECO1_TRACE_BENCH) +dump=$@ > $(@D)/trace.log 2>&1 \
		|| { tail -20 $(@D)/trace.log; exit 1; }

# The patch, and the patched netlist before layout
$(ECO1_DERIVE_DIR)/patch.tcl $(ECO1_DERIVE_DIR)/patched.v &: $(FINAL_DIR)/$(TOP).v $(ECO1_SYNTH_DIR)/$(TOP).v \
		$(ECO1_DERIVE_DIR)/old/$(TOP).v $(ECO1_DERIVE_DIR)/new/$(TOP).v $(ECO1_DERIVE_DIR)/trace.vcd scripts/eco_patch.py
	python3 scripts/eco_patch.py --implemented $(FINAL_DIR)/$(TOP).v --resynthesized $(ECO1_SYNTH_DIR)/$(TOP).v \
		--old-kept $(ECO1_DERIVE_DIR)/old/$(TOP).v --new-kept $(ECO1_DERIVE_DIR)/new/$(TOP).v \
		--points $(ECO1_POINTS) --rebuild $(ECO1_REBUILD) --trace $(ECO1_DERIVE_DIR)/trace.vcd \
		--netlist $(ECO1_DERIVE_DIR)/patched.v --patch $(ECO1_DERIVE_DIR)/patch.tcl \
		--report $(ECO1_DERIVE_DIR)/patch.rpt --liberty $(eco1_libraries) > $(ECO1_DERIVE_DIR)/derive.log 2>&1 \
		|| { grep -v '  rebuilt' $(ECO1_DERIVE_DIR)/derive.log | tail -20; exit 1; }
	grep -v '  rebuilt' $(ECO1_DERIVE_DIR)/patch.rpt | tail -12

.PHONY: eco1-patch
eco1-patch: $(ECO1_DERIVE_DIR)/patch.tcl

# Layout ECO stage on release 1.1's routed database
ECO1_INPUTS := $(PNR_DIR)/6_eco.odb $(ECO1_DERIVE_DIR)/patch.tcl $(FUNC_SDC) \
	$(wildcard flow/settings.tcl flow/rules.tcl flow/decap.tcl flow/functional_eco.tcl scripts/gds_merge.py) tools/tools.mk

$(ECO1_PNR_DIR)/7_eco1.sha256: FORCE $(PNR_DIR)/6_eco.odb $(ECO1_DERIVE_DIR)/patch.tcl
	$(call content_stamp,$(ECO1_INPUTS))

$(ECO1_PNR_DIR)/7_eco1.odb $(ECO1_FINAL_DIR)/$(TOP).def $(ECO1_FINAL_DIR)/$(TOP).v $(ECO1_FINAL_DIR)/$(TOP).gds &: $(ECO1_PNR_DIR)/7_eco1.sha256
	ECO_PATCH=$(abspath $(ECO1_DERIVE_DIR)/patch.tcl) ECO_PNR_DIR=$(abspath $(ECO1_PNR_DIR)) \
		ECO_FINAL_DIR=$(abspath $(ECO1_FINAL_DIR)) \
		$(pnr_run) flow/functional_eco.tcl > $(ECO1_PNR_DIR)/7_eco1.log 2>&1 \
		|| { tail -30 $(ECO1_PNR_DIR)/7_eco1.log; rm -f $<; exit 1; }
	grep -E '^(eco1|gds_merge):' $(ECO1_PNR_DIR)/7_eco1.log || true

.PHONY: eco1-final
eco1-final: $(ECO1_PNR_DIR)/7_eco1.odb $(ECO1_SYNTH_DIR)/$(TOP).v

# Equivalence of the ECO's routed netlist with the patched RTL
$(ECO1_DIR)/eq/passed: $(ECO1_FINAL_DIR)/$(TOP).v $(ECO1_SYNTH_DIR)/$(TOP).v
	rm -f $@
	mkdir -p $(@D)
	$(EQUIV_SCRIPT) $< $(@D) $(TOP) $(ECO1_SYNTH_DIR)/stages "$(MACROS)" $(ECO1_RTL_FILES) > $(@D)/run.log 2>&1 \
		|| { tail -20 $(@D)/run.log; exit 1; }
	tail -3 $(@D)/run.log
	touch $@

.PHONY: eco1-eq
eco1-eq: $(ECO1_DIR)/eq/passed
