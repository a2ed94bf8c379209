# Full sign-off of haro_fcm and the project's own checks, included by the top-level Makefile

SIGNOFF_OUT ?= build/signoff/$(SIGNOFF_NAME)
SIGNOFF_JOBS ?= 8
SIGNOFF_ARGS ?=
SIGNOFF_RUN ?= signoff
PROJECT_CHECKS_DIR ?= $(RELEASE_DIR)/project_checks
FINAL_NETLIST = $(VIEWS_DIR)/$(TOP).v
FINAL_LAYOUT = $(VIEWS_LAYOUT)
layout_tcl = $(PNR_EXE) -no_init -threads $(NUM_CORES) -exit

# Releases under support, each with the same steps
# Every step runs even when an earlier one failed, and steps.txt records
# the outcome of each, so one run lists all the work that is left. Only a
# release whose layout could not be built skips its checks, which are then
# recorded as failed, so that no check reads an older layout.
# check-floorplan comes first, because its chain trace gives scan-shift-final
# the chain lengths of an ECO's layout. Release 1.6 replaces releases 1.4 and
# 1.5, and release 1.5's layout is built first as the start of its frozen
# table and of its clock gate comparison. The earlier releases keep their
# own targets but are no longer signed off here.
SIGNOFF_RELEASES := 1.6
SIGNOFF_REFERENCES := 1.5
SIGNOFF_STEPS := build/project_checks/steps.txt
PROJECT_CHECKS := check-floorplan scan-shift-final reset-xcheck counter-top clock-latency record-rules port-placement-final strip-detour views-check release-eq
ifneq ($(filter 1.3 1.4 1.5 1.6,$(RELEASE)),)
PROJECT_CHECKS += spare-cells
endif
ifeq ($(RELEASE),1.4)
PROJECT_CHECKS += bench-faults ver-netlist-test
endif
ifneq ($(filter 1.5 1.6,$(RELEASE)),)
PROJECT_CHECKS += gates-kept
endif
ifeq ($(RELEASE),1.6)
PROJECT_CHECKS += reset-crossings fix-tests-before
endif

.PHONY: signoff release-layout signoff-run project-checks
signoff:
	@mkdir -p $(dir $(SIGNOFF_STEPS))
	@: > $(SIGNOFF_STEPS)
	@failed=0; \
	for release in $(SIGNOFF_REFERENCES); do \
	    echo "=== release $$release: release-layout"; \
	    if $(MAKE) --no-print-directory RELEASE=$$release release-layout; then \
	        echo "PASS $$release release-layout" >> $(SIGNOFF_STEPS); \
	    else \
	        echo "FAIL $$release release-layout" >> $(SIGNOFF_STEPS); failed=1; \
	    fi; \
	done; \
	for release in $(SIGNOFF_RELEASES); do \
	    steps=$$($(MAKE) --no-print-directory -s RELEASE=$$release project-check-list) || steps=""; \
	    if [ -z "$$steps" ]; then \
	        echo "FAIL $$release project-check-list (no own checks listed)" >> $(SIGNOFF_STEPS); failed=1; \
	    fi; \
	    for step in release-layout signoff-run $$steps; do \
	        echo "=== release $$release: $$step"; \
	        if grep -q "^FAIL $$release release-layout" $(SIGNOFF_STEPS); then \
	            echo "FAIL $$release $$step (no layout)" >> $(SIGNOFF_STEPS); failed=1; \
	        elif $(MAKE) --no-print-directory RELEASE=$$release $$step; then \
	            echo "PASS $$release $$step" >> $(SIGNOFF_STEPS); \
	        else \
	            echo "FAIL $$release $$step" >> $(SIGNOFF_STEPS); failed=1; \
	        fi; \
	    done; \
	done; \
	cat $(SIGNOFF_STEPS); \
	exit $$failed

release-layout: $(RELEASE_LAYOUT_TARGET) views

signoff-run: $(RELEASE_SOURCES)
	mkdir -p $(dir $(SIGNOFF_OUT))
	signoff run $(SIGNOFF_CONFIG) --out $(SIGNOFF_OUT) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) > $(SIGNOFF_OUT).log 2>&1 \
		|| { tail -40 $(SIGNOFF_OUT).log; exit 1; }
	tail -40 $(SIGNOFF_OUT).log

# Each release's own checks, which the loop above asks its release for,
# since release 1.3 adds the spare cell count
.PHONY: project-check-list
project-check-list:
	@echo $(PROJECT_CHECKS)

project-checks:
	@failed=0; \
	for step in $(PROJECT_CHECKS); do \
	    $(MAKE) --no-print-directory $$step || failed=1; \
	done; \
	exit $$failed

# Equivalence with the release's RTL: the placed netlist of release 1.1, as
# in CI, the routed netlists of the ECOs of releases 1.2 and 1.4, release
# 1.3's routed netlist both against its own RTL and against release 1.2's,
# with the new clock gates read as enables, and the routed netlists of
# releases 1.5 and 1.6
.PHONY: release-eq
release-eq:
ifeq ($(RELEASE),1.2)
	$(MAKE) --no-print-directory eco1-eq
else ifeq ($(RELEASE),1.4)
	$(MAKE) --no-print-directory ver-eq
else ifneq ($(filter 1.5 1.6,$(RELEASE)),)
	$(MAKE) --no-print-directory eq EQUIV_NETLIST=$(FINAL_DIR)/$(TOP).v
else ifeq ($(RELEASE),1.3)
	$(MAKE) --no-print-directory eq EQUIV_NETLIST=$(FINAL_DIR)/$(TOP).v
	$(MAKE) --no-print-directory pwr-eq12 PWR_EQ_NETLIST=$(FINAL_DIR)/$(TOP).v PWR_EQ_DIR=$(PWR_DIR)/eq12_final
else
	$(MAKE) --no-print-directory eq
endif

# Scan shift through every chain of the routed netlist
.PHONY: scan-shift-final
scan-shift-final: $(FINAL_NETLIST)
	SCAN_SHIFT_DIR=$(PROJECT_CHECKS_DIR)/scan_shift scripts/scan_shift $(FINAL_NETLIST) $(RELEASE_CHAIN_LOG)

# Control outputs known after reset, on the RTL and on both netlists
# The check must first reject an RTL copy whose cfg_ack has no reset.
.PHONY: reset-xcheck reset-xcheck-faults
reset-xcheck-faults: $(RELEASE_SOURCES)
	SIM_COMMAND='$(sim_four_state)' DESIGN_JSON=$(RELEASE_DESIGN) \
		tests/cases/reset_xcheck_ack_unreset.sh $(PROJECT_CHECKS_DIR)/reset_xcheck/faults

reset-xcheck: reset-xcheck-faults $(RELEASE_SYNTH_NETLIST) $(FINAL_NETLIST)
	SIM_COMMAND='$(sim_four_state)' DESIGN_JSON=$(RELEASE_DESIGN) RESET_XCHECK_DIR=$(PROJECT_CHECKS_DIR)/reset_xcheck/rtl \
		scripts/reset_xcheck rtl
	SIM_COMMAND='$(sim_four_state)' RESET_XCHECK_DIR=$(PROJECT_CHECKS_DIR)/reset_xcheck/synth \
		scripts/reset_xcheck synth $(RELEASE_SYNTH_NETLIST)
	SIM_COMMAND='$(sim_four_state)' RESET_XCHECK_DIR=$(PROJECT_CHECKS_DIR)/reset_xcheck/final \
		scripts/reset_xcheck final $(FINAL_NETLIST)

# Fail counters to the top, testbench test counter_top on the RTL
# The test needs 16.8 million clk_vec cycles, far beyond the sign-off bench's
# time, so it runs here on its own. It runs in four states because the
# simulator's two-state build of this testbench falls back to a slower form
# and took longer.
# counter-top-mutant shows it failing on an RTL copy with control mutant 109.
# It doubles the time, so make signoff leaves it out.
.PHONY: counter-top counter-top-mutant
counter-top: $(RELEASE_SOURCES)
	SIM_COMMAND='$(sim_four_state)' DESIGN_JSON=$(RELEASE_DESIGN) COUNTER_TOP_DIR=$(PROJECT_CHECKS_DIR)/counter_top/rtl \
		scripts/counter_top

counter-top-mutant: $(RELEASE_SOURCES)
	SIM_COMMAND='$(sim_four_state)' DESIGN_JSON=$(RELEASE_DESIGN) \
		tests/cases/counter_top_mutant_109.sh $(PROJECT_CHECKS_DIR)/counter_top/mutant_109

# clk_vec insertion delay and skew on the routed layout
# The script must first fail on limits set below what it measures.
.PHONY: clock-latency clock-latency-faults
clock-latency-faults: $(FINAL_LAYOUT)
	LAYOUT_TCL='$(layout_tcl)' tests/cases/clock_latency_tight.sh $(FINAL_LAYOUT) $(PROJECT_CHECKS_DIR)/clock_latency/faults

clock-latency: clock-latency-faults
	mkdir -p $(PROJECT_CHECKS_DIR)/clock_latency
	CLOCK_LATENCY_LAYOUT=$(FINAL_LAYOUT) CLOCK_LATENCY_DIR=$(PROJECT_CHECKS_DIR)/clock_latency/final \
		$(layout_tcl) scripts/clock_latency.tcl > $(PROJECT_CHECKS_DIR)/clock_latency/final.log 2>&1 \
		|| { grep '^clock_latency:' $(PROJECT_CHECKS_DIR)/clock_latency/final.log || tail -20 $(PROJECT_CHECKS_DIR)/clock_latency/final.log; exit 1; }
	grep '^clock_latency:' $(PROJECT_CHECKS_DIR)/clock_latency/final.log

# Manufacturability rule counts
# The row goes to a table under build/, so that a sign-off run changes no
# tracked file, and is copied into runs/rules.csv with the run's record.
.PHONY: record-rules
record-rules: $(FINAL_LAYOUT)
	LAYOUT_TCL='$(layout_tcl)' RULES_RECORD_DIR=$(PROJECT_CHECKS_DIR)/rules RULES_TABLE=$(PROJECT_CHECKS_DIR)/rules.csv \
		scripts/record_rules $(SIGNOFF_RUN) $(FINAL_LAYOUT)

# Port registers and pin slices on the final layout
.PHONY: port-placement-final
port-placement-final: $(FINAL_LAYOUT)
	$(MAKE) --no-print-directory port-placement PORT_LAYOUT=$(FINAL_LAYOUT) \
		PORT_CHECK_DIR=$(PROJECT_CHECKS_DIR)/port_placement

# Loop-buffer and stack SRAM connections that run round a strip
# The check must first reject a copy of the layout with one read-data load
# moved to the far side of u_lbuf1.
STRIP_DIR := $(PROJECT_CHECKS_DIR)/strip_detour
strip_detour = LAYOUT_DEF=$(1) $(layout_tcl) scripts/strip_detour.tcl

.PHONY: strip-detour strip-detour-faults
strip-detour-faults: $(FINAL_LAYOUT)
	mkdir -p $(STRIP_DIR)
	LAYOUT_DEF=$(FINAL_LAYOUT) FAULTS_DEF=$(STRIP_DIR)/faults.def \
		$(layout_tcl) tests/cases/strip_detour_fault.tcl > $(STRIP_DIR)/faults_make.log 2>&1 \
		|| { tail -20 $(STRIP_DIR)/faults_make.log; exit 1; }
	$(call strip_detour,$(STRIP_DIR)/faults.def) > $(STRIP_DIR)/faults.log 2>&1 || true
	grep -q '^strip_detour: crossing, u_lbuf1/A_DOUT\[0\] register' $(STRIP_DIR)/faults.log \
		|| { echo "the strip check missed the load moved under u_lbuf1"; tail -5 $(STRIP_DIR)/faults.log; exit 1; }
	grep -q '^strip_detour: FAIL' $(STRIP_DIR)/faults.log
	echo "the strip check found the load moved under u_lbuf1"

strip-detour: strip-detour-faults
	$(call strip_detour,$(FINAL_LAYOUT)) > $(STRIP_DIR)/final.log 2>&1 \
		|| { grep '^strip_detour:' $(STRIP_DIR)/final.log || tail -20 $(STRIP_DIR)/final.log; exit 1; }
	grep '^strip_detour:' $(STRIP_DIR)/final.log
	grep -q '^strip_detour: PASS' $(STRIP_DIR)/final.log

# Crossings between the two reset trees
# No register outside a reset tree may take data from a flop that the tree
# clears asynchronously, but a synchronizer's first flop. The check reads
# pin roles from the kit's Liberty files and holds scan_mode and scan_en at
# 0, so the routed netlist's scan data inputs are inactive. It must first
# fail on release 1.5's synthesized netlist, whose register port has such a
# crossing, and name agent_state there. A netlist that the check cannot
# read or classify does not count as that failure.
RESET_CROSSINGS := python3 scripts/reset_crossings.py
RESET_CROSSINGS_DIR = $(PROJECT_CHECKS_DIR)/reset_crossings
RESET_CROSSINGS_NETLISTS ?= $(RELEASE_SYNTH_NETLIST) $(FINAL_NETLIST)
RESET_CROSSINGS_BEFORE := build/grade/synth/$(TOP).v
RESET_CROSSINGS_BEFORE_LOG := build/grade/project_checks/reset_crossings/before.log

.PHONY: reset-crossings reset-crossings-synth reset-crossings-before
reset-crossings-before:
	$(MAKE) --no-print-directory RELEASE=1.5 synth
	mkdir -p $(dir $(RESET_CROSSINGS_BEFORE_LOG))
	@if $(RESET_CROSSINGS) $(RESET_CROSSINGS_BEFORE) > $(RESET_CROSSINGS_BEFORE_LOG) 2>&1; then \
	    cat $(RESET_CROSSINGS_BEFORE_LOG); \
	    echo "reset-crossings-before: the check passed on release 1.5, which has the crossing"; \
	    exit 1; \
	fi
	@cat $(RESET_CROSSINGS_BEFORE_LOG)
	@grep -qE '^u_cfg_port\.agent_state(\[[0-9:,]+\])?: .* of tree rst_vec_n ' $(RESET_CROSSINGS_BEFORE_LOG) \
	    || { echo "reset-crossings-before: u_cfg_port.agent_state is not named"; exit 1; }
	@grep -qE '^reset_crossings: FAIL \([0-9]+ registers' $(RESET_CROSSINGS_BEFORE_LOG) \
	    || { echo "reset-crossings-before: the check did not run to its end"; exit 1; }
	@echo "reset-crossings-before: the check fails on release 1.5 and names u_cfg_port.agent_state"

reset-crossings: reset-crossings-before $(RESET_CROSSINGS_NETLISTS)
	mkdir -p $(RESET_CROSSINGS_DIR)
	@status=0; \
	for netlist in $(RESET_CROSSINGS_NETLISTS); do \
	    log=$(RESET_CROSSINGS_DIR)/$$(echo $$netlist | tr / _).log; \
	    $(RESET_CROSSINGS) $$netlist > $$log 2>&1 || status=1; \
	    echo "$$netlist:"; \
	    cat $$log; \
	done; \
	exit $$status

# CI has no routed netlist, so it checks the synthesized one
reset-crossings-synth:
	$(MAKE) --no-print-directory reset-crossings RESET_CROSSINGS_NETLISTS=$(RELEASE_SYNTH_NETLIST)

# Clock gates kept from the release before
# Every gate of the routed netlist of the release before (release 1.4 for
# release 1.5, release 1.5 for release 1.6) must be in the new one, with the
# same registers behind it. make signoff builds that release first. The
# check must first reject a copy with one gate deleted and one register
# taken off another gate.
GATES_BEFORE := $(if $(filter 1.6,$(RELEASE)),build/grade,$(VER_DIR))/final/$(TOP).v
GATES_DIR := $(PROJECT_CHECKS_DIR)/gates_kept

.PHONY: gates-kept gates-kept-faults
gates-kept-faults: $(FINAL_NETLIST)
	@test -f $(GATES_BEFORE) || { echo "no routed netlist of the release before in $(GATES_BEFORE)"; exit 1; }
	tests/cases/clock_gates_kept_faults.sh $(GATES_BEFORE) $(FINAL_NETLIST) $(GATES_DIR)/faults

gates-kept: gates-kept-faults
	python3 scripts/clock_gates_kept.py --before $(GATES_BEFORE) --after $(FINAL_NETLIST) | tee $(GATES_DIR)/check.log
