# ============================================================================
# buffer_piles.tcl                   Chains of buffers that repair left
# ============================================================================

# Buffers in chains of at least the given length, each buffer driving only
# the next: the names of every buffer in such chains. Used after setup repair
# at placement and in the clock tree hook, so that the stage's chain check
# (scripts/buffer_chains.tcl) sees what repair made of them once they are
# taken out.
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

