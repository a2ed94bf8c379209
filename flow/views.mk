# Hand-off views of haro_fcm, included by the top-level Makefile

VIEWS_DIR ?= $(RELEASE_DIR)/views
VIEWS_LAYOUT ?= $(RELEASE_LAYOUT)
VIEWS_CORNERS := slow_1p08V_125C fast_1p32V_m40C
RC_CORNERS := typ_1p20V_25C $(VIEWS_CORNERS)

views_run = VIEWS_LAYOUT=$(VIEWS_LAYOUT) VIEWS_DIR=$(VIEWS_DIR) VIEWS_STEP=$(1) \
	$(2) -no_init -threads $(NUM_CORES) -exit flow/views.tcl > $(VIEWS_DIR)/$(1).log 2>&1 \
	|| { tail -20 $(VIEWS_DIR)/$(1).log; rm -f $(VIEWS_DIR)/inputs.sha256; exit 1; }; \
	grep '^views:' $(VIEWS_DIR)/$(1).log

# The release's last stage writes the final layout, and its content
# decides whether the views are written again.
VIEWS_AFTER ?= $(RELEASE_LAYOUT_TARGET)

$(VIEWS_DIR)/inputs.sha256: FORCE | $(VIEWS_AFTER)
	$(call content_stamp,$(VIEWS_LAYOUT) flow/views.tcl flow/settings.tcl flow/rules.tcl $(FUNC_SDC) $(SHIFT_SDC) tools/tools.mk)

# Layout views, and parasitics before the timing models that read them
LAYOUT_VIEWS := $(VIEWS_DIR)/$(TOP).lef $(VIEWS_DIR)/$(TOP).v
PARASITIC_VIEWS := $(RC_CORNERS:%=$(VIEWS_DIR)/$(TOP)_%.spef)

$(LAYOUT_VIEWS) &: $(VIEWS_DIR)/inputs.sha256
	$(call views_run,layout,$(PNR_EXE))

# Extraction runs in OpenROAD, as sign-off's does (see flow/views.tcl)
$(PARASITIC_VIEWS) &: $(VIEWS_DIR)/inputs.sha256
	$(call views_run,parasitics,openroad -no_splash)

$(VIEWS_DIR)/$(TOP)_slow_1p08V_125C.lib: $(PARASITIC_VIEWS)
	$(call views_run,slow,$(PNR_EXE))

$(VIEWS_DIR)/$(TOP)_fast_1p32V_m40C.lib: $(PARASITIC_VIEWS)
	$(call views_run,fast,$(PNR_EXE))

$(VIEWS_DIR)/$(TOP)_func.sdc: $(VIEWS_DIR)/inputs.sha256
	$(call views_run,func,$(PNR_EXE))

$(VIEWS_DIR)/$(TOP)_shift.sdc: $(VIEWS_DIR)/inputs.sha256
	$(call views_run,shift,$(PNR_EXE))

VIEW_FILES := $(LAYOUT_VIEWS) $(PARASITIC_VIEWS) $(VIEWS_CORNERS:%=$(VIEWS_DIR)/$(TOP)_%.lib) \
	$(VIEWS_DIR)/$(TOP)_func.sdc $(VIEWS_DIR)/$(TOP)_shift.sdc

.PHONY: views
views: $(VIEW_FILES)
	ls -l $(VIEW_FILES) $(RELEASE_FINAL_DIR)/$(TOP).gds

# Port timing of the Liberty views against the routed netlist
# The comparison must first reject a slow view with one clock-to-output
# arc made 50 ps slower.
PORT_TIMING_DIR := $(VIEWS_DIR)/port_timing
PORT_TIMING_CORNERS := slow fast

# OpenSTA, the timer of sign-off's own timing sessions
sta_run = $(1) sta -no_init -no_splash -threads $(NUM_CORES) -exit scripts/port_timing_compare.tcl
corner_view = $(VIEWS_DIR)/$(TOP)_$(filter $(1)_%,$(VIEWS_CORNERS)).$(2)

$(PORT_TIMING_DIR)/netlist_%.tsv: $(VIEWS_DIR)/$(TOP).v $(PARASITIC_VIEWS) scripts/port_timing_compare.tcl
	mkdir -p $(@D)
	$(call sta_run,PORT_TIMING_STEP=measure PORT_TIMING_DIR=$(@D) PORT_TIMING_VIEW=netlist PORT_TIMING_CORNER=$* \
		PORT_TIMING_NETLIST=$(VIEWS_DIR)/$(TOP).v \
		PORT_TIMING_SPEF=$(call corner_view,$*,spef)) > $(@D)/netlist_$*.log 2>&1 \
		|| { tail -20 $(@D)/netlist_$*.log; rm -f $@; exit 1; }

$(PORT_TIMING_DIR)/liberty_%.tsv: $(VIEWS_DIR)/$(TOP).v $(VIEWS_CORNERS:%=$(VIEWS_DIR)/$(TOP)_%.lib) scripts/port_timing_compare.tcl
	mkdir -p $(@D)
	$(call sta_run,PORT_TIMING_STEP=measure PORT_TIMING_DIR=$(@D) PORT_TIMING_VIEW=liberty PORT_TIMING_CORNER=$* \
		PORT_TIMING_NETLIST=$(VIEWS_DIR)/$(TOP).v \
		PORT_TIMING_LIBERTY=$(call corner_view,$*,lib)) > $(@D)/liberty_$*.log 2>&1 \
		|| { tail -20 $(@D)/liberty_$*.log; rm -f $@; exit 1; }

.PHONY: port-timing port-timing-faults
port-timing-faults: $(PORT_TIMING_DIR)/netlist_slow.tsv $(VIEWS_DIR)/$(TOP)_slow_1p08V_125C.lib
	PORT_TIMING_DIR=$(PORT_TIMING_DIR)/faults tests/cases/port_timing_slow_arc.sh \
		$(VIEWS_DIR)/$(TOP)_slow_1p08V_125C.lib $(PORT_TIMING_DIR)/netlist_slow.tsv $(VIEWS_DIR)/$(TOP).v

port-timing: port-timing-faults $(PORT_TIMING_CORNERS:%=$(PORT_TIMING_DIR)/netlist_%.tsv) \
		$(PORT_TIMING_CORNERS:%=$(PORT_TIMING_DIR)/liberty_%.tsv)
	$(call sta_run,PORT_TIMING_STEP=compare PORT_TIMING_DIR=$(PORT_TIMING_DIR) PORT_TIMING_CORNERS="$(PORT_TIMING_CORNERS)")

# LEF abstract read back against the layout
# The check must first reject a copy with one pin moved, Metal3 opened, a
# reserved track blocked and a shape on TopMetal2.
LEF_CHECK_DIR := $(VIEWS_DIR)/lef_check
lef_check_run = $(1) $(PNR_EXE) -no_init -threads $(NUM_CORES) -exit scripts/check_lef_abstract.tcl

.PHONY: lef-check lef-check-faults
lef-check-faults: $(VIEWS_DIR)/$(TOP).lef
	mkdir -p $(LEF_CHECK_DIR)
	tclsh tests/cases/lef_abstract_faults.tcl $(VIEWS_DIR)/$(TOP).lef $(LEF_CHECK_DIR)/faults.lef
	$(call lef_check_run,LEF_ABSTRACT=$(LEF_CHECK_DIR)/faults.lef LEF_LAYOUT=$(VIEWS_LAYOUT)) \
		> $(LEF_CHECK_DIR)/faults.log 2>&1 || true
	for check in pin_positions lower_layers reserved_tracks top_metal2; do \
		grep -q "^check_lef_abstract: $$check: FAIL" $(LEF_CHECK_DIR)/faults.log \
			|| { echo "the LEF check missed the fault in $$check"; tail -20 $(LEF_CHECK_DIR)/faults.log; exit 1; }; \
	done
	grep -q '^check_lef_abstract: FAIL' $(LEF_CHECK_DIR)/faults.log
	echo "the LEF check found every fault put into $(LEF_CHECK_DIR)/faults.lef"

lef-check: lef-check-faults
	$(call lef_check_run,LEF_ABSTRACT=$(VIEWS_DIR)/$(TOP).lef LEF_LAYOUT=$(VIEWS_LAYOUT)) \
		> $(LEF_CHECK_DIR)/abstract.log 2>&1 || true
	grep '^check_lef_abstract:' $(LEF_CHECK_DIR)/abstract.log || tail -20 $(LEF_CHECK_DIR)/abstract.log
	grep -q '^check_lef_abstract: PASS' $(LEF_CHECK_DIR)/abstract.log

.PHONY: views-check
views-check: lef-check port-timing

# Hand-off folder
# Everything comes from the release's final database and its views, with
# this database's rule counts, the table of every recorded run's counts and
# the two view checks. The manifest names the commit.
HANDOFF_DIR := $(RELEASE_DIR)/handoff
HANDOFF_DATABASE ?= $(RELEASE_DATABASE)

.PHONY: handoff
handoff: views views-check
	@test -f $(HANDOFF_DATABASE) || { echo "no final database $(HANDOFF_DATABASE)"; exit 1; }
	rm -rf $(HANDOFF_DIR)
	mkdir -p $(HANDOFF_DIR)
	LAYOUT_TCL='$(PNR_EXE) -no_init -threads $(NUM_CORES) -exit' RULES_RECORD_DIR=$(VIEWS_DIR)/rules \
		RULES_TABLE=$(HANDOFF_DIR)/compliance.csv scripts/record_rules handoff $(VIEWS_LAYOUT)
	cp $(VIEWS_LAYOUT) $(HANDOFF_DIR)/$(TOP).def
	cp $(HANDOFF_DATABASE) $(HANDOFF_DIR)/$(TOP).odb
	cp $(RELEASE_FINAL_DIR)/$(TOP).gds $(HANDOFF_DIR)/
	cp $(VIEW_FILES) $(HANDOFF_DIR)/
	cp flow/rules.tcl flow/settings.tcl $(HANDOFF_DIR)/
	cp runs/rules.csv $(HANDOFF_DIR)/compliance_runs.csv
	cp $(PORT_TIMING_DIR)/port_timing.txt $(HANDOFF_DIR)/
	grep '^check_lef_abstract:' $(LEF_CHECK_DIR)/abstract.log > $(HANDOFF_DIR)/lef_check.txt
	python3 scripts/handoff_manifest.py $(HANDOFF_DIR)
