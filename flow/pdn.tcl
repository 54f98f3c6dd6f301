# ============================================================================
# pdn.tcl                            Power grid on Metal1, Metal5, TopMetal1
# ============================================================================

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

# TopMetal1 straps carry the block's supply pins. TopMetal2 belongs to the
# chip and stays empty.
define_pdn_grid -name core_grid -voltage_domains CORE -pins TopMetal1

# The Metal5 straps run midway between two rails, every 28 rows. A strap
# laid over a rail blocks the rail's via stacks to TopMetal1 for several rows
# on either side (PDN-0178).
add_pdn_stripe -grid core_grid -layer Metal1    -width 0.44 -followpins
add_pdn_stripe -grid core_grid -layer Metal5    -width 2.0  -pitch 105.84 -offset 1.89
add_pdn_stripe -grid core_grid -layer TopMetal1 -width 4.0  -pitch 75.6   -offset 13.6

add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}
add_pdn_connect -grid core_grid -layers {Metal5 TopMetal1}

# ----------------------------------------------------------------------------
# SRAM grid
# ----------------------------------------------------------------------------

# Metal5 straps cross the SRAM's upright Metal4 pins (VDD!, VDDARRAY!, VSS!)
# over its whole height, including the short VDD! pins beside the pin edge.
define_pdn_grid -name sram_grid -macro -cells $::env(HSSYNC_SRAM) -voltage_domains CORE \
    -grid_over_boundary

add_pdn_stripe -grid sram_grid -layer Metal5 -width 2.0 -pitch 10.0 -offset 4.0

add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}
