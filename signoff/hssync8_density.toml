# ============================================================================
# hssync8_density.toml       hssync8 fill densities (kit's density rules)
# ============================================================================

# The block's sign-off configuration with the kit's density rules added, run
# on the same filled GDS and the same locked limits by 'make density', with
# its own output folder. The kit states these rules as global densities of
# the chip or as coverage of any 800 x 800 um2 chip area, so they belong to
# the chip's sign-off and are not part of the block's (hssync8.toml). This run
# keeps the evidence of what the block's fill brings to the chip's density
# runs (integration notes, section 7.1); TopMetal2 is the chip's layer and is
# empty in the block.
include = ["signoff/hssync8.toml"]
name    = "hssync8-density"

[decks]
density = true
# The kit's extra rules are judged by the block's sign-off on this same GDS;
# left out here, as sign-off leaves them out at a release, so that this run
# adds the density rules alone to the main rules.
extra_rules = false
