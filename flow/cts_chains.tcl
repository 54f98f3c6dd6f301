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
proc ::pile_buffers {length} {
    set next {}
    set driven {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
        set output [$inst getFirstOutput]
        if {$output eq "NULL"} continue
        set net [$output getNet]
        if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} continue
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} { lappend loads [$iterm getInst] }
        }
        if {[llength $loads] != 1} continue
        set load [lindex $loads 0]
        if {[string match sg13g2_buf_* [[$load getMaster] getName]]} {
            dict set next [$inst getName] [$load getName]
            dict set driven [$load getName] 1
        }
    }
    set names {}
    dict for {head following} $next {
        if {[dict exists $driven $head]} continue
        set chain [list $head]
        while {[dict exists $next [lindex $chain end]]} {
            lappend chain [dict get $next [lindex $chain end]]
        }
        if {[llength $chain] >= $length} { lappend names {*}$chain }
    }
    return $names
}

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
