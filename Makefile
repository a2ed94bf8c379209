# Haro-FCM build

SHELL := bash
.SHELLFLAGS := -eu -o pipefail -c
.DEFAULT_GOAL := synth

# Release under work
# Releases 1.1 and 1.2 share the flow's stages under build/, release 1.3 has
# its own RTL, synthesis and layout under build/pwr/, and release 1.4 is a
# metal-only ECO on that layout (see "Release under sign-off" below).
# Release 1.5, the 133 MHz grade, runs the flow's stages again on release
# 1.4's function under build/grade/, with its own functional constraints.
# Release 1.6 mends two faults of that RTL and runs the grade's flow again
# under build/fix/. It is the default.
RELEASE ?= 1.6
FUNC_SDC := constraints/haro_fcm_func.sdc
ifneq ($(filter 1.3 1.4,$(RELEASE)),)
DESIGN := pwr/design.json
FLOW_ROOT := build/pwr
FLOW_VARIANT := pwr
else ifeq ($(RELEASE),1.5)
DESIGN := grade/design.json
FLOW_ROOT := build/grade
FLOW_VARIANT := grade
FUNC_SDC := constraints/haro_fcm_133_func.sdc
export SDC_FILE := $(abspath $(FUNC_SDC))
else ifeq ($(RELEASE),1.6)
DESIGN := fix/design.json
FLOW_ROOT := build/fix
FLOW_VARIANT := grade
FUNC_SDC := constraints/haro_fcm_133_func.sdc
export SDC_FILE := $(abspath $(FUNC_SDC))
else
DESIGN := design.json
FLOW_ROOT := build
FLOW_VARIANT := base
endif
export FLOW_VARIANT

design_field = $(shell python3 -c 'import json; value = json.load(open("$(or $(2),$(DESIGN))"))$(1); print(" ".join(value) if isinstance(value, list) else value)')
TOP := $(call design_field,["top"])
RTL_FILES := $(call design_field,["files"])
MACROS := $(call design_field,["macros"])
SHIFT_SDC := constraints/haro_fcm_shift.sdc

SYNTH_DIR := $(FLOW_ROOT)/synth
EQUIV_DIR := $(FLOW_ROOT)/eq
PNR_DIR := $(FLOW_ROOT)/pnr
FINAL_DIR := $(FLOW_ROOT)/final
PLACED_DEF := $(PNR_DIR)/2_place.def
PLACED_NETLIST := $(PNR_DIR)/2_place.v

include tools/tools.mk

# Content stamps
# A stamp holds the sha256 of its inputs and is rewritten only when that
# changes, so a stage reruns on new content and never on a new date alone.
define content_stamp
	@mkdir -p $(@D)
	@{ echo "$(TOOL_VERSIONS) flow variant $(FLOW_VARIANT)"; sha256sum $(1); } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi
endef

.PHONY: FORCE
FORCE:

# Synthesis
SYNTH_INPUTS := $(DESIGN) $(RTL_FILES) $(FUNC_SDC) $(TOOL_FILES)

$(SYNTH_DIR)/inputs.sha256: FORCE $(RTL_FILES)
	$(call content_stamp,$(SYNTH_INPUTS))

$(SYNTH_DIR)/$(TOP).v: $(SYNTH_DIR)/inputs.sha256
	rm -rf $(SYNTH_DIR)/stages $(SYNTH_DIR)/run.json
	$(synth_command) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -30 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -E '^(Warning|Note: \[FLOW-040\])' $(SYNTH_DIR)/synth.log | tail -20 || true

.PHONY: synth
synth: $(SYNTH_DIR)/$(TOP).v

# Release 1.2 sources
# Release 1.1's rtl/ and tb/ stay as they were frozen, so the flow still
# rebuilds its database. The ECO's changes are patches in eco/, applied in
# the order of their names to a copy of both folders, and eco/design.json
# names the patched copies.
ECO1_DIR := build/eco1
ECO1_SRC_DIR := $(ECO1_DIR)/src
ECO1_DESIGN := eco/design.json
ECO1_PATCHES := $(sort $(wildcard eco/*.patch))
ECO1_RTL_FILES := $(call design_field,["files"],$(ECO1_DESIGN))
ECO1_BENCH_FILES := $(call design_field,["bench"]["files"],$(ECO1_DESIGN))

$(ECO1_SRC_DIR)/inputs.sha256: FORCE
	$(call content_stamp,$(sort $(wildcard rtl/* tb/*)) $(ECO1_PATCHES) $(ECO1_DESIGN))

# A patch must apply exactly, without fuzz, or the copy is not made.
$(ECO1_SRC_DIR)/patched: $(ECO1_SRC_DIR)/inputs.sha256
	rm -rf $(ECO1_SRC_DIR)/rtl $(ECO1_SRC_DIR)/tb $@
	cp -r rtl tb $(ECO1_SRC_DIR)/
	for patch in $(ECO1_PATCHES); do \
	    echo "applying $$patch"; \
	    patch -p1 -d $(ECO1_SRC_DIR) --batch --forward --fuzz=0 --reject-file=- --no-backup-if-mismatch < $$patch; \
	done
	for file in $(ECO1_RTL_FILES) $(ECO1_BENCH_FILES); do \
	    test -f $$file || { echo "$(ECO1_DESIGN) names $$file, which the patched copy lacks"; exit 1; }; \
	done
	touch $@

$(ECO1_RTL_FILES) $(ECO1_BENCH_FILES): $(ECO1_SRC_DIR)/patched ;

.PHONY: eco-source
eco-source: $(ECO1_SRC_DIR)/patched

# Release 1.3 sources
# Release 1.3 gates the clocks of release 1.2's RTL. Its patches in pwr/ go
# onto a copy of release 1.2's patched RTL, and pwr/design.json names that
# copy, with release 1.2's testbench unchanged.
PWR_DIR := build/pwr
PWR_SRC_DIR := $(PWR_DIR)/src
PWR_DESIGN := pwr/design.json
PWR_PATCHES := $(sort $(wildcard pwr/*.patch))
PWR_RTL_FILES := $(call design_field,["files"],$(PWR_DESIGN))

$(PWR_SRC_DIR)/inputs.sha256: FORCE $(ECO1_SRC_DIR)/patched
	$(call content_stamp,$(ECO1_RTL_FILES) $(PWR_PATCHES) $(PWR_DESIGN))

$(PWR_SRC_DIR)/patched: $(PWR_SRC_DIR)/inputs.sha256
	rm -rf $(PWR_SRC_DIR)/rtl $@
	cp -r $(ECO1_SRC_DIR)/rtl $(PWR_SRC_DIR)/
	for patch in $(PWR_PATCHES); do \
	    echo "applying $$patch"; \
	    patch -p1 -d $(PWR_SRC_DIR) --batch --forward --fuzz=0 --reject-file=- --no-backup-if-mismatch < $$patch; \
	done
	for file in $(PWR_RTL_FILES); do \
	    test -f $$file || { echo "$(PWR_DESIGN) names $$file, which the patched copy lacks"; exit 1; }; \
	done
	touch $@

$(PWR_RTL_FILES): $(PWR_SRC_DIR)/patched ;

.PHONY: pwr-source
pwr-source: $(PWR_SRC_DIR)/patched

# Release 1.4 sources
# Release 1.4 fixes release 1.3 by a metal-only ECO on its routed database
# and extends release 1.2's testbench and model. Its patches in ver/ go onto
# a copy of release 1.3's patched RTL and of release 1.2's patched tb/, and
# ver/design.json names those copies.
VER_DIR := build/ver
VER_SRC_DIR := $(VER_DIR)/src
VER_DESIGN := ver/design.json
VER_PATCHES := $(sort $(wildcard ver/*.patch))
VER_RTL_FILES := $(call design_field,["files"],$(VER_DESIGN))
VER_BENCH_FILES := $(call design_field,["bench"]["files"],$(VER_DESIGN))

$(VER_SRC_DIR)/inputs.sha256: FORCE $(ECO1_SRC_DIR)/patched $(PWR_SRC_DIR)/patched
	$(call content_stamp,$(PWR_RTL_FILES) $(ECO1_BENCH_FILES) $(VER_PATCHES) $(VER_DESIGN))

$(VER_SRC_DIR)/patched: $(VER_SRC_DIR)/inputs.sha256
	rm -rf $(VER_SRC_DIR)/rtl $(VER_SRC_DIR)/tb $@
	cp -r $(PWR_SRC_DIR)/rtl $(ECO1_SRC_DIR)/tb $(VER_SRC_DIR)/
	for patch in $(VER_PATCHES); do \
	    echo "applying $$patch"; \
	    patch -p1 -d $(VER_SRC_DIR) --batch --forward --fuzz=0 --reject-file=- --no-backup-if-mismatch < $$patch; \
	done
	for file in $(VER_RTL_FILES) $(VER_BENCH_FILES); do \
	    test -f $$file || { echo "$(VER_DESIGN) names $$file, which the patched copy lacks"; exit 1; }; \
	done
	touch $@

$(VER_RTL_FILES) $(VER_BENCH_FILES): $(VER_SRC_DIR)/patched ;

.PHONY: ver-source
ver-source: $(VER_SRC_DIR)/patched

# Release 1.6 sources
# Release 1.6 mends two faults of the RTL that releases 1.4 and 1.5 share,
# and adds their tests to release 1.4's testbench. Its patches in fix/ go
# onto a copy of release 1.4's patched RTL and testbench, and
# fix/design.json names that copy.
FIX_DIR := build/fix
FIX_SRC_DIR := $(FIX_DIR)/src
FIX_DESIGN := fix/design.json
FIX_PATCHES := $(sort $(wildcard fix/*.patch))
FIX_RTL_FILES := $(call design_field,["files"],$(FIX_DESIGN))
FIX_BENCH_FILES := $(call design_field,["bench"]["files"],$(FIX_DESIGN))

$(FIX_SRC_DIR)/inputs.sha256: FORCE $(VER_SRC_DIR)/patched
	$(call content_stamp,$(VER_RTL_FILES) $(VER_BENCH_FILES) $(FIX_PATCHES) $(FIX_DESIGN))

$(FIX_SRC_DIR)/patched: $(FIX_SRC_DIR)/inputs.sha256
	rm -rf $(FIX_SRC_DIR)/rtl $(FIX_SRC_DIR)/tb $@
	cp -r $(VER_SRC_DIR)/rtl $(VER_SRC_DIR)/tb $(FIX_SRC_DIR)/
	for patch in $(FIX_PATCHES); do \
	    echo "applying $$patch"; \
	    patch -p1 -d $(FIX_SRC_DIR) --batch --forward --fuzz=0 --reject-file=- --no-backup-if-mismatch < $$patch; \
	done
	for file in $(FIX_RTL_FILES) $(FIX_BENCH_FILES); do \
	    test -f $$file || { echo "$(FIX_DESIGN) names $$file, which the patched copy lacks"; exit 1; }; \
	done
	touch $@

$(FIX_RTL_FILES) $(FIX_BENCH_FILES): $(FIX_SRC_DIR)/patched ;

.PHONY: fix-source
fix-source: $(FIX_SRC_DIR)/patched

# Release 1.6's new tests on the RTL of releases 1.4 and 1.5, where the
# ISSUE_GAP test must fail
.PHONY: fix-tests-before
fix-tests-before: $(VER_SRC_DIR)/patched $(FIX_SRC_DIR)/patched
	SIM_COMMAND='$(sim_four_state)' RTL_DESIGN_JSON=$(VER_DESIGN) BENCH_DESIGN_JSON=$(FIX_DESIGN) \
		tests/cases/fix_tests_before.sh $(FIX_DIR)/tests_before

# Each new test of release 1.4 against a copy of the RTL or model with the
# fault it looks for (tests/faults/)
.PHONY: bench-faults bench-faults-harmless
bench-faults-harmless: $(PWR_SRC_DIR)/patched $(VER_SRC_DIR)/patched
	SIM_COMMAND='$(sim_four_state)' DESIGN_JSON=$(VER_DESIGN) tests/cases/bench_faults_harmless.sh $(VER_DIR)/bench_faults/harmless

bench-faults: bench-faults-harmless
	SIM_COMMAND='$(sim_four_state)' DESIGN_JSON=$(VER_DESIGN) BENCH_FAULTS_DIR=$(VER_DIR)/bench_faults \
		scripts/bench_faults $(FAULTS)

# Design review finding V4
# A one-vector MATCH whose next vector waits in the FIFO behind it: the
# block sets MATCH_TIMEOUT, as "Haro-FCM interface, Sequencing field" asks,
# and the testbench's locked reference model expects none in three of six
# cases. The run shows the model's fault on release 1.4's RTL and model. It
# is neither in CI nor in make signoff.
MATCH_CASE_DIR := $(VER_DIR)/match_timeout_case
kit_models = $(addprefix $(PDK_ROOT)/ihp-sg13g2/libs.ref/,sg13g2_stdcell/verilog/sg13g2_udp.v \
	sg13g2_stdcell/verilog/sg13g2_stdcell.v sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v) \
	$(foreach macro,$(MACROS),$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/$(macro).v)

.PHONY: match-timeout-case
match-timeout-case: $(VER_SRC_DIR)/patched
	mkdir -p $(MATCH_CASE_DIR)
	$(sim_four_state) match_single_timeout_tb $(kit_models) $(VER_SRC_DIR)/tb/fcm_model.sv \
		tests/cases/match_single_timeout_tb.sv $(VER_RTL_FILES) > $(MATCH_CASE_DIR)/run.log 2>&1 \
		|| { tail -20 $(MATCH_CASE_DIR)/run.log; exit 1; }
	grep -E '^(M seen|[0-9]+ of 6 cases)' $(MATCH_CASE_DIR)/run.log
	grep -q '^[0-9]* of 6 cases disagree' $(MATCH_CASE_DIR)/run.log

# Proof that a sign-off mutant changes no output
# Each tests/cases/mutant_NUMBER.patch goes onto a copy of release 1.3's RTL,
# which is synthesized and proved equal to the clean RTL from reset. Both
# sides first take MUTANT_PROOF_MASK, which passes a memory's data input only
# while the memory writes, since a macro ignores it in every other cycle.
# With MUTANT_PROOF_MASK empty the clean RTL is taken as it is.
MUTANT_PROOFS ?= 19 33
MUTANT_PROOF_DIR := $(VER_DIR)/mutant_proofs
MUTANT_PROOF_MASK ?= tests/cases/macro_data_written.patch
apply_patch = patch -p1 -d $(1) --batch --forward --fuzz=0 --reject-file=- --no-backup-if-mismatch < $(2)

$(MUTANT_PROOF_DIR)/%/proved: SYNTH_DIR = $(@D)/synth
$(MUTANT_PROOF_DIR)/%/proved: RTL_FILES = $(addprefix $(@D)/mutant/rtl/,$(notdir $(PWR_RTL_FILES)))
$(MUTANT_PROOF_DIR)/%/proved: tests/cases/mutant_%.patch $(MUTANT_PROOF_MASK) $(PWR_SRC_DIR)/patched FORCE
	rm -rf $(@D)
	mkdir -p $(SYNTH_DIR) $(@D)/clean
	cp -r $(PWR_SRC_DIR)/rtl $(@D)/clean/
	$(if $(MUTANT_PROOF_MASK),$(call apply_patch,$(@D)/clean,$(MUTANT_PROOF_MASK)))
	cp -r $(@D)/clean $(@D)/mutant
	$(call apply_patch,$(@D)/mutant,$<)
	$(synth_command) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -30 $(SYNTH_DIR)/synth.log; exit 1; }
	$(EQUIV_SCRIPT) $(SYNTH_DIR)/$(TOP).v $(@D)/eq $(TOP) $(SYNTH_DIR)/stages "$(MACROS)" \
		$(addprefix $(@D)/clean/rtl/,$(notdir $(PWR_RTL_FILES))) > $(@D)/eq.log 2>&1 \
		|| { grep -E 'difference|Verdict' $(@D)/eq.log | tail -4; echo "mutant $*: not proved"; exit 1; }
	grep -m1 Verdict $(@D)/eq.log
	echo "mutant $*: proved to change no output"
	touch $@

.PHONY: mutant-proofs
mutant-proofs: $(foreach number,$(MUTANT_PROOFS),$(MUTANT_PROOF_DIR)/$(number)/proved)

# Equivalence of release 1.3 with release 1.2's RTL
# A netlist of release 1.3 (its synthesis unless PWR_EQ_NETLIST names
# another) is compared with release 1.2's RTL, each clock gate that release
# 1.3 adds taken as the enable of the registers behind it. A pass shows that
# no gate closes in a cycle where one of its registers would change.
PWR_EQ_NETLIST ?= $(PWR_DIR)/synth/$(TOP).v
PWR_EQ_DIR ?= $(PWR_DIR)/eq12

# Gating table
# Enable rates come from the workload test on release 1.3's RTL, registers
# and their power from release 1.2's sign-off run (make signoff, or
# make RELEASE=1.2 signoff-run), which has to be there first.
PWR_PLAN_BEFORE := build/signoff/haro_fcm_eco1
PWR_PLAN_RUN ?= a sign-off run of release 1.2

.PHONY: gating-plan
gating-plan: $(PWR_SRC_DIR)/patched $(PWR_DIR)/synth/$(TOP).v
	@test -f $(PWR_PLAN_BEFORE)/power/instances.tsv || { echo "no sign-off power report of release 1.2 in $(PWR_PLAN_BEFORE)"; exit 1; }
	SIM_COMMAND='$(sim_four_state)' DESIGN_JSON=$(PWR_DESIGN) scripts/gate_activity $(PWR_DIR)/plan/gates.tsv
	python3 scripts/gating_plan.py --netlist $(PWR_DIR)/synth/$(TOP).v --before-netlist $(ECO1_DIR)/final/$(TOP).v \
		--rates $(PWR_DIR)/plan/gates.tsv --power $(PWR_PLAN_BEFORE)/power/instances.tsv \
		--activity $(PWR_PLAN_BEFORE)/activity/activity.tcl --clock-mhz 114.943 \
		--title "Haro-FCM clock-gating table" --source "release 1.3's synthesis, the workload test on release 1.3's RTL and the power report of $(PWR_PLAN_RUN)" \
		--out doc/clock_gating.rst

.PHONY: pwr-eq12
pwr-eq12: $(PWR_EQ_NETLIST) $(ECO1_SRC_DIR)/patched
	rm -f $(PWR_EQ_DIR)/passed
	mkdir -p $(PWR_EQ_DIR)
	EQUIV_CLOCK_GATES=as_enables $(EQUIV_SCRIPT) $(PWR_EQ_NETLIST) $(PWR_EQ_DIR) $(TOP) $(PWR_DIR)/synth/stages \
		"$(MACROS)" $(ECO1_RTL_FILES) > $(PWR_EQ_DIR)/run.log 2>&1 || { tail -20 $(PWR_EQ_DIR)/run.log; exit 1; }
	tail -3 $(PWR_EQ_DIR)/run.log
	touch $(PWR_EQ_DIR)/passed

# Release under sign-off
# Release 1.1 is the layout of the flow's stages, release 1.2 the functional
# ECO on 1.1's routed database (flow/eco1.mk), and release 1.3 the flow's
# stages again on release 1.3's RTL, under build/pwr/, and release 1.4 the
# metal-only ECO on release 1.3's routed database (flow/eco2.mk). RELEASE
# picks the one that the sign-off steps, the hand-off views and the hand-off
# folder read. For releases 1.2 and 1.4, PNR_DIR and FINAL_DIR stay those of
# the release they start from. An ECO's layout has no stitching log, so its
# scan chains are checked against the lengths that the floorplan check
# traces in it.
ifeq ($(RELEASE),1.1)
RELEASE_DIR := build
RELEASE_DESIGN := design.json
RELEASE_SOURCES :=
SIGNOFF_CONFIG := signoff/haro_fcm.toml
BENCH_OUT := build/signoff/bench
RELEASE_SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).v
RELEASE_DATABASE := build/pnr/6_eco.odb
RELEASE_FINAL_DIR := build/final
RELEASE_LAYOUT_TARGET := final
RELEASE_CHAIN_LOG := build/pnr/2_place.log
else ifeq ($(RELEASE),1.2)
RELEASE_DIR := $(ECO1_DIR)
RELEASE_DESIGN := $(ECO1_DESIGN)
RELEASE_SOURCES := $(ECO1_SRC_DIR)/patched
SIGNOFF_CONFIG := signoff/haro_fcm_eco1.toml
BENCH_OUT := build/signoff/bench_eco1
RELEASE_SYNTH_NETLIST := $(ECO1_DIR)/synth/$(TOP).v
RELEASE_DATABASE := $(ECO1_DIR)/pnr/7_eco1.odb
RELEASE_FINAL_DIR := $(ECO1_DIR)/final
RELEASE_LAYOUT_TARGET := eco1-final
CHECK_LAYOUT := $(RELEASE_FINAL_DIR)/$(TOP).def
CHECK_DIR := $(ECO1_DIR)/project_checks/floorplan
RELEASE_CHAIN_LOG := $(CHECK_DIR)/floorplan.log
else ifeq ($(RELEASE),1.3)
RELEASE_DIR := $(PWR_DIR)
RELEASE_DESIGN := $(PWR_DESIGN)
RELEASE_SOURCES := $(PWR_SRC_DIR)/patched
SIGNOFF_CONFIG := signoff/haro_fcm_pwr.toml
BENCH_OUT := build/signoff/bench_pwr
RELEASE_SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).v
RELEASE_DATABASE := $(PNR_DIR)/6_eco.odb
RELEASE_FINAL_DIR := $(FINAL_DIR)
RELEASE_LAYOUT_TARGET := final
RELEASE_CHAIN_LOG := $(PNR_DIR)/2_place.log
else ifeq ($(RELEASE),1.4)
RELEASE_DIR := $(VER_DIR)
RELEASE_DESIGN := $(VER_DESIGN)
RELEASE_SOURCES := $(PWR_SRC_DIR)/patched $(VER_SRC_DIR)/patched
SIGNOFF_CONFIG := signoff/haro_fcm_ver.toml
BENCH_OUT := build/signoff/bench_ver
RELEASE_SYNTH_NETLIST := $(VER_DIR)/synth/$(TOP).v
RELEASE_DATABASE := $(VER_DIR)/pnr/7_eco2.odb
RELEASE_FINAL_DIR := $(VER_DIR)/final
RELEASE_LAYOUT_TARGET := ver-final
CHECK_LAYOUT := $(RELEASE_FINAL_DIR)/$(TOP).def
CHECK_DIR := $(VER_DIR)/project_checks/floorplan
RELEASE_CHAIN_LOG := $(CHECK_DIR)/floorplan.log
else ifeq ($(RELEASE),1.5)
RELEASE_DIR := $(FLOW_ROOT)
RELEASE_DESIGN := $(DESIGN)
RELEASE_SOURCES := $(PWR_SRC_DIR)/patched $(VER_SRC_DIR)/patched
SIGNOFF_CONFIG := signoff/haro_fcm_133.toml
BENCH_OUT := build/signoff/bench_133
RELEASE_SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).v
RELEASE_DATABASE := $(PNR_DIR)/6_eco.odb
RELEASE_FINAL_DIR := $(FINAL_DIR)
RELEASE_LAYOUT_TARGET := final
RELEASE_CHAIN_LOG := $(PNR_DIR)/2_place.log
else ifeq ($(RELEASE),1.6)
RELEASE_DIR := $(FLOW_ROOT)
RELEASE_DESIGN := $(DESIGN)
RELEASE_SOURCES := $(PWR_SRC_DIR)/patched $(VER_SRC_DIR)/patched $(FIX_SRC_DIR)/patched
SIGNOFF_CONFIG := signoff/haro_fcm_fix.toml
BENCH_OUT := build/signoff/bench_fix
RELEASE_SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).v
RELEASE_DATABASE := $(PNR_DIR)/6_eco.odb
RELEASE_FINAL_DIR := $(FINAL_DIR)
RELEASE_LAYOUT_TARGET := final
RELEASE_CHAIN_LOG := $(PNR_DIR)/2_place.log
else
$(error RELEASE is 1.1, 1.2, 1.3, 1.4, 1.5 or 1.6, not '$(RELEASE)')
endif
RELEASE_LAYOUT := $(RELEASE_FINAL_DIR)/$(TOP).def
SIGNOFF_NAME := $(basename $(notdir $(SIGNOFF_CONFIG)))

# Layout stages, hand-off views and the full sign-off
ifneq ($(wildcard flow/flow.mk),)
include $(wildcard flow/flow.mk flow/views.mk flow/signoff.mk flow/spares.mk)
else
.PHONY: place check-floorplan
place check-floorplan:
	@echo "flow/flow.mk is missing, so there is no layout to build or check"
	@exit 1
endif

# ECO layouts of releases 1.2 and 1.4
# Release 1.6 is a new run from synthesis and needs neither ECO, so
# flow/eco1.mk and flow/eco2.mk, with the scripts that they call, are no
# longer included. They build at commit 3a92e0c (release 1.5), whose make
# signoff still rebuilds and signs off release 1.4.
ECO_LAYOUT_TARGETS := eco1-final eco1-eq ver-final ver-eq ver-netlist-test

.PHONY: $(ECO_LAYOUT_TARGETS)
$(ECO_LAYOUT_TARGETS):
	@echo "$@ belongs to the ECO layouts of releases 1.2 and 1.4, which build at commit 3a92e0c"
	@exit 1

# Equivalence of the placed netlist
EQUIV_NETLIST ?= $(PLACED_NETLIST)

$(EQUIV_DIR)/inputs.sha256: FORCE
	$(call content_stamp,$(EQUIV_NETLIST) $(RTL_FILES) $(TOOL_FILES))

$(EQUIV_DIR)/passed: $(EQUIV_DIR)/inputs.sha256 | $(EQUIV_NETLIST)
	rm -f $@
	$(call equiv_command,$(EQUIV_NETLIST),$(EQUIV_DIR)) > $(EQUIV_DIR)/run.log 2>&1 || { tail -20 $(EQUIV_DIR)/run.log; exit 1; }
	tail -3 $(EQUIV_DIR)/run.log
	touch $@

.PHONY: eq
eq: $(EQUIV_DIR)/passed

# Sign-off checks
# bench-eco1 runs the bench checks of release 1.2 on the patched RTL and
# testbench, and fails when a patch does not apply.
.PHONY: bench bench-eco1 bench-pwr bench-ver bench-grade bench-fix early early-synth
bench: $(RELEASE_SOURCES)
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j 4 --out $(BENCH_OUT)

bench-eco1:
	$(MAKE) --no-print-directory bench RELEASE=1.2

bench-pwr:
	$(MAKE) --no-print-directory bench RELEASE=1.3

bench-ver:
	$(MAKE) --no-print-directory bench RELEASE=1.4

bench-grade:
	$(MAKE) --no-print-directory bench RELEASE=1.5

bench-fix:
	$(MAKE) --no-print-directory bench RELEASE=1.6

early: $(PLACED_DEF)
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF) --out build/signoff/early

early-synth: $(SYNTH_DIR)/$(TOP).v
	signoff run $(SIGNOFF_CONFIG) --early $(SYNTH_DIR)/$(TOP).v --out build/signoff/early-synth

# Continuous integration
# Each step runs on even when an earlier one failed, and build/ci/steps.txt
# records the outcome of each. A failed step that has its own row in the
# list of open items counts as open, as sign-off treats its listed misses,
# so work can land while the miss is on record. Every step runs on the
# newest release, 1.6, but bench-faults, which runs release 1.4's testbench
# fault cases on release 1.4's RTL and testbench.
CI_RELEASE := 1.6
CI_STEPS := bench bench-faults fix-tests-before synth reset-crossings-synth place eq early check-floorplan
PENDING_LIST := $(firstword $(wildcard signoff/pending tb/pending))

.PHONY: ci
ci:
	@mkdir -p build/ci
	@: > build/ci/steps.txt
	@failed=0; \
	for step in $(CI_STEPS); do \
	    echo "=== $$step"; \
	    if $(MAKE) --no-print-directory RELEASE=$(CI_RELEASE) $$step; then \
	        echo "PASS $$step" >> build/ci/steps.txt; \
	    elif [ -n "$(PENDING_LIST)" ] && grep -q "^$$step[[:space:]]" $(PENDING_LIST); then \
	        echo "OPEN $$step: $$(grep "^$$step[[:space:]]" $(PENDING_LIST))" >> build/ci/steps.txt; \
	    else \
	        echo "FAIL $$step" >> build/ci/steps.txt; failed=1; \
	    fi; \
	done; \
	cat build/ci/steps.txt; \
	exit $$failed

.PHONY: clean
clean:
	find build/ -mindepth 1 -maxdepth 1 -exec rm -rf {} +
