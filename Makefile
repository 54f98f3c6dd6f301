# ============================================================================
# Makefile                           Huangshan-SYNC build and sign-off
# ============================================================================

SHELL   := /bin/bash
CONFIG  := signoff/hssync.toml
PYTHON  ?= python3
CORES   ?= 8

include flow/flow.mk

.PHONY: all bench check mutants coverage vectors model early signoff ci clean

all: place

# ----------------------------------------------------------------------------
# Model and vectors
# ----------------------------------------------------------------------------

vectors:
	$(PYTHON) model/gen_vectors.py tests/cases

model:
	$(PYTHON) model/check_lock_detector.py
	$(PYTHON) model/check_accumulator.py

# ----------------------------------------------------------------------------
# Function
# ----------------------------------------------------------------------------

bench:
	signoff run $(CONFIG) --only lock,design,bench -j $(CORES) --out build/signoff/bench

mutants:
	signoff run $(CONFIG) --only lock,design,bench,mutants -j $(CORES) --out build/signoff/mutants

coverage:
	signoff run $(CONFIG) --only coverage -j $(CORES) --out build/signoff/coverage

# ----------------------------------------------------------------------------
# Constraints before routing
# ----------------------------------------------------------------------------

early: place
	signoff run $(CONFIG) --early $(flow_results)/3_place.odb -j $(CORES) --out build/signoff/early

# ----------------------------------------------------------------------------
# Continuous integration and sign-off
# ----------------------------------------------------------------------------

ci: mutants place check-floorplan early

signoff:
	signoff run $(CONFIG) -j $(CORES)

clean:
	rm -rf build/flow build/signoff
