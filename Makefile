# ------------------------------------------------------------------
# Makefile
# Build, test and sign-off targets of the mapper
# ------------------------------------------------------------------

SHELL   := /bin/bash
CONFIG  := signoff/tfm.toml
PYTHON  ?= python3
JOBS    ?= 8

.PHONY: all bench mutants function early check ci cases model-test signoff views clean

all: place

-include flow/Makefile.flow

# ------------------------------------------------------------------
# Function
# ------------------------------------------------------------------

bench:
	signoff run $(CONFIG) -j $(JOBS) --only lock,design,bench --out build/signoff/bench

function:
	signoff run $(CONFIG) -j $(JOBS) --only lock,design,bench,coverage,mutants --out build/signoff/function

model-test:
	$(PYTHON) -m unittest discover -s model -p 'test_*.py' -v

cases:
	$(PYTHON) model/cases.py --out build/cases
	diff -r -q build/cases tests/cases --exclude=README.rst --exclude=predict

# ------------------------------------------------------------------
# Placement checks
# ------------------------------------------------------------------

early: place
	signoff run $(CONFIG) -j $(JOBS) --early build/flow/placed.odb --out build/signoff/early

# ------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------

ci: model-test cases four-state function predict-cases predict-bench predict-mutant-proof predict-p1-proof place early check-floorplan check-floorplan-selftest check-history-tiles check-history-tiles-selftest

clean:
	rm -rf build/*

# ------------------------------------------------------------------
# Four-state reset check
# ------------------------------------------------------------------

FOUR_STATE_DIR := build/four_state
FOUR_STATE_SIM := $(FOUR_STATE_DIR)/sim

.PHONY: four-state four-state-selftest

$(FOUR_STATE_SIM): design.json $(FLOW_RTL) macros/*.sv tb/models/ICGx2_ASAP7_75t_L.v tb/tfm_reset_x_tb.v scripts/four_state.tcl
	mkdir -p $(FOUR_STATE_DIR)
	FOUR_STATE_DIR=$(FOUR_STATE_DIR) yosys -q -c scripts/four_state.tcl > $(FOUR_STATE_DIR)/yosys.log 2>&1
	iverilog -g2012 -o $@ -s tfm_reset_x_tb tb/tfm_reset_x_tb.v $(FOUR_STATE_DIR)/tfm_elaborated.v \
	    macros/*.sv tb/models/ICGx2_ASAP7_75t_L.v

four-state: $(FOUR_STATE_SIM)
	vvp -n $(FOUR_STATE_SIM) | tee $(FOUR_STATE_DIR)/run.log
	grep -qx "FOUR-STATE PASS" $(FOUR_STATE_DIR)/run.log

# A shell whose reset is never asserted must fail the check.
four-state-selftest: $(FOUR_STATE_SIM)
	vvp -n $(FOUR_STATE_SIM) +skip_reg_reset | tee $(FOUR_STATE_DIR)/selftest.log
	grep -q "FOUR-STATE FAIL" $(FOUR_STATE_DIR)/selftest.log

# ------------------------------------------------------------------
# Scan shift simulation
# ------------------------------------------------------------------

SCAN_DIR    := build/scan
SCAN_DB     ?= build/flow/placed.odb
SCAN_REPORT ?= build/flow/reports/scan_chains.txt
KIT_LIBS     = $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_*VT_SS_nldm_2*.lib*)
SCAN_ARGS    = $$(awk '/^chain/ {printf "+length%d=%d ", $$2, $$6}' $(SCAN_REPORT))

.PHONY: scan-shift scan-shift-selftest

$(SCAN_DIR)/sim: $(SCAN_DB) tb/tfm_scan_tb.v scripts/liberty_cells.py scripts/write_netlist.tcl macros/*.sv
	mkdir -p $(SCAN_DIR)
	NETLIST_DB=$(SCAN_DB) NETLIST_OUT=$(SCAN_DIR)/netlist.v openroad -no_init -exit scripts/write_netlist.tcl > $(SCAN_DIR)/netlist.log 2>&1
	$(PYTHON) scripts/liberty_cells.py --netlist $(SCAN_DIR)/netlist.v --out $(SCAN_DIR)/cells.v $(KIT_LIBS)
	iverilog -g2012 -o $@ -s tfm_scan_tb tb/tfm_scan_tb.v $(SCAN_DIR)/netlist.v $(SCAN_DIR)/cells.v macros/*.sv

scan-shift: $(SCAN_DIR)/sim
	test -s $(SCAN_REPORT)
	vvp -n $(SCAN_DIR)/sim $(SCAN_ARGS) | tee $(SCAN_DIR)/run.log
	grep -qx "SCAN PASS" $(SCAN_DIR)/run.log

# A chain length one short of the stitched one must fail the check.
scan-shift-selftest: $(SCAN_DIR)/sim
	vvp -n $(SCAN_DIR)/sim $$(awk '/^chain/ {printf "+length%d=%d ", $$2, $$6 - ($$2 == 3)}' $(SCAN_REPORT)) | tee $(SCAN_DIR)/selftest.log
	grep -q "SCAN FAIL" $(SCAN_DIR)/selftest.log

# ------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------

# Every level is rebuilt to GDS, then the sign-off command and the
# project's own checks run. A failing check stops nothing after it, and
# the target fails at the end if any of them failed.
SIGNOFF_CHECKS := four-state four-state-selftest scan-shift scan-shift-selftest \
                  clock-report vt-share vt-share-selftest check-utilization \
                  check-utilization-selftest check-floorplan check-floorplan-selftest \
                  check-history-tiles check-history-tiles-selftest place-checks-selftest hold-buffers \
                  check-lef-access check-lef-access-selftest

.PHONY: signoff signoff-base

# SIGNOFF_ARGS passes options to the sign-off command, such as --record
# after a change that moves the main figures.
SIGNOFF_ARGS ?=

# Both revisions are rebuilt and signed off, the base first, since the
# prediction revision starts from its final database. Each gets its own
# verdict, and the target fails if either fails.
signoff:
	status=0; \
	$(MAKE) --no-print-directory signoff-base || status=1; \
	$(MAKE) --no-print-directory predict-signoff || status=1; \
	exit $$status

signoff-base: views
	status=0; \
	signoff run $(CONFIG) -j $(JOBS) $(SIGNOFF_ARGS) || status=1; \
	for check in $(SIGNOFF_CHECKS); do \
	    $(MAKE) --no-print-directory $$check SCAN_DB=build/flow/final.odb VT_DB=build/flow/final.odb UTIL_DB=build/flow/eco.odb || { echo "signoff: $$check failed"; status=1; }; \
	done; \
	exit $$status

# ------------------------------------------------------------------
# Run record figures
# ------------------------------------------------------------------

# make record-figures RUN=NAME writes the layout picture, track usage map
# and worst paths of both revisions as runs/NAME* from the final
# databases and the sign-off folders of the last make signoff.
RECORD_BASE            ?= build/flow
RECORD_PREDICT         ?= build/predict/flow
RECORD_SIGNOFF         ?= build/signoff/tfm
RECORD_PREDICT_SIGNOFF ?= build/signoff/tfm_predict
RECORD_OUT             ?= runs
RECORD_LEF             ?= $(FLOW_HOME)/platforms/asap7/lef
RECORD_INPUTS          := $(foreach build,$(RECORD_BASE) $(RECORD_PREDICT),$(build)/final.odb $(build)/final.def) \
                          $(foreach folder,$(RECORD_SIGNOFF) $(RECORD_PREDICT_SIGNOFF),$(folder)/timing)

.PHONY: record-figures

# Figures of one revision: build folder, sign-off folder, name suffix.
# Old pictures are removed first and the paths file is written aside and
# moved, so that a failed run leaves no stale or partial figure behind.
define record_revision
	rm -f $(RECORD_OUT)/$(RUN)$(3).png $(RECORD_OUT)/$(RUN)$(3)-congestion.png
	openroad -python -no_splash -exit flow/picture.py $(1)/final.odb $(RECORD_OUT)/$(RUN)$(3).png
	test -s $(RECORD_OUT)/$(RUN)$(3).png
	$(PYTHON) flow/congestion_map.py $(1)/final.def $(RECORD_OUT)/$(RUN)$(3)-congestion.png --lef $(RECORD_LEF)
	$(PYTHON) scripts/worst_paths.py $(2) $(RUN)$(3) > $(RECORD_OUT)/$(RUN)$(3)-paths.new || \
	    { rm -f $(RECORD_OUT)/$(RUN)$(3)-paths.new; exit 1; }
	mv $(RECORD_OUT)/$(RUN)$(3)-paths.new $(RECORD_OUT)/$(RUN)$(3)-paths.txt
endef

record-figures:
	$(if $(RUN),,$(error record-figures: RUN must name the run, as in make record-figures RUN=final-signoff))
	@for input in $(RECORD_INPUTS); do \
	    test -e $$input || { echo "record-figures: $$input is missing"; exit 1; }; \
	done
	$(call record_revision,$(RECORD_BASE),$(RECORD_SIGNOFF),)
	$(call record_revision,$(RECORD_PREDICT),$(RECORD_PREDICT_SIGNOFF),-predict)

# ------------------------------------------------------------------
# History banks and engines
# ------------------------------------------------------------------

.PHONY: check-history-tiles check-history-tiles-selftest

check-history-tiles: build/flow/placed.odb
	TFM_DB=build/flow/placed.odb openroad -no_init -exit scripts/check_history_tiles.tcl

# One read-data load of bank 0 moved to another engine must fail.
check-history-tiles-selftest: build/flow/placed.odb
	@if TFM_SELFTEST=1 TFM_DB=build/flow/placed.odb openroad -no_init -exit scripts/check_history_tiles.tcl \
	    > build/flow/history_selftest.log 2>&1; then \
	    echo "check-history-tiles-selftest: the moved load passed"; exit 1; \
	else \
	    grep "^FAIL" build/flow/history_selftest.log; \
	    echo "check-history-tiles-selftest: the moved load failed as it must"; \
	fi

# ------------------------------------------------------------------
# Prediction revision
# ------------------------------------------------------------------

# The frozen sources are copied and the patches of eco/ applied in name
# order; the copy is made again whenever a source or patch changes.
PREDICT_SRC     := build/predict/src
PREDICT_PATCHES := $(sort $(wildcard eco/*.patch))
PREDICT_FROZEN  := $(shell find rtl tb model tests macros flow constraints -type f) design.json

.PHONY: predict-src

predict-src: $(PREDICT_SRC)/.applied

$(PREDICT_SRC)/.applied: $(PREDICT_FROZEN) $(PREDICT_PATCHES)
	rm -rf $(PREDICT_SRC)
	mkdir -p $(PREDICT_SRC)
	cp -r rtl tb model tests macros flow constraints design.json $(PREDICT_SRC)/
	for patch in $(PREDICT_PATCHES); do \
	    patch -p1 --no-backup-if-mismatch -s -d $(PREDICT_SRC) < $$patch || exit 1; \
	done
	touch $@

# The patched generator writes the base cases of the revision, which must
# equal the patched copy, and its own cases, which must equal tests/cases/predict.
.PHONY: predict-cases

predict-cases: predict-src
	rm -rf build/predict/cases
	cd $(PREDICT_SRC) && $(PYTHON) model/cases.py --out ../cases
	diff -r -q build/predict/cases $(PREDICT_SRC)/tests/cases --exclude=README.rst --exclude=predict
	diff -r -q build/predict/cases/predict tests/cases/predict --exclude=README.rst

include eco/Makefile.predict

# The bench of the prediction revision runs every base run and predict_phases.
.PHONY: predict-bench

predict-bench: predict-src
	signoff run $(PREDICT_CONFIG) -j $(JOBS) --only lock,design,bench --out build/signoff/predict-bench
