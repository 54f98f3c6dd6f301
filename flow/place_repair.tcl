# ============================================================================
# place_repair.tcl                   Setup repair after detailed placement
# ============================================================================

# Clocks are still ideal here, so only setup is repaired. Hold is repaired
# once the clock tree exists. Legalizing the first round's buffers moves
# cells on the carrier multiply by up to 0.12 ns, so a second round repairs
# what legalization lost.
# The margin is the skew that the tree left beyond the schedule in the first
# clock-tree run (0.30 ns), so the tree does not push paths into repair.
set ::env(SETUP_SLACK_MARGIN) 0.30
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
