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

# Repair can string its rebuffer cells into a pile: on hssync8 at 48ebe86 it
# left 52 buffers within 5 um in front of a timing NCO control register
# (-1.07 ns). Chains of four or more are taken out and repaired again, with
# buffering in the first two rounds. Sizing alone in every round left the
# NCO's channel select unbuffered (-0.049 ns at global route).
source [file join [file dirname [info script]] buffer_piles.tcl]
for {set round 1} {$round <= 3} {incr round} {
    set piled [::pile_buffers 4]
    puts "Buffers in chains of four or more after placement repair, round $round: [llength $piled]"
    if {![llength $piled]} break
    remove_buffers {*}$piled
    estimate_parasitics -placement
    if {$round < 3} {
        repair_timing_helper -setup
    } else {
        repair_timing_helper -setup -skip_buffering
    }
    detailed_placement
}
optimize_mirroring
check_placement

estimate_parasitics -placement
report_worst_slack -max
report_tns
