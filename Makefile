# ============================================================================
# Makefile                           Huangshan-SYNC build and sign-off
# ============================================================================

SHELL   := /bin/bash
CONFIG  := signoff/hssync.toml
PYTHON  ?= python3
CORES   ?= 8

include flow/flow.mk

.PHONY: all bench mutants coverage vectors model early signoff ci ci-function ci-flow clean picture

all: place

# ----------------------------------------------------------------------------
# Model and vectors
# ----------------------------------------------------------------------------

vectors:
	$(PYTHON) model/gen_vectors.py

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

# The function checks and the flow run side by side.
ci:
	$(MAKE) -j 2 ci-function ci-flow

ci-function:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants -j 7 --out build/signoff/function

ci-flow: place check-floorplan early

signoff:
	signoff run $(CONFIG) -j $(CORES)

# ----------------------------------------------------------------------------
# Layout picture for the README
# ----------------------------------------------------------------------------

PICTURE_STAGE ?= 3_place

picture: place
	mkdir -p build/pictures
	PICTURE_DB=$(flow_results)/$(PICTURE_STAGE).odb PICTURE_BOXES=build/pictures/$(PICTURE_STAGE).boxes \
	    openroad -no_init -no_splash -exit scripts/layout_picture.tcl > build/pictures/$(PICTURE_STAGE).log
	$(PYTHON) scripts/layout_picture.py build/pictures/$(PICTURE_STAGE).boxes doc/figures/hssync_placed.png

clean:
	rm -rf build/flow build/signoff
