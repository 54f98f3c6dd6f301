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
# Clock tree
# ----------------------------------------------------------------------------

# A buffer every 100 um along the tree's wires.
export HSSYNC_CTS_BUFFER_DISTANCE = 100
