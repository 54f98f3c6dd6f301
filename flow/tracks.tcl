# ============================================================================
# tracks.tcl                         Routing tracks on the cell grid
# ============================================================================

# The platform's tracks miss the cells' pin grid. These follow the site width
# (0.48 um) across and the Metal1 pitch (0.42 um) up on every signal layer.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
