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
