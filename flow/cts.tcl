# ============================================================================
# cts.tcl                            Skew schedule and repair after the tree
# ============================================================================

source $::env(HSSYNC_SKEW_SCHEDULE)

set ::skew_block  [ord::get_db_block]
set ::skew_serial 0

# ----------------------------------------------------------------------------
# Procedures
# ----------------------------------------------------------------------------

proc refresh_timing {} {
    estimate_parasitics -placement
    sta::worst_slack_cmd max
}

proc db_iterm {pin} {
    return [sta::sta_to_db_pin $pin]
}

proc driver_iterm {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

proc load_iterms {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    return $loads
}

proc centroid {iterms} {
    set x 0
    set y 0
    foreach iterm $iterms {
        lassign [$iterm getAvgXY] found ix iy
        incr x $ix
        incr y $iy
    }
    set count [llength $iterms]
    return [list [expr {$x / $count}] [expr {$y / $count}]]
}

# New clock buffer on net from, driving the given sinks, placed at xy (dbu).
proc add_clock_buffer {from iterms master xy} {
    incr ::skew_serial
    set name "skew_buf_$::skew_serial"
    set inst [odb::dbInst_create $::skew_block [[ord::get_db] findMaster $master] $name]
    set net  [odb::dbNet_create $::skew_block "skew_net_$::skew_serial"]
    $net setSigType CLOCK
    foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $net
    }
    foreach iterm [$inst getITerms] {
        switch [[$iterm getMTerm] getIoType] {
            INPUT  { $iterm connect $from }
            OUTPUT { $iterm connect $net }
        }
    }
    $inst setLocation {*}$xy
    $inst setPlacementStatus PLACED
    return $inst
}

# Takes a buffer out again and returns its sinks to its input net.
proc drop_clock_buffer {inst} {
    set from ""
    set to   ""
    foreach iterm [$inst getITerms] {
        switch [[$iterm getMTerm] getIoType] {
            INPUT  { set from [$iterm getNet] }
            OUTPUT { set to [$iterm getNet] }
        }
    }
    set sinks [load_iterms $to]
    odb::dbInst_destroy $inst
    foreach iterm $sinks {
        $iterm disconnect
        $iterm connect $from
    }
    odb::dbNet_destroy $to
    return $from
}

# Loads of a net other than the tree step's dummy loads, which only
# balance a level's capacitance and drive nothing.
proc real_loads {net} {
    set loads {}
    foreach iterm [load_iterms $net] {
        if {![string match clkload* [[$iterm getInst] getName]]} { lappend loads $iterm }
    }
    return $loads
}

# Clock nets take at most the Liberty's fanout limit of loads, dummy loads
# included; a tap goes to a net with room.
set ::clock_fanout 8
proc has_room {net} {
    return [expr {[llength [load_iterms $net]] < $::clock_fanout}]
}

# Removes the buffers that drove a branch that has been moved away, with
# the dummy loads of a net left with nothing else.
proc prune_branch {net} {
    while {![llength [real_loads $net]]} {
        foreach iterm [load_iterms $net] { odb::dbInst_destroy [$iterm getInst] }
        set driver [driver_iterm $net]
        if {$driver eq ""} break
        set inst [$driver getInst]
        if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} break
        set input [[$inst findITerm A] getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        set net $input
    }
}

# Buffers that setup repair strung into chains of at least the given
# length, each driving only the next.
proc rebuffer_chains {length} {
    set next {}
    set driven {}
    foreach inst [$::skew_block getInsts] {
        if {![string match rebuffer* [$inst getName]]} continue
        set output [$inst getFirstOutput]
        if {$output eq "NULL"} continue
        set loads [load_iterms [$output getNet]]
        if {[llength $loads] != 1} continue
        set load [[lindex $loads 0] getInst]
        if {[string match rebuffer* [$load getName]]} {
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

# Nets above a net in the tree, nearest first, through buffers and
# inverters. The walk stops below a clock gate, so that no branch is moved
# past the gate that enables it, and below the recurrence root, so that no
# recurrence sink leaves its subtree.
proc tree_ancestors {net} {
    set found {}
    while {1} {
        set driver [driver_iterm $net]
        if {$driver eq ""} break
        if {[string match sg13g2_slgcp_* [[[$driver getInst] getMaster] getName]]} break
        if {[regexp {^recurrence_root\d*$} [[$driver getInst] getName]]} break
        set inputs {}
        foreach iterm [[$driver getInst] getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
                lappend inputs $iterm
            }
        }
        if {[llength $inputs] != 1} break
        set input [lindex $inputs 0]
        set net [$input getNet]
        lappend found [list $net $input]
    }
    return $found
}

proc sta_pins {iterms} {
    set pins {}
    foreach iterm $iterms {
        lappend pins [get_pins [$iterm getName]]
    }
    return $pins
}

# Worst distance from the targets over both corners, and the offsets.
proc offset_error {iterms targets base} {
    set pins [sta_pins $iterms]
    set worst 0.0
    set offsets {}
    foreach corner {slow fast} {
        set offset [expr {[mean_arrival $pins $corner] - [dict get $base $corner]}]
        dict set offsets $corner $offset
        set worst [expr {max($worst, abs($offset - [dict get $targets $corner]))}]
    }
    return [list $worst $offsets]
}

# ----------------------------------------------------------------------------
# Propagated clocks
# ----------------------------------------------------------------------------

set ::clock_tree_built 1
set_propagated_clock [all_clocks]
refresh_timing

# ----------------------------------------------------------------------------
# Recurrence clones
# ----------------------------------------------------------------------------

# The tree step gives each clone's GCLK net a buf_16 root of its own. A
# clone drives its cluster of at most five registers directly instead.
set clone_cells 0
foreach inst [$::skew_block getInsts] {
    if {![string match sg13g2_slgcp_* [[$inst getMaster] getName]]} continue
    if {![string match *_clone* [$inst getName]]} continue
    set net [[$inst findITerm GCLK] getNet]
    set sinks {}
    set cells {}
    set below {}
    set nets [list $net]
    while {[llength $nets]} {
        set next {}
        foreach level $nets {
            foreach iterm [load_iterms $level] {
                set cell [$iterm getInst]
                if {[string match sg13g2_buf_* [[$cell getMaster] getName]] || [string match clkload* [$cell getName]]} {
                    lappend cells $cell
                    set output [$cell getFirstOutput]
                    if {$output ne "NULL" && [$output getNet] ne "NULL"} {
                        lappend next [$output getNet]
                        lappend below [$output getNet]
                    }
                } else {
                    lappend sinks $iterm
                }
            }
        }
        set nets $next
    }
    foreach cell $cells { odb::dbInst_destroy $cell }
    foreach iterm $sinks {
        $iterm disconnect
        $iterm connect $net
    }
    foreach level $below { odb::dbNet_destroy $level }
    incr clone_cells [llength $cells]
}
puts "Recurrence clone tree cells removed: $clone_cells"
refresh_timing

# ----------------------------------------------------------------------------
# Recurrence subtree levels
# ----------------------------------------------------------------------------

# The builder splits the recurrence subtree in two at each of its five
# levels, so that two of its registers far apart part a level below the
# root, five buffer stages above the leaves. The subtree's first net takes
# over the loads of the buffers it drives, dummy loads dropped, while they
# are eight or fewer together, so it splits eight ways and the levels it
# saves move above that split, where the recurrence's paths share them.
# The levels below stay binary: their nets keep room for the gate clones,
# which must hang two or three levels above their registers (run H10,
# which also took out the fourth level, left 19 clones with no net to
# climb to and 0.45 ns late).
proc collapse_level {net} {
    set children [load_iterms $net]
    if {![llength $children]} { return 0 }
    set below 0
    foreach iterm $children {
        set inst [$iterm getInst]
        if {[string match clkload* [$inst getName]]} continue
        if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} { return 0 }
        set output [$inst getFirstOutput]
        if {$output eq "NULL" || [$output getNet] eq "NULL"} { return 0 }
        incr below [llength [real_loads [$output getNet]]]
    }
    if {$below > $::clock_fanout} { return 0 }
    foreach iterm $children {
        set inst [$iterm getInst]
        if {[string match clkload* [$inst getName]]} {
            odb::dbInst_destroy $inst
            continue
        }
        set output [[$inst getFirstOutput] getNet]
        foreach load [load_iterms $output] {
            if {[string match clkload* [[$load getInst] getName]]} {
                odb::dbInst_destroy [$load getInst]
                continue
            }
            $load disconnect
            $load connect $net
        }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output
    }
    return 1
}
proc collapse_subtree {net} {
    set levels 0
    while {[collapse_level $net]} { incr levels }
    return $levels
}
set recurrence_roots {}
foreach inst [$::skew_block getInsts] {
    if {[regexp {^recurrence_root\d*$} [$inst getName]]} { lappend recurrence_roots [$inst getName] }
}
foreach name [lsort -dictionary $recurrence_roots] {
    set recurrence_root [$::skew_block findInst $name]
    set top [load_iterms [[$recurrence_root findITerm X] getNet]]
    if {[llength $top] != 1} { error "$name drives [llength $top] loads, not the subtree's one root buffer" }
    set first [[[lindex $top 0] getInst] getFirstOutput]
    set before [llength [$::skew_block getInsts]]
    set levels [collapse_subtree [$first getNet]]
    puts "Recurrence subtree of $name: $levels levels taken out below its first net, [expr {$before - [llength [$::skew_block getInsts]]}] cells removed"
    refresh_timing
}

# ----------------------------------------------------------------------------
# Clock net fanout
# ----------------------------------------------------------------------------

# With a buffer every 200 um the builder gave 26 gated subtrees of hssync8 a
# first net of 16 loads (build D4), over the Liberty's fanout limit. Such a
# net's driver buffer is copied onto its own input net, one copy for each
# group of at most eight loads cut by location, so that no stage is added.
proc split_clock_net {net} {
    set loads  [load_iterms $net]
    set driver [driver_iterm $net]
    if {$driver eq ""} { return 0 }
    set inst [$driver getInst]
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} { return 0 }
    set input [[$inst findITerm A] getNet]
    set groups [expr {([llength $loads] + $::clock_fanout - 1) / $::clock_fanout}]
    if {[llength [load_iterms $input]] + $groups - 1 > $::clock_fanout} {
        error "clock net [$net getName]: [llength $loads] loads, and its driver's input net has no room for a copy"
    }
    set points {}
    foreach iterm $loads {
        lassign [$iterm getAvgXY] found x y
        lappend points [list $x $y $iterm]
    }
    set width  [expr {[tcl::mathfunc::max {*}[lmap point $points {lindex $point 0}]] - [tcl::mathfunc::min {*}[lmap point $points {lindex $point 0}]]}]
    set height [expr {[tcl::mathfunc::max {*}[lmap point $points {lindex $point 1}]] - [tcl::mathfunc::min {*}[lmap point $points {lindex $point 1}]]}]
    set sorted [lmap point [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $points] {lindex $point 2}]
    set size [expr {([llength $sorted] + $groups - 1) / $groups}]
    for {set group 1} {$group < $groups} {incr group} {
        set iterms [lrange $sorted [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
        set copy [odb::dbInst_create $::skew_block [$inst getMaster] "[$inst getName]_split$group"]
        set split [odb::dbNet_create $::skew_block "[$net getName]_split$group"]
        $split setSigType CLOCK
        foreach iterm $iterms {
            $iterm disconnect
            $iterm connect $split
        }
        [$copy findITerm A] connect $input
        [$copy getFirstOutput] connect $split
        $copy setLocation {*}[centroid $iterms]
        $copy setPlacementStatus PLACED
    }
    return [expr {$groups - 1}]
}
set split_copies 0
foreach net [$::skew_block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    if {[llength [load_iterms $net]] <= $::clock_fanout} continue
    incr split_copies [split_clock_net $net]
}
if {$split_copies} {
    puts "Clock nets over the fanout limit: $split_copies driver copies added"
    refresh_timing
}

# ----------------------------------------------------------------------------
# Clock gate fanout
# ----------------------------------------------------------------------------

# A drive-1 gate (sg13g2_slgcp_1) loaded by more than five sinks misses the
# clock-pin slew, so a clock buffer takes over its loads. So does a gate
# whose wire makes its load too large: the clock-pin slew limit is 150 ps at
# the typical corner, which the sg13g2_slgcp_1 table there meets up to about
# 34 fF (0.105 ns at 23.4 fF, 0.167 ns at 39 fF, input slew 0.1 ns); 28 fF
# keeps about 30 ps of margin. The load is the sinks' clock pins (2.94 fF
# each at typical) and the wire, taken as 1.5 times the half perimeter of
# the gate and its sinks at the platform's clock wire capacitance of
# 0.145 fF/um. Build E11 left gate copies on clusters up to 200 um wide
# without a buffer and failed the limit at sign-off (181.5 ps, 75 pins).
proc gate_load {output loads} {
    set dbu [$::skew_block getDbUnitsPerMicron]
    lassign [$output getAvgXY] found x0 y0
    set x1 $x0
    set y1 $y0
    foreach iterm $loads {
        lassign [$iterm getAvgXY] found x y
        set x0 [expr {min($x0, $x)}]
        set y0 [expr {min($y0, $y)}]
        set x1 [expr {max($x1, $x)}]
        set y1 [expr {max($y1, $y)}]
    }
    set extent [expr {double($x1 - $x0 + $y1 - $y0) / $dbu}]
    return [expr {[llength $loads] * 2.94 + 1.5 * 0.145 * $extent}]
}
set gate_buffers 0
foreach inst [$::skew_block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
    set output [$inst findITerm GCLK]
    if {$output eq "NULL"} { error "[$inst getName] has no GCLK pin" }
    set net [$output getNet]
    if {$net eq "NULL"} continue
    set loads [load_iterms $net]
    if {[llength $loads] <= 5 && [gate_load $output $loads] <= 28.0} continue
    add_clock_buffer $net $loads sg13g2_buf_4 [centroid $loads]
    incr gate_buffers
}
puts "Clock gates given a clock buffer: $gate_buffers"
refresh_timing

# ----------------------------------------------------------------------------
# Early macro taps
# ----------------------------------------------------------------------------

# With two engines the trunk takes every free load of the nets above the
# leaves, and an SRAM clock pin then finds no net early enough with room
# (build D2: its taps fell to the clock port's net). Where the level sets
# HSSYNC_EARLY_MACRO_TAPS, each macro of the schedule takes its tap before
# the trunk is balanced, that many ns earlier than its slow target, for the
# rise of the mean that balancing brings and for the macro's wire. The
# schedule below then delays it to its targets at both corners.
if {[info exists ::env(HSSYNC_EARLY_MACRO_TAPS)] && $::env(HSSYNC_EARLY_MACRO_TAPS) ne ""} {
    # The reference is the registers with no clock gate above them, to which
    # the trunk brings the gated branches.
    set lead $::env(HSSYNC_EARLY_MACRO_TAPS)
    set free {}
    foreach pin [skew_base_pins] {
        set top [lindex [tree_ancestors [[db_iterm $pin] getNet]] end 0]
        if {$top eq ""} { set top [[db_iterm $pin] getNet] }
        set driver [driver_iterm $top]
        if {$driver eq "" || ![string match sg13g2_slgcp_* [[[$driver getInst] getMaster] getName]]} { lappend free $pin }
    }
    set early_base [mean_arrival $free slow]
    puts [format "Early macro taps: %d free registers at slow %.3f ns" [llength $free] $early_base]
    foreach {group kind pattern slow fast} $::skew_groups {
        if {$kind ne "macro"} continue
        foreach pin [skew_group_pins $kind $pattern] {
            set iterm [db_iterm $pin]
            set want [expr {$early_base + $slow - $lead}]
            set tap ""
            foreach step [tree_ancestors [$iterm getNet]] {
                lassign $step net input
                if {![has_room $net] || [driver_iterm $net] eq ""} continue
                set arrival [clock_arrival [lindex [sta_pins [list $input]] 0] slow]
                if {$arrival <= $want} {
                    set tap $net
                    break
                }
            }
            if {$tap eq ""} { error "early macro tap: no net with room at or before $want ns for [get_full_name $pin]" }
            set old [$iterm getNet]
            add_clock_buffer $tap [list $iterm] sg13g2_buf_8 [centroid [list [driver_iterm $tap]]]
            prune_branch $old
            puts [format "Early macro tap %-60s on %s at %.3f ns (slow)" [get_full_name $pin] [$tap getName] $arrival]
        }
    }
    refresh_timing
}

# ----------------------------------------------------------------------------
# Clock gates on the common trunk
# ----------------------------------------------------------------------------

source $::env(HSSYNC_CLOCK_TRUNK)

# ----------------------------------------------------------------------------
# Skew schedule
# ----------------------------------------------------------------------------

set base {}
set base_pins [skew_base_pins]
foreach corner {slow fast} {
    dict set base $corner [mean_arrival $base_pins $corner]
}
puts [format "Mean register arrival %s: slow %.3f ns, fast %.3f ns" $::skew_clock \
    [dict get $base slow] [dict get $base fast]]

foreach {group kind pattern slow fast} $::skew_groups {
    set targets [dict create slow $slow fast $fast]
    set pins [skew_group_pins $kind $pattern]
    if {![llength $pins]} { error "skew group $group matches no clock pin" }

    # Register sinks are taken a leaf net at a time, macros one by one.
    set leaves {}
    foreach pin $pins {
        set iterm [db_iterm $pin]
        if {$kind eq "macro"} {
            dict lappend leaves [$iterm getName] $iterm
        } else {
            dict lappend leaves [[$iterm getNet] getName] $iterm
        }
    }
    set start  {}
    set errors {}
    set offsets {}
    dict for {leaf iterms} $leaves {
        lassign [offset_error $iterms $targets $base] error offset
        dict set start $leaf $offset
    }

    # A branch that is too late is moved to a tap higher in the tree, the
    # lowest whose own arrival leaves room for the tap buffer.
    set margin 0.15
    set moved 0
    set tap_of {}
    dict for {leaf iterms} $leaves {
        if {[dict get $start $leaf slow] <= [dict get $targets slow] + $::skew_tolerance / 2} continue
        set want [expr {[dict get $base slow] + [dict get $targets slow] - $margin}]
        set tap ""
        foreach step [tree_ancestors [[lindex $iterms 0] getNet]] {
            lassign $step net input
            if {![has_room $net]} continue
            if {[clock_arrival [lindex [sta_pins [list $input]] 0] slow] <= $want} {
                set tap $net
                break
            }
        }
        if {$tap eq ""} { error "skew group $group: no tap early enough for $leaf" }
        set old [[lindex $iterms 0] getNet]
        set driver [driver_iterm $tap]
        if {$driver eq ""} {
            set xy [centroid $iterms]
        } else {
            set xy [centroid [list $driver]]
        }
        dict set tap_of $leaf [add_clock_buffer $tap $iterms sg13g2_buf_8 $xy]
        prune_branch $old
        incr moved
    }
    if {$moved} { refresh_timing }

    # The tap buffer and its wire can leave a moved branch late at both
    # corners, where the stages below, which only add delay, cannot help.
    # Such a branch climbs one net more, up to three times. A climb is kept
    # only when it brings the slow offset nearer its target: after global
    # route the SRAMs sit about 0.1 ns earlier at slow than in the placement
    # estimate here (H5 0.08 ns, H6 0.09 ns on their mean), so a climb that
    # overshoots early at slow misses the schedule there.
    for {set climb 0} {$climb < 3 && [dict size $tap_of]} {incr climb} {
        set climbs {}
        dict for {leaf buffer} $tap_of {
            lassign [offset_error [dict get $leaves $leaf] $targets $base] error offset
            if {[dict get $offset slow] <= [dict get $targets slow] + 0.03} continue
            if {[dict get $offset fast] <= [dict get $targets fast] + 0.03} continue
            set input [$buffer findITerm A]
            set net ""
            foreach step [tree_ancestors [$input getNet]] {
                if {[has_room [lindex $step 0]]} {
                    lassign $step net pin
                    break
                }
            }
            if {$net eq ""} continue
            set old [$input getNet]
            dict set climbs $leaf [list $old [$buffer getLocation] \
                [expr {abs([dict get $offset slow] - [dict get $targets slow])}]]
            $input disconnect
            $input connect $net
            set driver [driver_iterm $net]
            if {$driver eq ""} { set driver $pin }
            $buffer setLocation {*}[centroid [list $driver]]
        }
        if {![dict size $climbs]} break
        refresh_timing
        set climbed 0
        set returned 0
        dict for {leaf move} $climbs {
            lassign $move old xy before
            lassign [offset_error [dict get $leaves $leaf] $targets $base] error offset
            set buffer [dict get $tap_of $leaf]
            set input [$buffer findITerm A]
            if {abs([dict get $offset slow] - [dict get $targets slow]) < $before || ![has_room $old]} {
                prune_branch $old
                incr climbed
                continue
            }
            $input disconnect
            $input connect $old
            $buffer setLocation {*}$xy
            dict unset tap_of $leaf
            incr returned
        }
        if {$returned} { refresh_timing }
        puts "Skew group $group: $climbed branches moved one net higher, $returned left where they were"
    }
    dict for {leaf iterms} $leaves {
        lassign [offset_error $iterms $targets $base] error offset
        dict set errors $leaf $error
        dict set offsets $leaf $offset
    }

    # Clock buffers in series then delay each branch while every one brings
    # it nearer its targets. All branches of the group take a stage at once.
    set active [dict keys $leaves]
    for {set stage 0} {$stage < 12 && [llength $active]} {incr stage} {
        set trials {}
        foreach leaf $active {
            set iterms [dict get $leaves $leaf]
            set net [[lindex $iterms 0] getNet]
            dict set trials $leaf [add_clock_buffer $net $iterms sg13g2_buf_2 [centroid $iterms]]
        }
        refresh_timing
        set still {}
        set dropped 0
        foreach leaf $active {
            lassign [offset_error [dict get $leaves $leaf] $targets $base] trial offset
            if {$trial >= [dict get $errors $leaf]} {
                drop_clock_buffer [dict get $trials $leaf]
                incr dropped
            } else {
                dict set errors $leaf $trial
                dict set offsets $leaf $offset
                lappend still $leaf
            }
        }
        if {$dropped} { refresh_timing }
        set active $still
    }
    dict for {leaf iterms} $leaves {
        puts [format "Skew group %-11s %-44s %2d sinks  slow %+.3f -> %+.3f (target %+.2f)  fast %+.3f -> %+.3f (target %+.2f)" \
            $group $leaf [llength $iterms] \
            [dict get $start $leaf slow] [dict get $offsets $leaf slow] [dict get $targets slow] \
            [dict get $start $leaf fast] [dict get $offsets $leaf fast] [dict get $targets fast]]
    }
}
detailed_placement

# ----------------------------------------------------------------------------
# Constraints against the built tree
# ----------------------------------------------------------------------------

# Port budgets take their reference register from the built tree, so the
# constraints are read again now.
source $::env(HSSYNC_FLOW_SDC)
set_propagated_clock [all_clocks]

# scan_en and test_mode are static in both modes, where case analysis holds
# them, but the flow leaves them free. Their own budget now counts from the
# tree's mean arrival and shows setup misses that neither mode has, so
# paths from them are not repaired. Paths through the logic they select
# are still timed.
set_false_path -from [get_ports {scan_en test_mode}]

# ----------------------------------------------------------------------------
# Setup and hold repair at both corners
# ----------------------------------------------------------------------------

estimate_parasitics -placement
repair_timing_helper -setup

# Setup repair can string dozens of rebuffer cells on a side path and then
# fail on it. Such chains are taken out and setup is repaired once more.
set chained [rebuffer_chains 4]
puts "Buffers in rebuffer chains: [llength $chained]"
if {[llength $chained]} {
    remove_buffers {*}$chained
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
