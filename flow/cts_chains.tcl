# ============================================================================
# cts_chains.tcl                     Clock tree hook with chain removal
# ============================================================================

source [file join [file dirname [info script]] cts.tcl]

# ----------------------------------------------------------------------------
# Buffer piles left by setup repair
# ----------------------------------------------------------------------------

# The tree hook takes out chains of rebuffer cells only, and its second
# setup repair can string rebuffer cells onto a placement buffer again
# (hssync8 on the mended RTL: four buffers over 24 um). Chains of four or
# more buffers of any origin, each driving only the next, are taken out and
# setup is repaired once more, up to three rounds, so that the stage's chain
# check (scripts/buffer_chains.tcl) sees what repair made of them.
source [file join [file dirname [info script]] buffer_piles.tcl]

for {set round 1} {$round <= 3} {incr round} {
    set piled [::pile_buffers 4]
    puts "Buffers in chains of four or more, round $round: [llength $piled]"
    if {![llength $piled]} break
    remove_buffers {*}$piled
    estimate_parasitics -placement
    repair_timing_helper -setup
}
detailed_placement
estimate_parasitics -placement
repair_timing_helper -hold
detailed_placement
check_placement

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
