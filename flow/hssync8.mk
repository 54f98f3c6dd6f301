# ============================================================================
# hssync8.mk                         Outline and fences of hssync8
# ============================================================================

# The outline is fixed from the first synthesis of hssync8, where the
# synthesized cells and macros filled 53% of a 1.5:1 core.
export HSSYNC_DIE_WIDTH    = 2328.00
export HSSYNC_DIE_HEIGHT   = 1562.00

# One recurrence square for each engine, centred in its half of the band
# (engine 0 south, 211 to 779 um, engine 1 north, 779 to 1347 um). The
# squares lie west of the middle of the SRAM rows, about 540 um east of the
# rows' west end, where the correlator that the C2 outputs feed is placed.
export HSSYNC_FENCE_EAST   = 1100 1100
export HSSYNC_FENCE_MIDDLE = 495 1063

# Scan chains on clk_core, clk_sample and clk_ring, as the specification
# gives them; scripts/check_floorplan.tcl holds the stitched chains to it.
export HSSYNC_SCAN_CHAINS  = 13 2 1

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# The core is 1.42 times wider than hssync's, so a buffer every
# 100 um made a tree of 12 stages and 2.67 ns at the latest register (slow,
# run D2); every 200 um took 0.09 ns off it. The trunk then takes every free
# load of the upper nets, so the SRAMs take their taps before it, 0.35 ns
# ahead of their slow target (flow/cts.tcl).
export HSSYNC_CTS_BUFFER_DISTANCE = 200
export HSSYNC_EARLY_MACRO_TAPS    = 0.35

# Each engine's timing loop hangs from the clock root of its carrier
# recurrence, with clones of its clock gates (flow/recurrence_clones.tcl).
# The Gardner product captures the C2 outputs, and stage T2 the channel
# select of T1; with the loop on the trunk such paths launched and captured
# on branches that shared only the clock's root buffer (build D9), so the
# 5% derate fell on almost the whole clock path.
export HSSYNC_ROOT_UNITS          = u_timing

# The tree hook's second setup repair strung a pile of four buffers on the
# mended RTL, which the stage's chain check stops on, so this level's hook
# also takes out chains of any buffers (flow/cts_chains.tcl).
override export POST_CTS_TCL = $(HSSYNC_FLOW)/cts_chains.tcl

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# Global routes moved single clock branches of hssync8 by up to 0.2 ns
# against the placement estimate that the tree was balanced on (run D5), so
# the hook after global routing first measures the clock on global-route
# parasitics and holds the SRAM offsets and the registers inside a window
# around their mean at slow (flow/clock_rebalance.tcl), then repairs timing
# as for every level. The platform's setting of the hook in flow/config.mk
# is overridden for this level only. The window is that of hssync, 0.15 ns
# each side: with the timing loop below the recurrence roots, the roots'
# gate clones end up to 0.4 ns after the mean, which the rebalance cannot
# take back, and a window of 0.25 ns left the registers spread over
# 0.635 ns against the skew limit of 0.6 ns (run D10). Delaying the early
# leaves to 0.15 ns before the mean holds the spread under the limit.
override export POST_GLOBAL_ROUTE_TCL = $(HSSYNC_FLOW)/clock_rebalance.tcl
export HSSYNC_REBALANCE_WINDOW = 0.15
