# Layout stages of haro_fcm, included by the top-level Makefile

PNR_DIR ?= build/pnr
NUM_CORES ?= 4
export NUM_CORES
export RESULTS_DIR := $(abspath $(PNR_DIR))
export SYNTH_NETLIST_FILES := $(abspath $(SYNTH_DIR)/$(TOP).v)

pnr_run = $(PNR_EXE) -no_init -threads $(NUM_CORES) -exit

# Floorplan, with the scan swap and the power grid
FLOORPLAN_INPUTS := $(SYNTH_DIR)/$(TOP).v \
	$(wildcard flow/settings.tcl flow/floorplan.tcl flow/macros.tcl flow/pins.tcl \
	flow/pdn.tcl flow/rules.tcl flow/scan_swap.tcl) tools/tools.mk

$(PNR_DIR)/1_floorplan.sha256: FORCE $(SYNTH_DIR)/$(TOP).v
	$(call content_stamp,$(FLOORPLAN_INPUTS))

# A failed stage drops its stamp, so the next call runs it again even though
# its partial results are newer.
$(PNR_DIR)/1_floorplan.odb $(PNR_DIR)/1_floorplan.def &: $(PNR_DIR)/1_floorplan.sha256
	$(pnr_run) flow/floorplan.tcl > $(PNR_DIR)/1_floorplan.log 2>&1 \
		|| { tail -30 $(PNR_DIR)/1_floorplan.log; rm -f $<; exit 1; }
	grep -E '^(floorplan|rules|scan_swap|pins|macros|pdn):' $(PNR_DIR)/1_floorplan.log || true

.PHONY: floorplan
floorplan: $(PNR_DIR)/1_floorplan.odb

# Placement, scan stitching and placed timing
PLACE_INPUTS := $(PNR_DIR)/1_floorplan.odb $(FUNC_SDC) \
	$(wildcard flow/settings.tcl flow/rules.tcl flow/place.tcl flow/read_loads.tcl flow/port_registers.tcl flow/scan_stitch.tcl) tools/tools.mk

$(PNR_DIR)/2_place.sha256: FORCE $(PNR_DIR)/1_floorplan.odb
	$(call content_stamp,$(PLACE_INPUTS))

$(PNR_DIR)/2_place.odb $(PNR_DIR)/2_place.def $(PNR_DIR)/2_place.v &: $(PNR_DIR)/2_place.sha256
	$(pnr_run) flow/place.tcl > $(PNR_DIR)/2_place.log 2>&1 \
		|| { tail -30 $(PNR_DIR)/2_place.log; rm -f $<; exit 1; }
	grep -E '^(scan_stitch|place):' $(PNR_DIR)/2_place.log || true

.PHONY: place
place: $(PNR_DIR)/2_place.def $(PNR_DIR)/2_place.v

# Floorplan and scan targets of a layout, the placed one unless CHECK_LAYOUT
# names another
# The check must first reject a copy with known faults put in, each of which
# it has to name. floorplan.log gives scripts/scan_shift the chain lengths of
# a layout that has no stitching log, so an old one is removed first.
FLOORPLAN_CHECK := $(pnr_run) scripts/check_floorplan.tcl
CHECK_LAYOUT ?= $(PNR_DIR)/2_place.def
CHECK_FLOORPLAN ?= $(PNR_DIR)/1_floorplan.def
CHECK_DIR ?= $(PNR_DIR)/check

.PHONY: check-floorplan check-floorplan-faults
check-floorplan-faults: $(CHECK_LAYOUT) $(CHECK_FLOORPLAN)
	mkdir -p $(CHECK_DIR)
	rm -f $(CHECK_DIR)/floorplan.log
	PLACED_DEF=$(CHECK_LAYOUT) FAULTS_DEF=$(CHECK_DIR)/faults.def \
		$(pnr_run) tests/cases/floorplan_faults.tcl > $(CHECK_DIR)/faults.log 2>&1 \
		|| { tail -20 $(CHECK_DIR)/faults.log; exit 1; }
	PLACED_DEF=$(CHECK_DIR)/faults.def FLOORPLAN_DEF=$(CHECK_FLOORPLAN) \
		$(FLOORPLAN_CHECK) > $(CHECK_DIR)/faults_check.log 2>&1 || true
	for check in macro_keepout macro_orientation pin_sides pin_order scan_chains scan_enable routing_layers; do \
		grep -q "^check_floorplan: $$check: FAIL" $(CHECK_DIR)/faults_check.log \
			|| { echo "the floorplan check missed the fault in $$check"; exit 1; }; \
	done
	grep -q '^check_floorplan: FAIL' $(CHECK_DIR)/faults_check.log
	echo "the floorplan check found every fault put into $(CHECK_DIR)/faults.def"

check-floorplan: check-floorplan-faults port-placement
	PLACED_DEF=$(CHECK_LAYOUT) FLOORPLAN_DEF=$(CHECK_FLOORPLAN) \
		$(FLOORPLAN_CHECK) 2>&1 | grep -v '^\[INFO ODB' | tee $(CHECK_DIR)/floorplan.log
	grep -q '^check_floorplan: PASS' $(CHECK_DIR)/floorplan.log

# Port registers at their ports and pin slices in their columns
# The check must first reject a copy of the layout with pch_mask[15]'s
# register and one register of pin slice 3 moved away.
PORT_LAYOUT ?= $(CHECK_LAYOUT)
PORT_CHECK_DIR ?= $(CHECK_DIR)/port_placement
port_check = LAYOUT_DEF=$(1) $(pnr_run) scripts/port_placement.tcl 2>&1 | grep -v '^\[INFO ODB'

.PHONY: port-placement port-placement-faults
port-placement-faults: $(PORT_LAYOUT)
	mkdir -p $(PORT_CHECK_DIR)
	LAYOUT_DEF=$(PORT_LAYOUT) FAULTS_DEF=$(PORT_CHECK_DIR)/faults.def \
		$(pnr_run) tests/cases/port_placement_fault.tcl > $(PORT_CHECK_DIR)/faults_make.log 2>&1 \
		|| { tail -20 $(PORT_CHECK_DIR)/faults_make.log; exit 1; }
	$(call port_check,$(PORT_CHECK_DIR)/faults.def) > $(PORT_CHECK_DIR)/faults.log || true
	grep -q '^port_placement:   pch_mask\[15\]: ' $(PORT_CHECK_DIR)/faults.log \
		|| { echo "the port placement check missed the moved register of pch_mask[15]"; tail -5 $(PORT_CHECK_DIR)/faults.log; exit 1; }
	grep -q '^port_placement:   slice 3: ' $(PORT_CHECK_DIR)/faults.log \
		|| { echo "the port placement check missed the register moved out of slice 3"; tail -5 $(PORT_CHECK_DIR)/faults.log; exit 1; }
	grep -q '^port_placement: FAIL' $(PORT_CHECK_DIR)/faults.log
	echo "the port placement check found both faults put into $(PORT_CHECK_DIR)/faults.def"

port-placement: port-placement-faults
	$(call port_check,$(PORT_LAYOUT)) > $(PORT_CHECK_DIR)/check.log || true
	grep -E '^port_placement: ([a-z_]+ +[0-9]+ ports|[a-z_]+ reaches|FAIL|PASS|  )' $(PORT_CHECK_DIR)/check.log \
		|| tail -20 $(PORT_CHECK_DIR)/check.log
	grep -q '^port_placement: PASS' $(PORT_CHECK_DIR)/check.log

# Picture of the placed layout
.PHONY: place-image
place-image: $(PNR_DIR)/2_place.def
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$< LAYOUT_IMAGE=$(PNR_DIR)/2_place.png \
		openroad -no_init -no_splash -exit scripts/layout_image.tcl

# Shift through every scan chain of the placed netlist
.PHONY: scan-shift
scan-shift: $(PNR_DIR)/2_place.v
	SCAN_SHIFT_DIR=$(PNR_DIR)/scan_shift scripts/scan_shift $(PNR_DIR)/2_place.v $(PNR_DIR)/2_place.log

# Clock tree and timing repair at both corners
CTS_INPUTS := $(PNR_DIR)/2_place.odb $(FUNC_SDC) \
	$(wildcard flow/settings.tcl flow/rules.tcl flow/cts.tcl flow/read_loads.tcl) tools/tools.mk

$(PNR_DIR)/3_cts.sha256: FORCE $(PNR_DIR)/2_place.odb
	$(call content_stamp,$(CTS_INPUTS))

$(PNR_DIR)/3_cts.odb $(PNR_DIR)/3_cts.def &: $(PNR_DIR)/3_cts.sha256
	$(pnr_run) flow/cts.tcl > $(PNR_DIR)/3_cts.log 2>&1 \
		|| { tail -30 $(PNR_DIR)/3_cts.log; rm -f $<; exit 1; }
	grep -E '^cts:' $(PNR_DIR)/3_cts.log || true

.PHONY: cts
cts: $(PNR_DIR)/3_cts.odb

# Global route, antenna repair and detailed route
# Detailed routing takes its own thread count, and nothing else of the flow
# runs beside it.
ROUTE_CORES ?= 8
export ROUTE_CORES
ROUTE_INPUTS := $(PNR_DIR)/3_cts.odb $(FUNC_SDC) \
	$(wildcard flow/settings.tcl flow/rules.tcl flow/route.tcl flow/decap.tcl) tools/tools.mk

$(PNR_DIR)/4_route.sha256: FORCE $(PNR_DIR)/3_cts.odb
	$(call content_stamp,$(ROUTE_INPUTS))

$(PNR_DIR)/4_route.odb $(PNR_DIR)/4_route.def &: $(PNR_DIR)/4_route.sha256
	$(pnr_run) flow/route.tcl > $(PNR_DIR)/4_route.log 2>&1 \
		|| { tail -30 $(PNR_DIR)/4_route.log; rm -f $<; exit 1; }
	grep -E '^route:' $(PNR_DIR)/4_route.log || true

.PHONY: route
route: $(PNR_DIR)/4_route.odb

# Fill, final database, DEF, netlist and the merged GDS
FINAL_DIR ?= build/final
export FINAL_DIR := $(abspath $(FINAL_DIR))
FINISH_INPUTS := $(PNR_DIR)/4_route.odb \
	$(wildcard flow/settings.tcl flow/finish.tcl flow/decap.tcl scripts/gds_merge.py) tools/tools.mk

$(PNR_DIR)/5_final.sha256: FORCE $(PNR_DIR)/4_route.odb
	$(call content_stamp,$(FINISH_INPUTS))

$(PNR_DIR)/5_final.odb &: $(PNR_DIR)/5_final.sha256
	$(pnr_run) flow/finish.tcl > $(PNR_DIR)/5_final.log 2>&1 \
		|| { tail -30 $(PNR_DIR)/5_final.log; rm -f $<; exit 1; }
	grep -E '^(finish|gds_merge):' $(PNR_DIR)/5_final.log || true

.PHONY: finish
finish: $(PNR_DIR)/5_final.odb

# Scripted ECO on the routed database
# It rewrites the final DEF, netlist and GDS when it changes anything.
ECO_INPUTS := $(PNR_DIR)/5_final.odb $(FUNC_SDC) $(SHIFT_SDC) \
	$(wildcard flow/settings.tcl flow/rules.tcl flow/eco.tcl flow/decap.tcl scripts/gds_merge.py) tools/tools.mk

$(PNR_DIR)/6_eco.sha256: FORCE $(PNR_DIR)/5_final.odb
	$(call content_stamp,$(ECO_INPUTS))

$(PNR_DIR)/6_eco.odb &: $(PNR_DIR)/6_eco.sha256
	$(pnr_run) flow/eco.tcl > $(PNR_DIR)/6_eco.log 2>&1 \
		|| { tail -30 $(PNR_DIR)/6_eco.log; rm -f $<; exit 1; }
	grep -E '^(eco|gds_merge):' $(PNR_DIR)/6_eco.log || true

.PHONY: eco final
eco: $(PNR_DIR)/6_eco.odb
final: eco

# Pictures of the routed and final layouts
.PHONY: route-image final-image
route-image: $(PNR_DIR)/4_route.def
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$< LAYOUT_IMAGE=$(PNR_DIR)/4_route.png \
		openroad -no_init -no_splash -exit scripts/layout_image.tcl

final-image: eco
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(FINAL_DIR)/$(TOP).def LAYOUT_IMAGE=$(FINAL_DIR)/$(TOP).png \
		openroad -no_init -no_splash -exit scripts/layout_image.tcl
