# ============================================================================
# hssync.mk                          Outline and fence of hssync
# ============================================================================

# The outline is fixed at the RTL freeze, where the synthesized cells and
# macros filled 53% of a 1.5:1 core.
export HSSYNC_DIE_WIDTH    = 1640.00
export HSSYNC_DIE_HEIGHT   = 1101.08

# The recurrence square has its east edge at the west ends of the SRAM rows
# and is centred between them, beside the correlator that the C2 outputs
# feed.
export HSSYNC_FENCE_EAST   = 1000
export HSSYNC_FENCE_MIDDLE = 550

# Scan chains on clk_core, clk_sample and clk_ring, as the specification
# gives them; scripts/check_floorplan.tcl holds the stitched chains to it.
export HSSYNC_SCAN_CHAINS  = 9 2 1

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# Booth-encoded multipliers beside the flow's Kogge-Stone adders. With the
# frequency history's block sums the default mapping filled 55.1% of the
# fixed outline at the floorplan; this one fills 54.5% and left 0.342 ns of
# setup slack at placement against 0.391 ns. Brent-Kung adders (53.9%) left
# the history's running sum below 0 ns in placement repair.
export SYNTH_OPERATIONS_ARGS = -extra-map $(FLOW_HOME)/platforms/common/lcu_kogge_stone.v -booth

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# A buffer every 100 um along the tree's wires.
export HSSYNC_CTS_BUFFER_DISTANCE = 100

# ----------------------------------------------------------------------------
# ECO
# ----------------------------------------------------------------------------

# The routed clock's register leaves that lie more than this before the
# registers' mean at slow take buf_2 stages in the clock ECO
# (flow/clock_eco.tcl). On E18's routed clock eight leaves lay 0.15 to
# 0.19 ns early, one of them the frequency history's running sums, whose
# paths from the channel register through the block sum were launched
# 0.16 ns late and read +0.173 ns against the +0.25 ns target.
export HSSYNC_REBALANCE_WINDOW = 0.15
