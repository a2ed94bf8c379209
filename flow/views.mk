# Hand-off views of haro_fcm, included by the top-level Makefile

VIEWS_DIR ?= build/views
FINAL_DIR ?= build/final
VIEWS_LAYOUT ?= $(FINAL_DIR)/$(TOP).def
VIEWS_CORNERS := slow_1p08V_125C fast_1p32V_m40C
RC_CORNERS := typ_1p20V_25C $(VIEWS_CORNERS)

views_run = VIEWS_LAYOUT=$(VIEWS_LAYOUT) VIEWS_DIR=$(VIEWS_DIR) VIEWS_STEP=$(1) \
	$(2) -no_init -threads $(NUM_CORES) -exit flow/views.tcl > $(VIEWS_DIR)/$(1).log 2>&1 \
	|| { tail -20 $(VIEWS_DIR)/$(1).log; rm -f $(VIEWS_DIR)/inputs.sha256; exit 1; }; \
	grep '^views:' $(VIEWS_DIR)/$(1).log

# The flow's last stage writes the final layout, and its content decides
# whether the views are written again.
VIEWS_AFTER ?= final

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
	ls -l $(VIEW_FILES) $(FINAL_DIR)/$(TOP).gds
