# ============================================================================
# flow.mk                            Flow stages from synthesis to routing
# ============================================================================

FLOW_BUILD   ?= build/flow
NUM_CORES    ?= 8

# The level built: hssync (released, one engine) or hssync8 (two engines).
LEVEL        ?= hssync

# Setup target in func at slow, counted at placement, global route and
# sign-off by scripts/setup_margin.tcl.
MARGIN_TARGET ?= 0.25
# An empty FLOW_ENGINES keeps the RTL's own ENGINES; a value overrides it and
# builds in a variant of its own (engines1, engines2).
FLOW_ENGINES ?=
FLOW_RTL     ?= $(wildcard rtl/*.v) $(if $(filter hssync8,$(LEVEL)),rtl/hssync8/hssync8.v)
FLOW_VARIANT ?= $(if $(FLOW_ENGINES),engines$(FLOW_ENGINES),base)

flow_work    := $(abspath $(FLOW_BUILD))
flow_stamps  := $(flow_work)/stamps/$(LEVEL)/$(FLOW_VARIANT)
flow_results := $(flow_work)/results/ihp-sg13g2/$(LEVEL)/$(FLOW_VARIANT)
flow_reports := $(flow_work)/reports/ihp-sg13g2/$(LEVEL)/$(FLOW_VARIANT)
flow_logs    := $(flow_work)/logs/ihp-sg13g2/$(LEVEL)/$(FLOW_VARIANT)

flow_orfs = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
    DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(flow_work) \
    FLOW_VARIANT=$(FLOW_VARIANT) HSSYNC_LEVEL=$(LEVEL) HSSYNC_ENGINES=$(FLOW_ENGINES) \
    HSSYNC_RTL="$(abspath $(FLOW_RTL))"

# ----------------------------------------------------------------------------
# Input digests
# ----------------------------------------------------------------------------

# A stage runs again only when the digest of its inputs changes, so a new
# timestamp on an unchanged file rebuilds nothing. Synthesis reads only the
# part of flow/config.mk above its floorplan settings and the synthesis
# settings of the level's file, and floorplan and placement only the parts
# of flow/config.mk and the level's file above the clock tree settings. The
# clock tree reads the level's file above its routing settings, which global
# routing reads, and the ECO reads the level's ECO settings at its end.
flow_synth_inputs     = $(FLOW_RTL) $(wildcard constraints/*.sdc) flow/hssync_flow.sdc \
                        flow/synth_units.tcl
flow_floorplan_inputs = flow/floorplan.tcl flow/scan_replace.tcl flow/macros.tcl \
                        flow/tapcell.tcl flow/pdn.tcl flow/tracks.tcl flow/fastroute.tcl
flow_place_inputs     = flow/pins.tcl flow/recurrence.tcl flow/fence.tcl flow/global_place_done.tcl \
                        flow/scan_stitch.tcl flow/place_repair.tcl flow/buffer_piles.tcl flow/report_place.tcl
flow_cts_inputs       = flow/recurrence.tcl flow/recurrence_clones.tcl flow/cts.tcl flow/clock_trunk.tcl \
                        flow/skew_schedule.tcl flow/hssync_flow.sdc \
                        $(if $(filter hssync8,$(LEVEL)),flow/cts_chains.tcl flow/buffer_piles.tcl)
flow_grt_inputs       = flow/global_route.tcl flow/grt_repair.tcl \
                        $(if $(filter hssync8,$(LEVEL)),flow/clock_rebalance.tcl)
flow_route_inputs     = flow/config.mk

$(flow_stamps)/synth.sum: FORCE
	@mkdir -p $(@D)
	@{ echo "$(LEVEL) $(FLOW_ENGINES) $(FLOW_RTL)"; cat $(flow_synth_inputs); \
	    awk '/^# Floorplan/ { exit } { print }' flow/config.mk; \
	    awk '/^# Synthesis/ { on = 1 } /^# Clock tree/ { on = 0 } on' flow/$(LEVEL).mk; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(flow_stamps)/floorplan.sum: FORCE
	@mkdir -p $(@D)
	@{ awk 'FNR == 1 { on = 1 } /^# Clock tree/ { on = 0 } on' flow/config.mk flow/$(LEVEL).mk; \
	    cat $(flow_floorplan_inputs); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(flow_stamps)/place.sum: FORCE
	@mkdir -p $(@D)
	@{ awk '/^# Clock tree/ { exit } { print }' flow/$(LEVEL).mk; cat $(flow_place_inputs); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(flow_stamps)/cts.sum: FORCE
	@mkdir -p $(@D)
	@{ cat flow/config.mk; awk '/^# (Routing|ECO)/ { exit } { line[++n] = $$0 } \
	    END { while (n && line[n] ~ /^(# -+)?$$/) n--; for (i = 1; i <= n; i++) print line[i] }' flow/$(LEVEL).mk; \
	    cat $(flow_cts_inputs); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(flow_stamps)/grt.sum: FORCE
	@mkdir -p $(@D)
	@{ cat $(flow_grt_inputs); awk '/^# Routing/ { on = 1 } /^# ECO/ { on = 0 } on' flow/$(LEVEL).mk; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(flow_stamps)/route.sum: FORCE
	@mkdir -p $(@D)
	@awk '/^# Routing/ { on = 1 } on { print }' $(flow_route_inputs) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

# Series buffer chains that an optimization step left in a stage's database.
# The stage fails on a chain longer than the limit in scripts/buffer_chains.tcl.
check_chains = CHAIN_DB=$(1) CHAIN_REPORT=$(2)/buffer_chains_$(3).txt \
    openroad -no_init -no_splash -exit scripts/buffer_chains.tcl > $(4)/buffer_chains_$(3).log

$(flow_stamps)/synth.done: $(flow_stamps)/synth.sum
	$(flow_orfs) clean_synth
	$(flow_orfs) synth
	HSSYNC_LEVEL=$(LEVEL) HSSYNC_ENGINES=$(FLOW_ENGINES) HSSYNC_RTL="$(abspath $(FLOW_RTL))" \
	    HSSYNC_REPORT=$(flow_reports)/synth_units.txt \
	    yosys -q -c flow/synth_units.tcl > $(flow_logs)/1_3_synth_units.log
	touch $@

$(flow_stamps)/floorplan.done: $(flow_stamps)/synth.done $(flow_stamps)/floorplan.sum
	$(flow_orfs) clean_floorplan
	$(flow_orfs) do-floorplan
	touch $@

$(flow_stamps)/place.done: $(flow_stamps)/floorplan.done $(flow_stamps)/place.sum
	$(flow_orfs) clean_place
	$(flow_orfs) do-place
	HSSYNC_ODB=$(flow_results)/3_place.odb HSSYNC_REPORT=$(flow_reports)/place_func_slow.txt \
	    $(flow_orfs) run RUN_SCRIPT=$(abspath flow/report_place.tcl) > $(flow_logs)/3_6_report_place.log
	MARGIN_DB=$(flow_results)/3_place.odb MARGIN_PARASITICS=placement MARGIN_CLOCKS=ideal \
	    MARGIN_TARGET=$(MARGIN_TARGET) \
	    MARGIN_REPORT=$(flow_reports)/place_margin.txt \
	    openroad -no_init -no_splash -threads $(NUM_CORES) -exit scripts/setup_margin.tcl \
	    > $(flow_logs)/3_7_place_margin.log
	$(call check_chains,$(flow_results)/3_place.odb,$(flow_reports),3_place,$(flow_logs))
	touch $@

$(flow_stamps)/cts.done: $(flow_stamps)/place.done $(flow_stamps)/cts.sum
	$(flow_orfs) clean_cts
	$(flow_orfs) do-cts
	$(call check_chains,$(flow_results)/4_cts.odb,$(flow_reports),4_cts,$(flow_logs))
	touch $@

$(flow_stamps)/grt.done: $(flow_stamps)/cts.done $(flow_stamps)/grt.sum
	$(flow_orfs) clean_route
	$(flow_orfs) do-grt
	MARGIN_DB=$(flow_results)/5_1_grt.odb MARGIN_PARASITICS=global_routing \
	    MARGIN_GUIDES=$(flow_results)/route.guide MARGIN_TARGET=$(MARGIN_TARGET) \
	    MARGIN_REPORT=$(flow_reports)/grt_margin.txt \
	    openroad -no_init -no_splash -threads $(NUM_CORES) -exit scripts/setup_margin.tcl \
	    > $(flow_logs)/5_4_grt_margin.log
	$(call check_chains,$(flow_results)/5_1_grt.odb,$(flow_reports),5_1_grt,$(flow_logs))
	touch $@

# Detailed routing with antenna repair, then filler cells.
$(flow_stamps)/route.done: $(flow_stamps)/grt.done $(flow_stamps)/route.sum
	rm -f $(flow_results)/5_2_route.odb $(flow_results)/5_3_fillcell.odb \
	    $(flow_results)/5_route.odb $(flow_results)/5_route.sdc
	$(flow_orfs) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	$(call check_chains,$(flow_results)/5_route.odb,$(flow_reports),5_route,$(flow_logs))
	touch $@

# Metal fill, the final report with its netlist and parasitics, and GDS.
$(flow_stamps)/finish.done: $(flow_stamps)/route.done
	rm -f $(flow_results)/6_*
	$(flow_orfs) do-finish
	$(flow_orfs) do-gds
	touch $@

# ECO on the routed design, written as a variant of its own that the final
# report and GDS steps then take up.
eco_results := $(flow_work)/results/ihp-sg13g2/$(LEVEL)/eco
eco_reports := $(flow_work)/reports/ihp-sg13g2/$(LEVEL)/eco
eco_orfs     = $(subst FLOW_VARIANT=$(FLOW_VARIANT),FLOW_VARIANT=eco,$(flow_orfs))

# Each level first holds its scheduled offsets on the routed clock
# (flow/clock_eco.tcl, with the level's HSSYNC_REBALANCE_WINDOW), with
# parasitics extracted as below, and the ECO then starts from that database.
eco_clock := flow/clock_eco.tcl
eco_input := $(eco_results)/6_0_clock.odb

define eco_clock_steps
ECO_INPUT=$(flow_results)/6_final.odb ECO_REPORTS=$(eco_reports) \
    $(eco_orfs) run RUN_SCRIPT=$(abspath flow/eco_extract.tcl) RUN_LOG_NAME_STEM=6_0_clock_extract
ECO_INPUT=$(flow_results)/6_final.odb ECO_SDC=$(flow_results)/6_final.sdc \
    ECO_OUTPUT=$(eco_input) ECO_REPORTS=$(eco_reports) \
    $(eco_orfs) run RUN_SCRIPT=$(abspath $(eco_clock)) RUN_LOG_NAME_STEM=6_0_clock_eco
test -s $(eco_input)
endef

# One round of flow/eco.tcl from database $(1) to $(2), logged as $(3). A try
# that stops on RSZ-0074 adds the net (or, for a net routed again, the word
# skip) to the round's list and exits with status 3, and the round runs again
# from $(1), at most six times.
define eco_round
for try in 1 2 3 4 5 6; do \
    status=0; \
    ECO_INPUT=$(1) ECO_SDC=$(flow_results)/6_final.sdc ECO_OUTPUT=$(2) ECO_REPORTS=$(eco_reports) \
        ECO_REROUTE=$(eco_reports)/$(3)_reroute.txt $(eco_orfs) run RUN_SCRIPT=$(abspath flow/eco.tcl) RUN_LOG_NAME_STEM=$(3) || status=$$?; \
    if [ $$status -eq 0 ]; then break; fi; \
    grep -q "^ECO repair: RSZ-0074 on net .* in the next try" \
        $(flow_work)/logs/ihp-sg13g2/$(LEVEL)/eco/$(3).log || exit 1; \
    if [ $$try -eq 6 ]; then echo "ECO round $(3): RSZ-0074 in six tries"; exit 1; fi; \
done
test -s $(2)
endef

# hssync8 then runs the ECO a second time on the first round's routed and
# extracted result.
eco_rounds := $(if $(filter hssync8,$(LEVEL)),2,1)

define eco_second_round
mv $(eco_results)/6_1_fill.odb $(eco_results)/6_1_first.odb
ECO_INPUT=$(eco_results)/6_1_first.odb ECO_REPORTS=$(eco_reports) \
    $(eco_orfs) run RUN_SCRIPT=$(abspath flow/eco_extract.tcl) RUN_LOG_NAME_STEM=6_0_extract_second
$(call eco_round,$(eco_results)/6_1_first.odb,$(eco_results)/6_1_fill.odb,6_0_eco_second)
endef

$(flow_stamps)/eco.sum: FORCE
	@mkdir -p $(@D)
	@{ echo "rounds $(eco_rounds)"; cat flow/eco_extract.tcl flow/eco.tcl $(eco_clock); \
	    awk '/^# ECO/ { on = 1 } on' flow/$(LEVEL).mk; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(flow_stamps)/eco.done: $(flow_stamps)/finish.done $(flow_stamps)/eco.sum
	rm -rf $(eco_results) $(eco_reports)
	mkdir -p $(eco_results) $(eco_reports)
	cp $(flow_results)/6_final.sdc $(eco_results)/6_1_fill.sdc
	$(if $(eco_clock),$(eco_clock_steps))
	ECO_INPUT=$(eco_input) ECO_REPORTS=$(eco_reports) \
	    $(eco_orfs) run RUN_SCRIPT=$(abspath flow/eco_extract.tcl) RUN_LOG_NAME_STEM=6_0_extract
	$(call eco_round,$(eco_input),$(eco_results)/6_1_fill.odb,6_0_eco)
	$(if $(filter 2,$(eco_rounds)),$(eco_second_round))
	$(eco_orfs) do-6_report
	$(eco_orfs) do-gds
	$(call check_chains,$(eco_results)/6_final.odb,$(eco_reports),6_final,$(eco_reports))
	touch $@

# Metal and Activ fill of the ECO's GDS, in FILL_PARTS parts side by side.
# Nets on paths with less than FILL_SLACK ns of setup slack at the slow corner
# and the clock nets keep the fill at a wider space. The database, its DEF
# and sign-off's parasitics stay without fill; scripts/fill_timing.py times
# the design with it.
FILL_PARTS  ?= 8
FILL_SLACK  := 0.4
fill_macros := $(shell sed -n 's/^SRAM_NAME *= *//p' flow/config.mk)
fill_eco    := $(flow_work)/fill/$(LEVEL)/eco

$(flow_stamps)/fill.sum: FORCE
	@mkdir -p $(@D)
	@{ echo "$(fill_macros) $(FILL_SLACK)"; cat flow/fill.py flow/fill.sh flow/critical_nets.tcl \
	    flow/protect_wires.py constraints/*.sdc; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(flow_stamps)/fill.done: $(flow_stamps)/eco.done $(flow_stamps)/fill.sum
	flow/fill.sh $(eco_results)/6_final.gds $(eco_results)/6_final.odb $(fill_eco) \
	    $(eco_results)/6_final_filled.gds $(FILL_PARTS) "$(fill_macros)" $(FILL_SLACK) $(LEVEL)
	touch $@

# Density of every layer with the kit's deck, on the filled GDS. The table is
# at the end of the log and the failing windows are in the report.
density_deck = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/density.drc
density_json = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/python/sg13g2_pycell_lib/sg13g2_tech_mod.json
DENSITY_GDS ?= $(eco_results)/6_final_filled.gds

fill-density: $(flow_stamps)/fill.done
	klayout -b -r $(density_deck) -rd input=$(abspath $(DENSITY_GDS)) -rd topcell=$(LEVEL) \
	    -rd report=$(eco_reports)/6_2_density.lyrdb -rd run_mode=deep -rd threads=4 \
	    -rd drc_json=$(density_json) > $(eco_reports)/6_2_density.log
	grep -q "density table completed" $(eco_reports)/6_2_density.log

.PHONY: synth floorplan place cts grt route finish eco fill fill-density check-floorplan check-clocks FORCE
synth:     $(flow_stamps)/synth.done
floorplan: $(flow_stamps)/floorplan.done
place:     $(flow_stamps)/place.done
cts:       $(flow_stamps)/cts.done
grt:       $(flow_stamps)/grt.done
route:     $(flow_stamps)/route.done
finish:    $(flow_stamps)/finish.done
eco:       $(flow_stamps)/eco.done
fill:      $(flow_stamps)/fill.done

check-floorplan: $(flow_stamps)/place.done
	CHECK_PLACED=$(flow_results)/3_place.odb CHECK_FLOORPLAN=$(flow_results)/2_floorplan.odb \
	    CHECK_CONFIG="flow/config.mk flow/$(LEVEL).mk" openroad -no_init -no_splash -exit scripts/check_floorplan.tcl

# Clock tree figures of a stage's database, global route by default. The
# database is not rebuilt here, and a missing one fails the check.
CHECK_STAGE ?= 5_1_grt

CHECK_DB ?= $(flow_results)/$(CHECK_STAGE).odb

check-clocks:
	CHECK_DB=$(CHECK_DB) $(flow_orfs) run \
	    RUN_SCRIPT=$(abspath scripts/check_clock_tree.tcl) RUN_LOG_NAME_STEM=check_clock_tree
	CHECK_DB=$(CHECK_DB) $(flow_orfs) run \
	    RUN_SCRIPT=$(abspath scripts/check_hold_buffers.tcl) RUN_LOG_NAME_STEM=check_hold_buffers

FORCE:
