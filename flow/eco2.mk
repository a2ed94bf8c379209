# Release 1.4: metal-only ECO on release 1.3's routed database, built from
# its spare cells, included by the top-level Makefile

VER_SYNTH_DIR := $(VER_DIR)/synth
VER_DERIVE_DIR := $(VER_DIR)/patch
VER_PNR_DIR := $(VER_DIR)/pnr
VER_FINAL_DIR := $(VER_DIR)/final

# The signal that the RTL patch changes, kept as a net in a synthesis of the
# old and of the patched RTL
VER_KEPT := fcm_seq.sv:push_leaves
VER_POINTS := u_seq.push_leaves

# Synthesis of the patched RTL, the ECO's files.synth
$(VER_SYNTH_DIR)/inputs.sha256: FORCE $(VER_SRC_DIR)/patched
	$(call content_stamp,$(VER_RTL_FILES) $(FUNC_SDC) $(TOOL_FILES))

$(VER_SYNTH_DIR)/$(TOP).v: SYNTH_DIR := $(VER_SYNTH_DIR)
$(VER_SYNTH_DIR)/$(TOP).v: RTL_FILES := $(VER_RTL_FILES)
$(VER_SYNTH_DIR)/$(TOP).v: $(VER_SYNTH_DIR)/inputs.sha256
	rm -rf $(SYNTH_DIR)/stages $(SYNTH_DIR)/run.json
	$(synth_command) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -30 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -E '^Note: \[FLOW-040\]' $(SYNTH_DIR)/synth.log || true

.PHONY: ver-synth
ver-synth: $(VER_SYNTH_DIR)/$(TOP).v

# Kept-signal syntheses of release 1.3's RTL and of the patched RTL
$(VER_DERIVE_DIR)/kept.sha256: FORCE $(PWR_SRC_DIR)/patched $(VER_SRC_DIR)/patched
	$(call content_stamp,$(PWR_RTL_FILES) $(VER_RTL_FILES) scripts/eco_keep.py $(FUNC_SDC) $(TOOL_FILES))

$(VER_DERIVE_DIR)/old/$(TOP).v $(VER_DERIVE_DIR)/new/$(TOP).v &: $(VER_DERIVE_DIR)/kept.sha256
	python3 scripts/eco_keep.py $(PWR_SRC_DIR)/rtl $(VER_DERIVE_DIR)/old/rtl $(VER_KEPT)
	python3 scripts/eco_keep.py $(VER_SRC_DIR)/rtl $(VER_DERIVE_DIR)/new/rtl $(VER_KEPT)
	for side in old new; do \
	    $(MAKE) --no-print-directory -s ver-kept-synth KEPT_DIR=$(VER_DERIVE_DIR)/$$side || exit 1; \
	done

.PHONY: ver-kept-synth
ver-kept-synth: SYNTH_DIR = $(KEPT_DIR)
ver-kept-synth: RTL_FILES = $(addprefix $(KEPT_DIR)/rtl/,$(notdir $(VER_RTL_FILES)))
ver-kept-synth:
	rm -rf $(SYNTH_DIR)/stages $(SYNTH_DIR)/run.json
	$(synth_command) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -30 $(SYNTH_DIR)/synth.log; exit 1; }

ver_libraries = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(foreach macro,$(MACROS),$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)

# The patch against release 1.3's routed netlist, from rewiring and spare
# cells alone
$(VER_DERIVE_DIR)/patch.tcl $(VER_DERIVE_DIR)/patched.v &: $(FINAL_DIR)/$(TOP).v $(FINAL_DIR)/$(TOP).def \
		$(VER_SYNTH_DIR)/$(TOP).v $(VER_DERIVE_DIR)/old/$(TOP).v $(VER_DERIVE_DIR)/new/$(TOP).v \
		scripts/eco_spares.py scripts/eco_patch.py | $(PNR_DIR)/6_eco.odb
	python3 scripts/eco_spares.py --implemented $(FINAL_DIR)/$(TOP).v --layout $(FINAL_DIR)/$(TOP).def \
		--resynthesized $(VER_SYNTH_DIR)/$(TOP).v \
		--old-kept $(VER_DERIVE_DIR)/old/$(TOP).v --new-kept $(VER_DERIVE_DIR)/new/$(TOP).v \
		--points $(VER_POINTS) --netlist $(VER_DERIVE_DIR)/patched.v --patch $(VER_DERIVE_DIR)/patch.tcl \
		--report $(VER_DERIVE_DIR)/patch.rpt --liberty $(ver_libraries) > $(VER_DERIVE_DIR)/derive.log 2>&1 \
		|| { tail -20 $(VER_DERIVE_DIR)/derive.log; exit 1; }
	cat $(VER_DERIVE_DIR)/patch.rpt

.PHONY: ver-patch
ver-patch: $(VER_DERIVE_DIR)/patch.tcl

# Layout stage on release 1.3's routed database
VER_ECO_INPUTS := $(PNR_DIR)/6_eco.odb $(VER_DERIVE_DIR)/patch.tcl $(FUNC_SDC) \
	$(wildcard flow/settings.tcl flow/rules.tcl flow/decap.tcl flow/spare_eco.tcl scripts/gds_merge.py \
	scripts/layout_changes.py) tools/tools.mk

$(VER_PNR_DIR)/7_eco2.sha256: FORCE $(PNR_DIR)/6_eco.odb $(VER_DERIVE_DIR)/patch.tcl
	$(call content_stamp,$(VER_ECO_INPUTS))

$(VER_PNR_DIR)/7_eco2.odb $(VER_FINAL_DIR)/$(TOP).def $(VER_FINAL_DIR)/$(TOP).v $(VER_FINAL_DIR)/$(TOP).gds &: $(VER_PNR_DIR)/7_eco2.sha256
	ECO_PATCH=$(abspath $(VER_DERIVE_DIR)/patch.tcl) ECO_PNR_DIR=$(abspath $(VER_PNR_DIR)) \
		ECO_FINAL_DIR=$(abspath $(VER_FINAL_DIR)) ECO_START_DEF=$(abspath $(FINAL_DIR)/$(TOP).def) \
		$(pnr_run) flow/spare_eco.tcl > $(VER_PNR_DIR)/7_eco2.log 2>&1 \
		|| { tail -30 $(VER_PNR_DIR)/7_eco2.log; rm -f $<; exit 1; }
	grep -E '^(eco2|gds_merge|layout_changes):' $(VER_PNR_DIR)/7_eco2.log || true

.PHONY: ver-final
ver-final: $(VER_PNR_DIR)/7_eco2.odb $(VER_SYNTH_DIR)/$(TOP).v

# Equivalence of the ECO's routed netlist with the patched RTL
$(VER_DIR)/eq/passed: $(VER_FINAL_DIR)/$(TOP).v $(VER_SYNTH_DIR)/$(TOP).v
	rm -f $@
	mkdir -p $(@D)
	$(EQUIV_SCRIPT) $< $(@D) $(TOP) $(VER_SYNTH_DIR)/stages "$(MACROS)" $(VER_RTL_FILES) > $(@D)/run.log 2>&1 \
		|| { tail -20 $(@D)/run.log; exit 1; }
	tail -3 $(@D)/run.log
	touch $@

.PHONY: ver-eq
ver-eq: $(VER_DIR)/eq/passed

# stack_spill on the routed netlists: it must fail on release 1.3's and pass
# on the ECO's
.PHONY: ver-netlist-test
ver-netlist-test: $(FINAL_DIR)/$(TOP).v $(VER_FINAL_DIR)/$(TOP).v $(VER_SRC_DIR)/patched
	SIM_COMMAND='$(sim_four_state)' DESIGN_JSON=$(VER_DESIGN) NETLIST_TEST_DIR=$(VER_DIR)/netlist_test \
		scripts/netlist_test release-1.3 $(FINAL_DIR)/$(TOP).v fail
	SIM_COMMAND='$(sim_four_state)' DESIGN_JSON=$(VER_DESIGN) NETLIST_TEST_DIR=$(VER_DIR)/netlist_test \
		scripts/netlist_test release-1.4 $(VER_FINAL_DIR)/$(TOP).v pass
