# ============================================================================
# grt_repair.tcl                     Timing repair on global-route parasitics
# ============================================================================

# The platform skips its own timing and antenna repair here, and has written
# the guide file before this hook, so the guides are written again at the end.

set ::env(SETUP_SLACK_MARGIN) $::env(HSSYNC_GRT_SETUP_MARGIN)
set congestion $::env(REPORTS_DIR)/congestion

# Buffers strung into chains of at least the given length, each driving
# only the next. Clock nets are left alone.
proc buffer_chains {length} {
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
            if {[$iterm isInputSignal] && ![string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]]} {
                lappend loads [$iterm getInst]
            }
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

# Takes out buffers given head first, returning each one's loads to its
# input net. remove_buffers merges the chain's routes into the surviving
# net (367 um on a 17 um connection), and the incremental router keeps them.
proc drop_buffers {names} {
    set block [ord::get_db_block]
    foreach name $names {
        set inst [$block findInst $name]
        set input  [[$inst findITerm A] getNet]
        set output [[$inst findITerm X] getNet]
        set loads {}
        foreach iterm [$output getITerms] {
            if {[$iterm isInputSignal]} { lappend loads $iterm }
        }
        odb::dbInst_destroy $inst
        foreach iterm $loads {
            $iterm disconnect
            $iterm connect $input
        }
        odb::dbNet_destroy $output
    }
}

# ----------------------------------------------------------------------------
# Slew, capacitance and fanout
# ----------------------------------------------------------------------------

estimate_parasitics -global_routing
repair_design_helper

global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file ${congestion}_post_repair_design.rpt

# ----------------------------------------------------------------------------
# Setup
# ----------------------------------------------------------------------------

estimate_parasitics -global_routing
repair_timing_helper -setup

# When repair stalls it keeps worsening moves for a while, and the rebuffer
# move then puts one more buf_1 in front of an isolated side load on every
# pass. Such chains are taken out and setup is repaired again by sizing
# alone, which cannot grow them back.
set chained [buffer_chains 4]
puts "Buffers in chains: [llength $chained]"
report_worst_slack -max -digits 3
if {[llength $chained]} {
    global_route -start_incremental
    drop_buffers $chained
    global_route -end_incremental
    estimate_parasitics -global_routing
    report_worst_slack -max -digits 3
    repair_timing_helper -setup -skip_buffering
}

# ----------------------------------------------------------------------------
# Hold
# ----------------------------------------------------------------------------

estimate_parasitics -global_routing
repair_timing_helper -hold

global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file ${congestion}_post_repair_timing.rpt

# ----------------------------------------------------------------------------
# Antennas, reports and guides
# ----------------------------------------------------------------------------

repair_antennas -iterations $::env(MAX_REPAIR_ANTENNAS_ITER_GRT)
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log

estimate_parasitics -global_routing
report_metrics 5 "global route"
write_guides $::env(RESULTS_DIR)/route.guide
