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
	signoff run $(CONFIG) -j $(JOBS) --only lock,design,bench,mutants --out build/signoff/function

model-test:
	$(PYTHON) -m unittest discover -s model -p 'test_*.py' -v

cases:
	$(PYTHON) model/cases.py --out build/cases
	diff -r -q build/cases tests/cases --exclude=README.rst

# ------------------------------------------------------------------
# Placement checks
# ------------------------------------------------------------------

early: place
	signoff run $(CONFIG) -j $(JOBS) --early build/flow/placed.odb --out build/signoff/early

# ------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------

ci: model-test cases function place early check-floorplan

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
