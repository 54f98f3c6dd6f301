# ============================================================================
# clock_trunk.tcl                    Clock gates balanced on the common trunk
# ============================================================================

# The tree builder is run without its insertion-delay split, so it builds
# one tree for the free registers, the clock gates and the SRAMs, and each
# gate hangs from a leaf net of the trunk that the free registers use. A
# gated branch then ends later than the free registers by the gate and its
# own subtree. Each gate is moved up its own path of the trunk to the
# deepest net from which its branch can still reach the free registers' mean
# arrival, and is then delayed to it by buf_2 and buf_1 stages, so launch and
# capture share the trunk down to that net. Sourced by flow/cts.tcl, whose
# procedures it uses, before the skew schedule.
#
# The carrier recurrence has a subtree of its own under recurrence_root
# (flow/recurrence_clones.tcl), with the clones of its clock gates among its
# registers. The root is a branch of the trunk, measured at the recurrence
# registers without a gate, and the clones are then delayed to the free
# registers inside the subtree.

# ----------------------------------------------------------------------------
# Procedures
# ----------------------------------------------------------------------------

proc is_clock_gate {inst} {
    return [string match sg13g2_slgcp_* [[$inst getMaster] getName]]
}

proc is_tree_cell {inst} {
    set name [[$inst getMaster] getName]
    return [expr {[string match sg13g2_buf_* $name] || [string match sg13g2_inv_* $name] || [string match sg13g2_slgcp_* $name]}]
}

# Clock pins of the registers and macros below a net, through buffers,
# inverters and clock gates.
proc tree_sinks {net} {
    set sinks {}
    foreach iterm [load_iterms $net] {
        set inst [$iterm getInst]
        if {[is_tree_cell $inst]} {
            set output [$inst getFirstOutput]
            if {$output ne "NULL" && [$output getNet] ne "NULL"} {
                lappend sinks {*}[tree_sinks [$output getNet]]
            }
        } else {
            lappend sinks $iterm
        }
    }
    return $sinks
}

# The branch's offset from the free registers, less its target, per corner.
proc branch_offsets {pins reference} {
    set offsets {}
    foreach corner {slow fast} {
        dict set offsets $corner [expr {[mean_arrival $pins $corner] - [dict get $reference $corner]}]
    }
    return $offsets
}

proc branch_error {offsets} {
    return [expr {max(abs([dict get $offsets slow]), abs([dict get $offsets fast]))}]
}

# Nets of the trunk above a gate's clock pin, its own net first, each with
# the pin on it that leads down to the gate.
proc trunk_path {clock} {
    return [concat [list [list [$clock getNet] $clock]] [tree_ancestors [$clock getNet]]]
}

# ----------------------------------------------------------------------------
# Branches
# ----------------------------------------------------------------------------

set grouped {}
foreach {group kind pattern slow fast} $::skew_groups {
    foreach pin [skew_group_pins $kind $pattern] { dict set grouped [get_full_name $pin] 1 }
}

# A branch is a clock gate whose clock does not come through another gate,
# measured at the registers below it that the schedule leaves free.
# Branches whose trunk path ends at a recurrence root's net are the
# clones, inner branches of that root. Each engine has its own root.
set roots {}
foreach inst [$::skew_block getInsts] {
    if {[regexp {^recurrence_root\d*$} [$inst getName]]} { lappend roots [$inst getName] }
}
set roots [lsort -dictionary $roots]
set root_nets {}
foreach name $roots {
    lappend root_nets [[[$::skew_block findInst $name] findITerm X] getNet]
}

set branches {}
set inner {}
set gated {}
foreach inst [$::skew_block getInsts] {
    if {![is_clock_gate $inst]} continue
    set clock [$inst findITerm CLK]
    if {[$clock getNet] eq "NULL" || [[$clock getNet] getSigType] ne "CLOCK"} continue
    set nested 0
    foreach step [tree_ancestors [$clock getNet]] {
        lassign $step net input
        if {[is_clock_gate [$input getInst]]} { set nested 1 }
    }
    set driver [driver_iterm [$clock getNet]]
    if {$driver ne "" && [is_clock_gate [$driver getInst]]} { set nested 1 }
    if {$nested} continue
    set pins {}
    foreach pin [sta_pins [tree_sinks [[$inst getFirstOutput] getNet]]] {
        dict set gated [get_full_name $pin] 1
        if {![dict exists $grouped [get_full_name $pin]]} { lappend pins $pin }
    }
    if {![llength $pins]} continue
    if {[lindex [trunk_path $clock] end 0] in $root_nets} {
        lappend inner [$inst getName] $clock $pins
    } else {
        lappend branches [$inst getName] $clock $pins
    }
}

# Recurrence registers without a gate
set root_pins {}
foreach root $roots root_net $root_nets {
    dict set root_pins $root {}
    foreach pin [sta_pins [tree_sinks $root_net]] {
        set name [get_full_name $pin]
        if {[dict exists $gated $name]} continue
        dict set gated $name 1
        if {![dict exists $grouped $name]} { dict lappend root_pins $root $pin }
    }
}

# The free registers: clk_core registers outside the schedule's groups with
# no clock gate above them.
set free_pins {}
foreach pin [skew_group_pins register *] {
    set name [get_full_name $pin]
    if {![dict exists $grouped $name] && ![dict exists $gated $name]} { lappend free_pins $pin }
}
proc free_reference {} {
    set reference {}
    foreach corner {slow fast} {
        dict set reference $corner [mean_arrival $::trunk_free_pins $corner]
    }
    return $reference
}
set ::trunk_free_pins $free_pins
set reference [free_reference]
puts [format "Clock trunk: %d trunk branches, %d inner branches, %d free registers at slow %.3f ns, fast %.3f ns" \
    [expr {[llength $branches] / 3}] [expr {[llength $inner] / 3}] [llength $free_pins] \
    [dict get $reference slow] [dict get $reference fast]]

set start {}
foreach {name clock pins} [concat $branches $inner] {
    dict set start $name [branch_offsets $pins $reference]
}

# Recurrence roots
foreach root $roots {
    set pins [dict get $root_pins $root]
    if {![llength $pins]} { error "clock trunk: no free register below $root" }
    lappend branches $root [[$::skew_block findInst $root] findITerm A] $pins
    dict set start $root [branch_offsets $pins $reference]
    puts [format "Clock trunk: %s over %d registers" $root [llength $pins]]
}
if {[llength $roots]} {
    puts [format "Clock trunk: %d clones below %d recurrence roots" [expr {[llength $inner] / 3}] [llength $roots]]
}

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------

# A late branch hangs from a buf_4 tap at the net of its trunk path whose
# arrival leaves the branch just early, counting 0.10 ns for the tap buffer
# and its wire, so that the stages below only add delay. A net that holds
# the fanout limit of 8 already shares the nearest of its taps that has
# room, or passes the tap on to the next net up with room. The tap buffer
# stands at the pin of that net that leads down to the gate. A branch still
# late after a round climbs one net more, up to three times.
set hung {}
set ::trunk_taps {}
proc trunk_tap {net clock pin} {
    set buffer [add_clock_buffer $net [list $clock] sg13g2_buf_4 [centroid [list $pin]]]
    dict set ::trunk_taps [$buffer getName] 1
    return $buffer
}
# The trunk's tap buffer on a full net whose own net has room and lies
# nearest the gate, or none.
proc shared_tap {net clock} {
    lassign [$clock getAvgXY] found x y
    set best ""
    set best_distance 1e18
    foreach iterm [load_iterms $net] {
        set inst [$iterm getInst]
        if {![dict exists $::trunk_taps [$inst getName]]} continue
        set output [[$inst getFirstOutput] getNet]
        if {![has_room $output]} continue
        lassign [$inst getLocation] ix iy
        set distance [expr {abs($ix - $x) + abs($iy - $y)}]
        if {$distance < $best_distance} {
            set best $output
            set best_distance $distance
        }
    }
    return $best
}
# The first net above a net with room for one more load.
proc room_above {net} {
    foreach step [tree_ancestors $net] {
        if {[has_room [lindex $step 0]]} { return $step }
    }
    return ""
}

for {set round 0} {$round < 4} {incr round} {
    set moved 0
    foreach {name clock pins} $branches {
        set offsets [branch_offsets $pins $reference]
        if {[dict get $offsets slow] <= 0.0 && [dict get $offsets fast] <= 0.0} continue
        set old [$clock getNet]
        if {[dict exists $hung $name]} {
            # Climb: an own tap on the first net with room above the tap
            # the gate hangs from, shared or not.
            set above [[[[driver_iterm $old] getInst] findITerm A] getNet]
            set step [room_above $above]
            if {$step eq ""} continue
            lassign $step net pin
            trunk_tap $net $clock $pin
            prune_branch $old
        } else {
            set late [dict get $offsets slow]
            set want [expr {[clock_arrival [lindex [sta_pins [list $clock]] 0] slow] - $late - 0.10}]
            set choice ""
            foreach step [lrange [trunk_path $clock] 1 end] {
                lassign $step net pin
                set choice $step
                if {[clock_arrival [lindex [sta_pins [list $pin]] 0] slow] <= $want} break
            }
            if {$choice eq ""} { error "clock trunk: no net above $name" }
            lassign $choice net pin
            if {[has_room $net]} {
                trunk_tap $net $clock $pin
            } elseif {[set shared [shared_tap $net $clock]] ne ""} {
                $clock disconnect
                $clock connect $shared
            } else {
                set step [room_above $net]
                if {$step eq ""} { error "clock trunk: no net with room above $name" }
                lassign $step net pin
                trunk_tap $net $clock $pin
            }
            prune_branch $old
            dict set hung $name 1
        }
        incr moved
    }
    if {!$moved} break
    refresh_timing
    set reference [free_reference]
    puts [format "Clock trunk tap round %d: %d branches moved, free registers at slow %.3f ns" \
        $round $moved [dict get $reference slow]]
}

# ----------------------------------------------------------------------------
# Balance
# ----------------------------------------------------------------------------

# Each branch takes one buffer ahead of its gate at a time, buf_2 stages
# first and then buf_1, kept while it brings the branch nearer the free
# registers at both corners. The inner branches follow once the root is
# balanced, since every stage ahead of the root moves them too.
proc balance_branches {branches} {
    set reference [free_reference]
    set errors {}
    foreach {name clock pins} $branches {
        dict set errors $name [branch_error [branch_offsets $pins $reference]]
    }
    foreach cell {sg13g2_buf_2 sg13g2_buf_1} {
        set active $branches
        for {set stage 0} {$stage < 12 && [llength $active]} {incr stage} {
            set trials {}
            foreach {name clock pins} $active {
                dict set trials $name [add_clock_buffer [$clock getNet] [list $clock] $cell [centroid [list $clock]]]
            }
            refresh_timing
            set still {}
            set dropped 0
            foreach {name clock pins} $active {
                set error [branch_error [branch_offsets $pins $reference]]
                if {$error >= [dict get $errors $name]} {
                    drop_clock_buffer [dict get $trials $name]
                    incr dropped
                } else {
                    dict set errors $name $error
                    lappend still $name $clock $pins
                }
            }
            if {$dropped} { refresh_timing }
            set active $still
        }
    }
}
balance_branches $branches

# Clones
# A clone on a leaf net ends a gate delay later than the registers beside
# it, which no stage can take back. A clone still late at slow climbs its
# path in the subtree, one net a round, passing nets that are full, to the
# nearest net above that has room; it never climbs onto the root's own net,
# so every recurrence path still meets below the root. A climb is kept when
# it leaves the clone no later than the free registers or nearer to them:
# the stages below then add what is early. Up to six rounds.
if {[llength $inner]} {
    set raised 0
    set returned 0
    for {set round 0} {$round < 6} {incr round} {
        set reference [free_reference]
        set trials {}
        foreach {name clock pins} $inner {
            set offsets [branch_offsets $pins $reference]
            if {[dict get $offsets slow] <= 0.03} continue
            set old [$clock getNet]
            set above ""
            foreach step [tree_ancestors $old] {
                set net [lindex $step 0]
                if {$net in $root_nets} break
                if {[has_room $net]} { set above $net; break }
            }
            if {$above eq ""} continue
            dict set trials $name [list $old [branch_error $offsets]]
            $clock disconnect
            $clock connect $above
        }
        if {![dict size $trials]} break
        refresh_timing
        set left {}
        set kept 0
        set back 0
        foreach {name clock pins} $inner {
            if {![dict exists $trials $name]} continue
            lassign [dict get $trials $name] old before
            set offsets [branch_offsets $pins $reference]
            if {[dict get $offsets slow] <= 0.03 || [branch_error $offsets] < $before} {
                dict set left [$old getName] 1
                incr kept
            } else {
                $clock disconnect
                $clock connect $old
                incr back
            }
        }
        # A leaf net can go with the pruning of another, so each is found
        # again by name.
        foreach name [dict keys $left] {
            set net [$::skew_block findNet $name]
            if {$net ne "NULL"} { prune_branch $net }
        }
        refresh_timing
        incr raised $kept
        incr returned $back
        puts "Clock trunk: round $round, $kept clones moved up their path, $back left where they were"
        if {!$kept} break
    }
    puts "Clock trunk: $raised clone climbs kept, $returned undone"
    balance_branches $inner
}

set reference [free_reference]
set worst 0.0
foreach {name clock pins} [concat $branches $inner] {
    set offsets [branch_offsets $pins $reference]
    set worst [expr {max($worst, [branch_error $offsets])}]
    puts [format "Clock branch %-64s %4d sinks  slow %+.3f -> %+.3f  fast %+.3f -> %+.3f" \
        $name [llength $pins] [dict get $start $name slow] [dict get $offsets slow] \
        [dict get $start $name fast] [dict get $offsets fast]]
}
puts [format "Clock trunk: %d branches balanced, worst off the free registers %.3f ns" \
    [expr {([llength $branches] + [llength $inner]) / 3}] $worst]
