# ============================================================================
# register_neighbours.tcl            Fan-in and fan-out registers of a group
# ============================================================================

proc need {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "register_neighbours: $name is not set"
        exit 1
    }
    return $::env($name)
}

set database [need NEIGHBOUR_DB]
if {![file readable $database]} {
    puts "register_neighbours: no database $database"
    exit 1
}
read_db $database
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set patterns [need NEIGHBOUR_PATTERNS]

proc sequential {master} {
    regexp {^sg13g2_(s?df|dl[hl]|s?lgcp)} [$master getName]
}

# Register names without their bit index and cell suffix
proc family {inst} {
    set name [string map {\\ {}} [$inst getName]]
    regsub {\$_.*$} $name {} name
    regsub {\[\d+\]$} $name {} name
    regsub -all {\[\d+\]} $name {[*]} name
    return $name
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# ----------------------------------------------------------------------------
# Group
# ----------------------------------------------------------------------------

set group {}
foreach inst [$block getInsts] {
    if {![sequential [$inst getMaster]]} continue
    set name [string map {\\ {}} [$inst getName]]
    foreach pattern $patterns {
        if {[string match $pattern $name]} {
            lappend group $inst
            break
        }
    }
}
if {![llength $group]} {
    puts "register_neighbours: no register matches $patterns"
    exit 1
}

# ----------------------------------------------------------------------------
# Cones
# ----------------------------------------------------------------------------

# Backward from the data and enable pins, forward from the outputs, through
# gates and buffers up to the next registers, macros and ports.
proc walk {starts direction} {
    set seen [dict create]
    set found [dict create]
    set front $starts
    while {[llength $front]} {
        set next {}
        foreach iterm $front {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} continue
            foreach other [$net getITerms] {
                if {$direction eq "in" ? ![$other isOutputSignal] : ![$other isInputSignal]} continue
                set inst [$other getInst]
                if {[dict exists $seen $inst]} continue
                dict set seen $inst 1
                set master [$inst getMaster]
                if {[$master isBlock] || [sequential $master]} {
                    if {$direction eq "out" && ![$master isBlock] && [[$other getMTerm] getName] ni {D GATE}} continue
                    dict set found $inst 1
                    continue
                }
                foreach pin [$inst getITerms] {
                    if {$direction eq "in" ? [$pin isInputSignal] : [$pin isOutputSignal]} { lappend next $pin }
                }
            }
        }
        set front $next
    }
    return [dict keys $found]
}

set inputs {}
set outputs {}
foreach inst $group {
    foreach pin {D GATE} {
        set iterm [$inst findITerm $pin]
        if {$iterm ne "NULL"} { lappend inputs $iterm }
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { lappend outputs $iterm }
    }
}

set report [open [need NEIGHBOUR_REPORT] w]
puts $report "database  $database"
puts $report "group     $patterns"
foreach {title members} [list "group" $group "fan-in" [walk $inputs in] "fan-out" [walk $outputs out]] {
    set families [dict create]
    foreach inst $members {
        dict lappend families [family $inst] $inst
    }
    puts $report ""
    puts $report [format "%s: %d registers or macros" $title [llength $members]]
    foreach name [lsort [dict keys $families]] {
        set insts [dict get $families $name]
        set x 0
        set y 0
        foreach inst $insts {
            lassign [centre $inst] cx cy
            incr x $cx
            incr y $cy
        }
        set count [llength $insts]
        puts $report [format "  %5d  (%6.0f, %6.0f)  %s" $count \
            [expr {$x / double($count * $dbu)}] [expr {$y / double($count * $dbu)}] $name]
    }
}
close $report
puts "register_neighbours: [llength $group] registers in the group"
