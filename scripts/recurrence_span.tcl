# ============================================================================
# recurrence_span.tcl                Extent of the carrier recurrence
# ============================================================================

proc need {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "recurrence_span: $name is not set"
        exit 1
    }
    return $::env($name)
}

set database [need SPAN_DB]
if {![file readable $database]} {
    puts "recurrence_span: no database $database"
    exit 1
}
read_db $database
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
source [file join [file dirname [file normalize [info script]]] .. flow recurrence.tcl]

# ----------------------------------------------------------------------------
# Registers of each engine
# ----------------------------------------------------------------------------

set engines [dict create]
foreach inst [$block getInsts] {
    set engine [recurrence_engine $inst]
    if {$engine >= 0} { dict lappend engines $engine $inst }
}
if {![dict size $engines]} {
    puts "recurrence_span: no recurrence register in $database"
    exit 1
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set report [need SPAN_REPORT]
set out [open $report w]
puts $out "database            $database"
set summary {}
foreach engine [lsort -integer [dict keys $engines]] {
    set registers [dict get $engines $engine]
    set label [expr {[dict size $engines] > 1 ? "engine $engine: " : ""}]

    # Box
    set xs {}
    set ys {}
    foreach inst $registers {
        lassign [centre $inst] x y
        lappend xs $x
        lappend ys $y
    }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]

    # Longest connection. Each register's fan-in cone is walked back through
    # gates and buffers to the registers of the same recurrence that launch
    # into it. Clock and reset pins are not followed.
    set member [dict create]
    foreach inst $registers { dict set member $inst 1 }
    set longest 0
    set pair {}
    foreach inst $registers {
        lassign [centre $inst] x y
        set seen [dict create]
        set front {}
        foreach pin {D GATE} {
            set iterm [$inst findITerm $pin]
            if {$iterm ne "NULL"} { lappend front $iterm }
        }
        while {[llength $front]} {
            set next {}
            foreach iterm $front {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net isSpecial]} continue
                foreach driver [$net getITerms] {
                    if {![$driver isOutputSignal]} continue
                    set source [$driver getInst]
                    if {[dict exists $seen $source]} continue
                    dict set seen $source 1
                    set master [$source getMaster]
                    if {[$master isBlock]} continue
                    if {[sequential $master]} {
                        if {![dict exists $member $source]} continue
                        lassign [centre $source] sx sy
                        set length [expr {abs($sx - $x) + abs($sy - $y)}]
                        if {$length > $longest} {
                            set longest $length
                            set pair [list [$source getName] [$inst getName]]
                        }
                        continue
                    }
                    foreach input [$source getITerms] {
                        if {[$input isInputSignal] && [[$input getMTerm] getSigType] ne "CLOCK"} { lappend next $input }
                    }
                }
            }
            set front $next
        }
    }

    # Report
    if {$label ne ""} { puts $out "engine              $engine" }
    puts $out [format "registers           %d" [llength $registers]]
    puts $out [format "box                 %.1f %.1f %.1f %.1f um" \
        [expr {[lindex $xs 0] / double($dbu)}] [expr {[lindex $ys 0] / double($dbu)}] \
        [expr {[lindex $xs end] / double($dbu)}] [expr {[lindex $ys end] / double($dbu)}]]
    puts $out [format "box size            %.0f x %.0f um" \
        [expr {([lindex $xs end] - [lindex $xs 0]) / double($dbu)}] [expr {([lindex $ys end] - [lindex $ys 0]) / double($dbu)}]]
    puts $out [format "longest connection  %.0f um (Manhattan, cell centres)" [expr {$longest / double($dbu)}]]
    puts $out "  from [lindex $pair 0]"
    puts $out "  to   [lindex $pair 1]"
    lappend summary "$label[llength $registers] registers, longest connection [format %.0f [expr {$longest / double($dbu)}]] um"
}
close $out
puts "recurrence_span: [join $summary {; }]"
