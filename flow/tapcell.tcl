# ============================================================================
# tapcell.tcl                        Rows cut around the macro keep-outs
# ============================================================================

# The kit needs no tap cells. Rows are removed under each macro, its halo
# and the channels between macros, where no cell may be placed and no rail
# could reach the grid.
cut_rows -halo_width_x [expr {$::env(HSSYNC_MACRO_CHANNEL) / 2.0}] \
    -halo_width_y $::env(HSSYNC_MACRO_HALO)
