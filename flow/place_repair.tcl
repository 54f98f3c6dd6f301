# ============================================================================
# place_repair.tcl                   Setup repair after detailed placement
# ============================================================================

# Clocks are still ideal here, so only setup is repaired. Hold is repaired
# once the clock tree exists. Legalizing the first round's buffers moves
# cells on the carrier multiply by up to 0.12 ns, so a second round repairs
# what legalization lost.
foreach round {1 2} {
    estimate_parasitics -placement
    repair_timing_helper -setup
    detailed_placement
}
optimize_mirroring
check_placement

estimate_parasitics -placement
report_worst_slack -max
report_tns
