# Spare cells of release 1.3 and the scan checks around them, included by the top-level Makefile after flow/signoff.mk

# Spare cells go in at placement for FLOW_VARIANT pwr and grade, so their
# script joins that stage's inputs there.
ifneq ($(filter pwr grade,$(FLOW_VARIANT)),)
PLACE_INPUTS += flow/spare_cells.tcl
endif

# Spares on the final layout
# 280 spares are 1% of the logic cells. The check must first reject a copy
# of the layout in which one spare drives a load and one cluster is gone.
# Release 1.4's ECO starts from the 288 spares of release 1.3 (24 clusters
# of 12), so exactly those less the ones its patch connects stay free.
SPARE_MINIMUM := 280
SPARE_LAYOUT ?= $(RELEASE_LAYOUT)
SPARE_DIR ?= $(RELEASE_DIR)/project_checks/spare_cells
ifeq ($(RELEASE),1.4)
SPARE_PATCH := $(VER_DERIVE_DIR)/patch.tcl
SPARE_ECO := SPARE_PATCH=$(SPARE_PATCH) SPARE_PLACED=288
endif
spare_check = SPARE_LAYOUT=$(1) SPARE_MINIMUM=$(SPARE_MINIMUM) $(SPARE_ECO) $(pnr_run) scripts/spare_cells.tcl 2>&1 \
	| grep -v '^\[INFO ODB'

.PHONY: spare-cells spare-cells-faults
spare-cells-faults: $(SPARE_LAYOUT) $(SPARE_PATCH)
	mkdir -p $(SPARE_DIR)
	LAYOUT_DEF=$(SPARE_LAYOUT) FAULTS_DEF=$(SPARE_DIR)/faults.def \
		$(pnr_run) tests/cases/spare_cells_faults.tcl > $(SPARE_DIR)/faults_make.log 2>&1 \
		|| { tail -20 $(SPARE_DIR)/faults_make.log; exit 1; }
	grep '^fault:' $(SPARE_DIR)/faults_make.log
	$(call spare_check,$(SPARE_DIR)/faults.def) > $(SPARE_DIR)/faults.log || true
	grep -q '^spare_cells:   spare_c[0-9]*_nand2_0/Y drives 1 load$$' $(SPARE_DIR)/faults.log \
		|| { echo "the spare cell check missed the spare that drives a load"; tail -5 $(SPARE_DIR)/faults.log; exit 1; }
	grep -q '^spare_cells:   [0-9]* spares, fewer than $(SPARE_MINIMUM)' $(SPARE_DIR)/faults.log \
		|| { echo "the spare cell check missed the deleted cluster"; tail -5 $(SPARE_DIR)/faults.log; exit 1; }
	grep -q '^spare_cells: FAIL' $(SPARE_DIR)/faults.log
	$(if $(SPARE_ECO),grep -q '^spare_cells:   [0-9]* free spares instead of exactly' $(SPARE_DIR)/faults.log \
		|| { echo "the spare cell check missed the free spares that the deleted cluster took"; exit 1; })
	echo "the spare cell check found both faults put into $(SPARE_DIR)/faults.def"

spare-cells: spare-cells-faults $(SPARE_PATCH)
	$(call spare_check,$(SPARE_LAYOUT)) > $(SPARE_DIR)/check.log || true
	grep '^spare_cells:' $(SPARE_DIR)/check.log || tail -20 $(SPARE_DIR)/check.log
	grep -q '^spare_cells: PASS' $(SPARE_DIR)/check.log

# Spare names in the floorplan check
# The check must name a clocked register that carries a spare's name and
# lies on no chain.
.PHONY: spare-scan-faults
spare-scan-faults: $(CHECK_LAYOUT) $(CHECK_FLOORPLAN)
	mkdir -p $(CHECK_DIR)/spare_faults
	PLACED_DEF=$(CHECK_LAYOUT) FAULTS_DEF=$(CHECK_DIR)/spare_faults/faults.def \
		$(pnr_run) tests/cases/spare_scan_faults.tcl > $(CHECK_DIR)/spare_faults/faults_make.log 2>&1 \
		|| { tail -20 $(CHECK_DIR)/spare_faults/faults_make.log; exit 1; }
	PLACED_DEF=$(CHECK_DIR)/spare_faults/faults.def FLOORPLAN_DEF=$(CHECK_FLOORPLAN) \
		$(FLOORPLAN_CHECK) > $(CHECK_DIR)/spare_faults/check.log 2>&1 || true
	grep -q '^  spare_c99_sdfrbpq_0 is on no chain' $(CHECK_DIR)/spare_faults/check.log \
		|| { echo "the floorplan check let a clocked register pass as a spare"; grep -A5 scan_chains $(CHECK_DIR)/spare_faults/check.log; exit 1; }
	echo "the floorplan check found the clocked register named as a spare"

check-floorplan: spare-scan-faults

# Scan shift with a clock gate that scan cannot open
# The shift check must fail on a copy of the netlist whose first clock gate
# has its test enable tied low, before it runs on the netlist itself.
.PHONY: scan-shift-faults
scan-shift-faults: $(FINAL_NETLIST)
	tests/cases/scan_shift_gate_tied.sh $(FINAL_NETLIST) $(RELEASE_CHAIN_LOG) $(PROJECT_CHECKS_DIR)/scan_shift/faults

scan-shift-final: scan-shift-faults

# Clock gate timing on the final layout
# A report, not a check: each gate's enable setup slack at the slow corner,
# its clock arrival and its lead on its registers' mean arrival.
.PHONY: gate-timing
gate-timing: $(RELEASE_LAYOUT)
	GATE_TIMING_LAYOUT=$(RELEASE_LAYOUT) GATE_TIMING_REPORT=$(PROJECT_CHECKS_DIR)/gate_timing/gate_timing.rpt \
		$(pnr_run) scripts/gate_timing.tcl 2>&1 | grep '^gate_timing:'
