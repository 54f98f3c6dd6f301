# ============================================================================
# Makefile                           Huangshan-SYNC build and sign-off
# ============================================================================

SHELL   := /bin/bash
CONFIG  := signoff/hssync.toml
PYTHON  ?= python3
CORES   ?= 8

include flow/flow.mk

.PHONY: all bench mutants coverage vectors model early signoff signoff-run signoff-scripts ci ci-function \
        ci-flow clean picture handoff scan-shift four-state

all: place

# ----------------------------------------------------------------------------
# Model and vectors
# ----------------------------------------------------------------------------

vectors:
	$(PYTHON) model/gen_vectors.py

model:
	$(PYTHON) model/check_lock_detector.py
	$(PYTHON) model/check_accumulator.py
	$(PYTHON) model/check_segment_lock.py
	$(PYTHON) model/check_segment_lock.py --starts 96 --silent-ms 0.7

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
	$(MAKE) four-state

ci-flow: place check-floorplan early

# Every stage to GDS, the sign-off run and the project's own checks. The
# checks run even when sign-off fails, and the target fails if either does.
SIGNOFF_OUT   := build/signoff/full
final_netlist := $(eco_results)/6_final.v

signoff: eco
	status=0; \
	$(MAKE) signoff-run || status=1; \
	$(MAKE) -k signoff-scripts || status=1; \
	exit $$status

signoff-run:
	signoff run $(CONFIG) -j $(CORES) --out $(SIGNOFF_OUT)

signoff-scripts: check-floorplan four-state
	$(MAKE) check-clocks CHECK_DB=$(eco_results)/6_final.odb \
	    CHECK_SPEF_SLOW=$(abspath $(SIGNOFF_OUT))/parasitics/slow_1p08V_125C.spef \
	    CHECK_SPEF_FAST=$(abspath $(SIGNOFF_OUT))/parasitics/fast_1p32V_m40C.spef
	$(MAKE) scan-shift NETLIST=$(final_netlist)

# ----------------------------------------------------------------------------
# Scan shift and four-state simulations
# ----------------------------------------------------------------------------

NETLIST ?= $(final_netlist)

scan-shift:
	$(PYTHON) scripts/scan_shift.py $(NETLIST)

four-state:
	$(PYTHON) scripts/four_state.py

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

# Each timing view is written in a session of its own, since with several
# corners loaded the fast view takes the slow corner's clock-to-output.
HANDOFF := build/handoff

handoff: eco
	mkdir -p $(HANDOFF)
	for corner in slow typ fast; do \
	    $(eco_orfs) do-generate_abstract CORNERS=$$corner || exit 1; \
	    cp $(eco_results)/hssync_$$corner.lib $(HANDOFF)/hssync_$$corner.lib || exit 1; \
	done
	cp $(eco_results)/hssync.lef $(eco_results)/6_final.gds $(final_netlist) $(HANDOFF)/
	cp constraints/hssync_common.sdc constraints/hssync_func.sdc constraints/hssync_shift.sdc $(HANDOFF)/
	cp $(SIGNOFF_OUT)/parasitics/*.spef $(HANDOFF)/
	cp doc/skew_schedule.rst $(HANDOFF)/

# ----------------------------------------------------------------------------
# Layout picture for the README
# ----------------------------------------------------------------------------

PICTURE_STAGE ?= 6_final

picture: eco
	mkdir -p build/pictures
	PICTURE_DB=$(eco_results)/$(PICTURE_STAGE).odb PICTURE_BOXES=build/pictures/$(PICTURE_STAGE).boxes \
	    openroad -no_init -no_splash -exit scripts/layout_picture.tcl > build/pictures/$(PICTURE_STAGE).log
	$(PYTHON) scripts/layout_picture.py build/pictures/$(PICTURE_STAGE).boxes doc/figures/hssync_layout.png

clean:
	rm -rf build/flow build/signoff
