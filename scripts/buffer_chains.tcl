# ============================================================================
# buffer_chains.tcl                  Series buffer chains in a stage database
# ============================================================================

# Usage: openroad -no_init -no_splash -exit scripts/buffer_chains.tcl with
#   CHAIN_DB      stage database (.odb), from placement to the ECO
#   CHAIN_REPORT  report to write
#   CHAIN_LIMIT   longest chain allowed, 3 unless set
# Exits with status 1 on a longer chain, and on anything that cannot be read.

# A repeater pays off only every 150 um or more here (buf_4 at the slow
# corner, 1.1 kohm and 3.5 fF, on 2.07 ohm and 0.173 fF a um), so a line of
# four spans 600 um, over a third of the die's 1640 um. The release build's
# repeater lines had at most two buffers (up to 360 um), and its only longer
# chains were piles with buffers 2 um apart.
set limit 3
if {[info exists ::env(CHAIN_LIMIT)]} { set limit $::env(CHAIN_LIMIT) }

proc give_up {message} {
    puts "FAIL  unreadable     $message"
    exit 1
}

if {![string is integer -strict $limit] || $limit < 1} {
    give_up "CHAIN_LIMIT is not a positive integer: $limit"
}
if {![info exists ::env(CHAIN_REPORT)] || $::env(CHAIN_REPORT) eq ""} {
    give_up "CHAIN_REPORT is not set"
}
if {![info exists ::env(CHAIN_DB)] || ![file readable $::env(CHAIN_DB)]} {
    give_up "CHAIN_DB is not set to a readable file"
}
if {[catch {read_db $::env(CHAIN_DB)} message]} { give_up $message }
set block [ord::get_db_block]
if {$block eq "NULL"} { give_up "$::env(CHAIN_DB) holds no block" }
set units [expr {double([$block getDbUnitsPerMicron])}]

# ----------------------------------------------------------------------------
# Buffer stages
# ----------------------------------------------------------------------------

# Buffers and delay cells are one stage each, and an inverter is half of one.
proc stage_kind {master} {
    set name [$master getName]
    if {[string match sg13g2_buf_* $name] || [string match sg13g2_dlygate* $name]} { return buffer }
    if {[string match sg13g2_inv_* $name]} { return inverter }
    return ""
}

proc signal_pins {inst} {
    set input  ""
    set output ""
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        if {[$iterm isInputSignal]} { set input $iterm }
        if {[$iterm isOutputSignal]} { set output $iterm }
    }
    return [list $input $output]
}

# Antenna diodes and other cells without an output are no load.
proc real_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set master [[$iterm getInst] getMaster]
        if {![$master isBlock]} {
            set drives 0
            foreach mterm [$master getMTerms] {
                if {[$mterm getIoType] eq "OUTPUT" && [$mterm getSigType] eq "SIGNAL"} { set drives 1 }
            }
            if {!$drives} continue
        }
        lappend loads $iterm
    }
    if {[llength [$net getBTerms]]} { lappend loads [lindex [$net getBTerms] 0] }
    return $loads
}

set stages {}
foreach inst [$block getInsts] {
    set kind [stage_kind [$inst getMaster]]
    if {$kind eq ""} continue
    lassign [signal_pins $inst] input output
    if {$input eq "" || $output eq ""} continue
    if {[[$output getNet] getSigType] eq "CLOCK" || [[$input getNet] getSigType] eq "CLOCK"} continue
    dict set stages [$inst getName] [list $inst $kind $input $output]
}

# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------

set next {}
set driven {}
dict for {name stage} $stages {
    lassign $stage inst kind input output
    set loads [real_loads [$output getNet]]
    if {[llength $loads] != 1} continue
    set load [lindex $loads 0]
    if {[catch {$load getInst} follower]} continue
    if {![dict exists $stages [$follower getName]]} continue
    dict set next $name [$follower getName]
    dict set driven [$follower getName] 1
}

proc location {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {from to} {
    lassign $from x0 y0
    lassign $to x1 y1
    return [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
}

# Routed length of a net, or its half perimeter before routing. Decoder
# codes: 0 path, 1 junction, 2 short, 3 virtual wire, 4 and 5 points, 12 end.
proc net_length {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        set box [$net getTermBBox]
        return [list [expr {[$box dx] + [$box dy]}] estimated]
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set total 0
    set previous {}
    while {[set code [$decoder next]] != 12} {
        if {$code in {1 4 5}} {
            lassign [$decoder getPoint] x y
            if {$code != 1 && [llength $previous]} {
                lassign $previous x0 y0
                incr total [expr {abs($x - $x0) + abs($y - $y0)}]
            }
            set previous [list $x $y]
        } elseif {$code in {0 2 3}} {
            set previous {}
        }
    }
    return [list $total routed]
}

set chains {}
dict for {name stage} $stages {
    if {![dict exists $next $name] || [dict exists $driven $name]} continue
    set members [list $name]
    while {[dict exists $next [lindex $members end]]} {
        lappend members [dict get $next [lindex $members end]]
    }

    # An inverter pair is one stage.
    set length 0.0
    foreach member $members {
        set length [expr {$length + ([lindex [dict get $stages $member] 1] eq "buffer" ? 1.0 : 0.5)}]
    }
    set length [expr {int($length)}]
    if {$length < 2} continue

    set first [lindex [dict get $stages [lindex $members 0]] 0]
    set last  [lindex [dict get $stages [lindex $members end]] 0]
    set source [[lindex [dict get $stages [lindex $members 0]] 2] getNet]
    set sink   [[lindex [dict get $stages [lindex $members end]] 3] getNet]
    set start [location $first]
    foreach iterm [$source getITerms] {
        if {[$iterm isOutputSignal]} { set start [location [$iterm getInst]] }
    }
    set end [location $last]
    set loads [real_loads $sink]
    if {[llength $loads] == 1 && ![catch {[lindex $loads 0] getInst} load]} { set end [location $load] }

    set wire 0
    set kind routed
    set nets [list $source]
    foreach member $members { lappend nets [[lindex [dict get $stages $member] 3] getNet] }
    foreach net $nets {
        lassign [net_length $net] value how
        incr wire $value
        if {$how ne "routed"} { set kind estimated }
    }
    set step 1e9
    set previous [location $first]
    foreach member [lrange $members 1 end] {
        set here [location [lindex [dict get $stages $member] 0]]
        set step [expr {min($step, [distance $previous $here])}]
        set previous $here
    }
    lappend chains [list $length $members [expr {[distance $start $end] / $units}] \
        [expr {$wire / $units}] $kind [expr {$step / $units}] [location $first]]
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set chains [lsort -integer -decreasing -index 0 $chains]
set histogram {}
foreach chain $chains { dict incr histogram [lindex $chain 0] }

set verdict PASS
set summary "none"
if {[llength $chains]} {
    lassign [lindex $chains 0] length members span wire kind step
    set summary [format "longest %d (limit %d), %s to %s, span %.1f um, wire %.1f um %s" \
        $length $limit [lindex $members 0] [lindex $members end] $span $wire $kind]
    if {$length > $limit} { set verdict FAIL }
}

if {[catch {open $::env(CHAIN_REPORT) w} report]} { give_up $report }
puts $report "Database      $::env(CHAIN_DB)"
puts $report "Buffer stages [dict size $stages]"
puts $report "Chains        [llength $chains]"
puts $report "Limit         $limit"
puts $report "Verdict       $verdict, $summary"
puts $report ""
puts $report "Length  Chains"
foreach length [lsort -integer [dict keys $histogram]] {
    puts $report [format "%6d  %6d" $length [dict get $histogram $length]]
}
puts $report ""
puts $report "Length  Span/um  Wire/um  Step/um  At/um            Cells"
foreach chain [lrange $chains 0 19] {
    lassign $chain length members span wire kind step at
    lassign $at x y
    puts $report [format "%6d  %7.1f  %7.1f  %7.1f  (%6.1f, %6.1f)  %s" $length $span $wire $step \
        [expr {$x / $units}] [expr {$y / $units}] [join $members " "]]
}
close $report

puts "$verdict  chains         $summary"
exit [expr {$verdict eq "FAIL"}]
