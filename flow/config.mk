# ============================================================================
# config.mk                          OpenROAD flow settings by level
# ============================================================================

export HSSYNC_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
HSSYNC_FLOW := $(HSSYNC_ROOT)/flow

# The released block hssync (one engine) or the derivative hssync8, whose
# top holds hssync with two engines.
export HSSYNC_LEVEL ?= hssync

export PLATFORM        = ihp-sg13g2
export DESIGN_NAME     = $(HSSYNC_LEVEL)
export DESIGN_NICKNAME = $(HSSYNC_LEVEL)
export NUM_CORES       = 8

# ----------------------------------------------------------------------------
# Sources and views
# ----------------------------------------------------------------------------

export HSSYNC_ENGINES ?=
export HSSYNC_RTL     ?= $(wildcard $(HSSYNC_ROOT)/rtl/*.v) \
                         $(if $(filter hssync8,$(HSSYNC_LEVEL)),$(HSSYNC_ROOT)/rtl/hssync8/hssync8.v)
export VERILOG_FILES   = $(HSSYNC_RTL)
export SDC_FILE        = $(HSSYNC_FLOW)/hssync_flow.sdc
export HSSYNC_CONSTRAINTS = $(HSSYNC_ROOT)/constraints

SRAM_NAME = RM_IHPSG13_1P_512x32_c2_bm_bist
SRAM_DIR  = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
export HSSYNC_SRAM          = $(SRAM_NAME)
export ADDITIONAL_LEFS      = $(SRAM_DIR)/lef/$(SRAM_NAME).lef
export ADDITIONAL_GDS       = $(SRAM_DIR)/gds/$(SRAM_NAME).gds
export ADDITIONAL_SLOW_LIBS = $(SRAM_DIR)/lib/$(SRAM_NAME)_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS = $(SRAM_DIR)/lib/$(SRAM_NAME)_fast_1p32V_m55C.lib
export ADDITIONAL_TYP_LIBS  = $(SRAM_DIR)/lib/$(SRAM_NAME)_typ_1p20V_25C.lib
export ADDITIONAL_LIBS      = $(ADDITIONAL_SLOW_LIBS)

# Setup is signed off at the slow corner and hold at both.
export CORNERS   = slow fast
export LIB_FILES = $(SLOW_LIB_FILES)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

export SYNTH_HDL_FRONTEND     = slang
export VERILOG_TOP_PARAMS     = $(if $(HSSYNC_ENGINES),ENGINES $(HSSYNC_ENGINES))
export SYNTH_HIERARCHICAL     = 0
export ABC_CLOCK_PERIOD_IN_PS = 8333

# The area script maps for delay with map -B. On the placed design it gave
# 0.08 ns more slack and 6.5% less cell area than the default script.
export ABC_AREA = 1

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# The outline and the recurrence fences of each level are set in its own
# file, flow/hssync.mk or flow/hssync8.mk.
include $(HSSYNC_FLOW)/$(HSSYNC_LEVEL).mk

export HSSYNC_CORE_MARGIN  = 10
export HSSYNC_MACRO_CHANNEL = 30
export HSSYNC_MACRO_HALO    = 10

# Synthesis buffers about a third of its cells for delay. They are removed
# here and placement buffers again against real wires.
export REMOVE_ABC_BUFFERS  = 1

export PRE_FLOORPLAN_TCL   = $(HSSYNC_FLOW)/floorplan.tcl
export POST_FLOORPLAN_TCL  = $(HSSYNC_FLOW)/scan_replace.tcl
export MACRO_PLACEMENT_TCL = $(HSSYNC_FLOW)/macros.tcl
export TAPCELL_TCL         = $(HSSYNC_FLOW)/tapcell.tcl
export PDN_TCL             = $(HSSYNC_FLOW)/pdn.tcl
export MAKE_TRACKS         = $(HSSYNC_FLOW)/tracks.tcl
export FASTROUTE_TCL       = $(HSSYNC_FLOW)/fastroute.tcl

export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

export PRE_IO_PLACEMENT_TCL   = $(HSSYNC_FLOW)/pins.tcl
export PRE_GLOBAL_PLACE_TCL   = $(HSSYNC_FLOW)/fence.tcl
export POST_GLOBAL_PLACE_TCL  = $(HSSYNC_FLOW)/global_place_done.tcl
export POST_DETAIL_PLACE_TCL  = $(HSSYNC_FLOW)/place_repair.tcl

export PLACE_DENSITY          = 0.62

# Each engine's carrier recurrence is fenced for global placement in a
# square at half density, placed by the level's file.
export HSSYNC_FENCE_DENSITY   = 0.50

# With the fence, the first timing-driven round at the stock overflow of 64%
# buffers a net whose fenced pins are still stacked, and the resizer stops
# (RSZ-2008). The rounds are taken later instead.
export GLOBAL_PLACEMENT_ARGS  = -timing_driven_net_reweight_overflow {45 20}
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export SETUP_SLACK_MARGIN     = 0.05
export HOLD_SLACK_MARGIN      = 0.05
export TNS_END_PERCENT        = 100

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# The Liberty fanout limit of 8 binds the tree, at its leaves and its root
# (clusters of eight sinks, a buffer every HSSYNC_CTS_BUFFER_DISTANCE um,
# set by the level). The tree is built of
# buf_4 and buf_8 under a buf_16 root: the builder's own choice, a buf_16
# at every level, drove eight sinks from each leaf buffer and took 18.5 mW
# of E8's 50.6 mW. Without the insertion-delay split (-no_insertion_delay)
# the builder makes one tree of the free registers, the clock gates and the
# SRAMs; flow/clock_trunk.tcl then balances each gate's branch on that
# trunk, and the skew schedule moves the SRAMs up it.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -sink_clustering_size 8 \
                  -distance_between_buffers $(HSSYNC_CTS_BUFFER_DISTANCE) -buf_list {sg13g2_buf_4 sg13g2_buf_8} \
                  -root_buf sg13g2_buf_16 -sink_clustering_buffer sg13g2_buf_4 -no_insertion_delay

# The carrier recurrence takes its own clock root before the tree is built,
# and its clock gates are cloned per cluster of registers below that root,
# so that the builder makes one subtree over its free and gated registers.
export PRE_CTS_TCL            = $(HSSYNC_FLOW)/recurrence_clones.tcl

# Timing is repaired in the hook, after the skew schedule and once the
# constraints have been read against the built tree.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(HSSYNC_FLOW)/cts.tcl
export HSSYNC_SKEW_SCHEDULE   = $(HSSYNC_FLOW)/skew_schedule.tcl
export HSSYNC_CLOCK_TRUNK     = $(HSSYNC_FLOW)/clock_trunk.tcl
export HSSYNC_FLOW_SDC        = $(HSSYNC_FLOW)/hssync_flow.sdc

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# Layer adjustments are set before global routing only, since placement
# reads the floorplan's own.
export PRE_GLOBAL_ROUTE_TCL = $(HSSYNC_FLOW)/global_route.tcl

# Timing is repaired in the hook, where buffer chains from setup repair are
# taken out and setup is repaired again by sizing alone. Antennas are
# repaired there too, after the new buffers, since the router's jumpers stop
# a later repair_design (EST-0104). The setup margin is that of the block's
# setup target at sign-off.
export SKIP_INCREMENTAL_REPAIR = 1
export SKIP_ANTENNA_REPAIR     = 1
export POST_GLOBAL_ROUTE_TCL   = $(HSSYNC_FLOW)/grt_repair.tcl
export HSSYNC_GRT_SETUP_MARGIN = 0.30

# Decap cells are left out of the fill.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
