# ============================================================================
# Makefile                           Huangshan-SYNC build and sign-off
# ============================================================================

SHELL   := /bin/bash
PYTHON  ?= python3
CORES   ?= 8
MODEL_JOBS ?= 14

# The level built and signed off: hssync, the released block with one
# engine, or hssync8, the derivative with two (make LEVEL=hssync8 ...).
LEVEL   ?= hssync
CONFIG  := signoff/$(LEVEL).toml
OUT     := build/signoff/$(LEVEL)

include flow/flow.mk

.PHONY: all bench mutants coverage vectors model early signoff signoff-run signoff-scripts release density fill-timing ci ci-function \
        ci-flow clean picture handoff scan-shift four-state power-sources setup-margin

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
	cd model && $(PYTHON) check_recovery.py
	$(PYTHON) model/check_acquisition.py --jobs $(MODEL_JOBS)

# ----------------------------------------------------------------------------
# Function
# ----------------------------------------------------------------------------

bench:
	signoff run $(CONFIG) --only lock,design,bench -j $(CORES) --out $(OUT)/bench

mutants:
	signoff run $(CONFIG) --only lock,design,bench,mutants -j $(CORES) --out $(OUT)/mutants

coverage:
	signoff run $(CONFIG) --only coverage -j $(CORES) --out $(OUT)/coverage

# ----------------------------------------------------------------------------
# Constraints before routing
# ----------------------------------------------------------------------------

early: place
	signoff run $(CONFIG) --early $(flow_results)/3_place.odb -j $(CORES) --out $(OUT)/early

# ----------------------------------------------------------------------------
# Continuous integration and sign-off
# ----------------------------------------------------------------------------

# The function checks and the flow run side by side, one level after the
# other.
ci:
	$(MAKE) -j 2 ci-function ci-flow LEVEL=hssync
	$(MAKE) -j 2 ci-function ci-flow LEVEL=hssync8

ci-function:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants -j 7 --out $(OUT)/function
	$(MAKE) four-state LEVEL=$(LEVEL)

ci-flow: place check-floorplan early

# Every stage to GDS, the sign-off run and the project's own checks. The
# checks run even when sign-off fails, and the target fails if either does.
SIGNOFF_OUT   := $(OUT)/full
final_netlist := $(eco_results)/6_final.v

signoff: fill
	status=0; \
	$(MAKE) signoff-run || status=1; \
	$(MAKE) -k signoff-scripts || status=1; \
	exit $$status

# SIGNOFF_FLAGS=--record adds the run to runs/signoff.csv.
SIGNOFF_FLAGS ?=

signoff-run:
	signoff run $(CONFIG) -j $(CORES) --out $(SIGNOFF_OUT) $(SIGNOFF_FLAGS)

# End points of func at slow below the setup target, on sign-off's
# parasitics, with the clock paths of the worst ten. It fails below the
# target.
setup-margin:
	MARGIN_DB=$(eco_results)/6_final.odb MARGIN_TARGET=$(MARGIN_TARGET) MARGIN_REQUIRE=1 \
	    MARGIN_PARASITICS=$(abspath $(SIGNOFF_OUT))/parasitics/slow_1p08V_125C.spef \
	    MARGIN_REPORT=build/setup_margin.txt \
	    openroad -no_init -no_splash -threads $(CORES) -exit scripts/setup_margin.tcl

# The release bars on the built design; nothing may be open.
release: fill
	signoff run $(CONFIG) --release -j $(CORES) --out $(OUT)/release $(SIGNOFF_FLAGS)

# The kit's density rules on the same filled GDS with the same locked limits,
# in a run of their own (signoff/hssync_density.toml, output in
# build/signoff/density). They are the chip's rules and not part of the
# block's sign-off; the run adds no judgement of its own. TopMetal2 is the
# chip's layer and empty in the block, so rule TM2.c is expected to fail.
DENSITY_CONFIG := signoff/$(LEVEL)_density.toml

density: fill
	signoff run $(DENSITY_CONFIG) --only lock,drc -v -j $(CORES) --out $(OUT)/density

signoff-scripts: check-floorplan four-state fill-timing setup-margin
	$(MAKE) check-clocks CHECK_DB=$(eco_results)/6_final.odb \
	    CHECK_SPEF_SLOW=$(abspath $(SIGNOFF_OUT))/parasitics/slow_1p08V_125C.spef \
	    CHECK_SPEF_FAST=$(abspath $(SIGNOFF_OUT))/parasitics/fast_1p32V_m40C.spef
	$(MAKE) scan-shift NETLIST=$(final_netlist)

# Sign-off's feed points: the crossings of the block's TopMetal1 straps with
# the chip's TopMetal2 straps, which the integration notes require every
# 200 um on each net.
POWER_PITCH     ?= 200
POWER_FIRST_VDD ?= 6.12

# The straps are laid at the floorplan and never change later, so the feed
# points are taken from the floorplan's DEF.
POWER_DEF := build/power/$(LEVEL)_floorplan.def

power-sources: floorplan
	mkdir -p build/power
	echo "read_db $(flow_results)/2_floorplan.odb; write_def $(POWER_DEF)" > build/power/$(LEVEL)_def.tcl
	openroad -no_init -no_splash -exit build/power/$(LEVEL)_def.tcl > build/power/$(LEVEL)_def.log 2>&1 \
	    || { tail -20 build/power/$(LEVEL)_def.log; exit 1; }
	$(PYTHON) scripts/power_sources.py $(POWER_DEF) \
	    --pitch $(POWER_PITCH) --first-vdd $(POWER_FIRST_VDD) -o signoff/$(LEVEL).sources.toml

# Setup and hold with the fill as grounded metal, every mode and corner, since
# sign-off's extraction reads the database, which holds no fill.
FILL_TIMING_DB    ?= $(eco_results)/6_final.odb
FILL_TIMING_BOXES ?= $(fill_eco)/boxes.txt

fill-timing:
	$(PYTHON) scripts/fill_timing.py $(FILL_TIMING_DB) $(FILL_TIMING_BOXES) build/fill_timing --jobs 6

# ----------------------------------------------------------------------------
# Scan shift and four-state simulations
# ----------------------------------------------------------------------------

NETLIST ?= $(final_netlist)

scan-shift:
	$(PYTHON) scripts/scan_shift.py $(NETLIST)

four-state:
	$(PYTHON) scripts/four_state.py --level $(LEVEL)

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

HANDOFF      ?= build/handoff/$(LEVEL)
HANDOFF_WORK ?= build/handoff-work/$(LEVEL)
# The filled GDS, which sign-off judges with the kit's density rules.
HANDOFF_GDS  ?= $(eco_results)/6_final_filled.gds
HANDOFF_DOC  ?= doc/generated$(if $(filter-out hssync,$(LEVEL)),/$(LEVEL))
HANDOFF_RUN  ?= E14

handoff_corners := slow typ fast
handoff_modes   := func shift
handoff_db      := $(eco_results)/6_final.odb
handoff_spef     = $(abspath $(SIGNOFF_OUT))/parasitics/$(signoff_corner_$(1)).spef
handoff_libs     = $(PLATFORM_DIR)/lib/sg13g2_stdcell_$(signoff_corner_$(1)).lib \
                   $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_$(sram_corner_$(1)).lib

signoff_corner_slow := slow_1p08V_125C
signoff_corner_typ  := typ_1p20V_25C
signoff_corner_fast := fast_1p32V_m40C
sram_corner_slow    := slow_1p08V_125C
sram_corner_typ     := typ_1p20V_25C
sram_corner_fast    := fast_1p32V_m55C
PLATFORM_DIR        ?= $(FLOW_HOME)/platforms/ihp-sg13g2

# Each timing view is written in a session of its own, since with several
# corners loaded the fast view takes the slow corner's clock-to-output. The
# flow's abstract step runs in a work area of its own, where 6_final.spef is
# the sign-off extraction of that corner, so the views never touch the
# flow's results.
handoff_orfs = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
    DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(abspath $(HANDOFF_WORK)) NUM_CORES=1 \
    HSSYNC_LEVEL=$(LEVEL) HSSYNC_ENGINES=$(FLOW_ENGINES) HSSYNC_RTL="$(abspath $(FLOW_RTL))"

.PHONY: handoff-views handoff-tables check-views check-pins

handoff: fill
	$(MAKE) handoff-views

handoff-views:
	@for file in $(handoff_db) $(HANDOFF_GDS) $(eco_results)/6_final.v $(eco_results)/6_1_fill.sdc \
	    $(foreach corner,$(handoff_corners),$(call handoff_spef,$(corner))); do \
	    test -s $$file || { echo "handoff: missing $$file"; exit 1; }; \
	done
	rm -rf $(HANDOFF) $(HANDOFF_WORK)
	mkdir -p $(HANDOFF) $(HANDOFF_WORK)
	$(MAKE) -j 3 $(addprefix handoff-corner-,$(handoff_corners))
	cp $(HANDOFF_WORK)/results/ihp-sg13g2/$(LEVEL)/slow/$(LEVEL).lef $(HANDOFF)/$(LEVEL).lef
	cp $(HANDOFF_GDS) $(HANDOFF)/$(LEVEL).gds
	NETLIST_DB=$(handoff_db) NETLIST_OUT=$(HANDOFF)/$(LEVEL).v \
	    openroad -no_init -no_splash -exit scripts/write_handoff_netlist.tcl > $(HANDOFF_WORK)/netlist.log 2>&1 \
	    || { tail -20 $(HANDOFF_WORK)/netlist.log; exit 1; }
	cp $(if $(filter hssync8,$(LEVEL)),doc/hssync8_skew_schedule.rst,doc/skew_schedule.rst) $(HANDOFF)/
	$(MAKE) handoff-tables
	cd $(HANDOFF) && sha256sum $$(ls | grep -v '^SHA256SUMS$$') > SHA256SUMS

# Liberty, SPEF and one SDC per mode for one corner.
handoff-corner-%:
	mkdir -p $(HANDOFF_WORK)/results/ihp-sg13g2/$(LEVEL)/$*
	ln -sf $(abspath $(handoff_db)) $(HANDOFF_WORK)/results/ihp-sg13g2/$(LEVEL)/$*/6_final.odb
	ln -sf $(abspath $(eco_results)/6_1_fill.sdc) $(HANDOFF_WORK)/results/ihp-sg13g2/$(LEVEL)/$*/6_1_fill.sdc
	ln -sf $(call handoff_spef,$*) $(HANDOFF_WORK)/results/ihp-sg13g2/$(LEVEL)/$*/6_final.spef
	$(handoff_orfs) FLOW_VARIANT=$* do-generate_abstract CORNERS=$* > $(HANDOFF_WORK)/abstract_$*.log 2>&1 \
	    || { tail -20 $(HANDOFF_WORK)/abstract_$*.log; exit 1; }
	cp $(HANDOFF_WORK)/results/ihp-sg13g2/$(LEVEL)/$*/$(LEVEL)_$*.lib $(HANDOFF)/$(LEVEL)_$*.lib
	cp $(call handoff_spef,$*) $(HANDOFF)/$(LEVEL)_$(signoff_corner_$*).spef
	for mode in $(handoff_modes); do \
	    HANDOFF_DB=$(abspath $(handoff_db)) HANDOFF_SPEF=$(call handoff_spef,$*) \
	    HANDOFF_LIBS="$(call handoff_libs,$*)" HANDOFF_MODE=$$mode HANDOFF_CORNER=$* \
	    HANDOFF_OUT=$(abspath $(HANDOFF))/$(LEVEL)_$${mode}_$*.sdc \
	        openroad -no_init -no_splash -exit scripts/write_handoff_sdc.tcl > $(HANDOFF_WORK)/sdc_$${mode}_$*.log 2>&1 \
	        || { tail -20 $(HANDOFF_WORK)/sdc_$${mode}_$*.log; exit 1; }; \
	done

# Pin, antenna, scan chain and power tables of the integration notes, from
# the routed database and the sign-off report.
handoff-tables:
	mkdir -p $(HANDOFF_DOC)
	HANDOFF_DB=$(abspath $(handoff_db)) HANDOFF_DOC=$(abspath $(HANDOFF_DOC)) HANDOFF=$(abspath $(HANDOFF)) \
	HANDOFF_RUN=$(HANDOFF_RUN) HANDOFF_LEFS="$(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
	    $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef" \
	    openroad -no_init -no_splash -exit scripts/pin_table.tcl > $(HANDOFF_WORK)/pin_table.log 2>&1 \
	    || { tail -20 $(HANDOFF_WORK)/pin_table.log; exit 1; }
	$(PYTHON) scripts/handoff_figures.py --report $(SIGNOFF_OUT)/report.json --handoff $(HANDOFF) \
	    --out $(HANDOFF_DOC) --run $(HANDOFF_RUN)

# The LEF's outline and pins against a placed database, such as release
# 1.0.1's after pin placement (3_2_place_iop.odb of a build of tag v1.0.1):
# both reduced to the die size and every pin rectangle in nanometres, sorted,
# and compared line by line. Fails on any difference and on a missing input.
PINS_LEF ?= $(HANDOFF)/$(LEVEL).lef
PINS_REF ?=
PINS_OUT ?= $(HANDOFF_WORK)/pins

check-pins:
	@test -n "$(PINS_REF)" || { echo "check-pins: PINS_REF names no database"; exit 1; }
	mkdir -p $(PINS_OUT)
	$(PYTHON) scripts/lef_pins.py $(PINS_LEF) > $(PINS_OUT)/lef.txt
	ODB_PINS_DB=$(abspath $(PINS_REF)) openroad -no_init -no_splash -exit scripts/odb_pins.tcl > $(PINS_OUT)/ref.log
	grep -E '^(SIZE|PIN) ' $(PINS_OUT)/ref.log > $(PINS_OUT)/ref.txt
	diff $(PINS_OUT)/ref.txt $(PINS_OUT)/lef.txt
	@echo "check-pins: $$(wc -l < $(PINS_OUT)/lef.txt) lines equal (size and pin rectangles)"

# Read-back of the views: the LEF in OpenROAD, each Liberty in OpenSTA
# against the netlist's own timing with the sign-off parasitics, one corner
# per session. A step that fails to run fails the target.
CHECK_VIEWS   ?= $(HANDOFF)
CHECK_OUT     ?= $(HANDOFF_WORK)/check
CHECK_CORNERS ?= $(handoff_corners)

check-views:
	mkdir -p $(CHECK_OUT)
	status=0; \
	CHECK_STEP=lef CHECK_VIEWS=$(abspath $(CHECK_VIEWS)) CHECK_OUT=$(abspath $(CHECK_OUT)) \
	    CHECK_TECH_LEF=$(PLATFORM_DIR)/lef/sg13g2_tech.lef \
	    openroad -no_init -no_splash -exit scripts/check_views.tcl || status=1; \
	for corner in $(CHECK_CORNERS); do \
	    for step in netlist:openroad liberty:sta compare:sta; do \
	        CHECK_STEP=$${step%:*} CHECK_CORNER=$$corner CHECK_VIEWS=$(abspath $(CHECK_VIEWS)) \
	        CHECK_OUT=$(abspath $(CHECK_OUT)) CHECK_ROOT=$(CURDIR) \
	        CHECK_PLATFORM=$(PLATFORM_DIR) CHECK_PDK=$(PDK_ROOT) \
	            $${step#*:} -no_init -no_splash -exit scripts/check_views.tcl || status=1; \
	    done; \
	done; \
	exit $$status

# ----------------------------------------------------------------------------
# Layout picture for the README
# ----------------------------------------------------------------------------

PICTURE_STAGE ?= 6_final
PICTURE_RUN   ?= E14

picture: eco
	mkdir -p build/pictures
	PICTURE_DB=$(eco_results)/$(PICTURE_STAGE).odb PICTURE_BOXES=build/pictures/$(PICTURE_STAGE).boxes \
	    openroad -no_init -no_splash -exit scripts/layout_picture.tcl > build/pictures/$(PICTURE_STAGE).log
	$(PYTHON) scripts/layout_picture.py build/pictures/$(PICTURE_STAGE).boxes doc/figures/$(LEVEL)_layout.png \
	    --legend $(HANDOFF_DOC)/picture_legend.rst --run $(PICTURE_RUN)

clean:
	rm -rf build/flow build/signoff
