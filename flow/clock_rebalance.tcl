# ============================================================================
# clock_rebalance.tcl                Clock offsets and skew on global routes
# ============================================================================

# The trunk and the skew schedule are balanced at the clock tree stage on
# placement parasitics. On hssync8's clock wires of up to 1,000 um, global
# routes moved single branches by up to 0.2 ns against the registers' mean
# (run D5: one correlator branch 0.20 ns earlier, the Farrow histories of
# engine 0 0.15 ns earlier, the SRAMs 0.08 ns earlier on average and up to
# 0.20 ns at one SRAM), so that skew and the SRAM offsets met at the tree
# missed at global route. Where the level sets it as the hook after global
# routing, this step measures every clk_core sink on global-route
# parasitics and, in rounds, each followed by an incremental global route:
#
#  * brings each macro of the schedule, and each leaf net of a register
#    group, towards its targets at both corners, a series buf_2 stage at its
#    pins while it is early at slow, a series stage above them taken out
#    while it is late;
#  * delays each leaf net of unscheduled registers whose earliest register
#    lies more than HSSYNC_REBALANCE_WINDOW before their mean at slow, by a
#    series stage that drives its registers, kept while it brings the leaf
#    nearer the window without taking its latest register out of it;
#  * takes out, for each leaf whose latest register lies more than the
#    window after the mean, the nearest series stage above it, when every
#    register below that stage stays inside the window, or else gives the
#    buffer of the largest stage delay on the leaf's path the next drive
#    strength, kept while it brings the latest register below it earlier.
#
# The timing repair of every level (flow/grt_repair.tcl) follows.

source $::env(HSSYNC_SKEW_SCHEDULE)

set ::skew_block      [ord::get_db_block]
set ::rebalance_count 0
set ::rebalance_window $::env(HSSYNC_REBALANCE_WINDOW)

# ----------------------------------------------------------------------------
# Procedures
# ----------------------------------------------------------------------------

proc rebalance_refresh {} {
    estimate_parasitics -global_routing
    sta::worst_slack_cmd max
}

proc rb_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

proc rb_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    return $loads
}

proc rb_centroid {iterms} {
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

proc rb_arrival {iterm corner} {
    return [clock_arrival [get_pins [$iterm getName]] $corner]
}

# A series clock buffer on the net of the given sinks, driving them.
proc rb_add_stage {iterms master} {
    incr ::rebalance_count
    set from [[lindex $iterms 0] getNet]
    set inst [odb::dbInst_create $::skew_block [[ord::get_db] findMaster $master] "rebalance_buf_$::rebalance_count"]
    set net  [odb::dbNet_create $::skew_block "rebalance_net_$::rebalance_count"]
    $net setSigType CLOCK
    foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $net
    }
    [$inst findITerm A] connect $from
    [$inst findITerm X] connect $net
    $inst setLocation {*}[rb_centroid $iterms]
    $inst setPlacementStatus PLACED
    return $inst
}

# Takes a buffer out and returns its loads to its input net.
proc rb_drop_stage {inst} {
    set from [[$inst findITerm A] getNet]
    set to   [[$inst findITerm X] getNet]
    set loads [rb_loads $to]
    odb::dbInst_destroy $inst
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $from
    }
    odb::dbNet_destroy $to
}

proc rb_is_buffer {inst} {
    return [string match sg13g2_buf_* [[$inst getMaster] getName]]
}

proc rb_is_tree_cell {inst} {
    set name [[$inst getMaster] getName]
    return [expr {[string match sg13g2_buf_* $name] || [string match sg13g2_inv_* $name] || [string match sg13g2_slgcp_* $name]}]
}

# The clock input of a tree cell: A of a buffer or inverter, CLK of a gate.
proc rb_clock_input {inst} {
    foreach name {A CLK} {
        set iterm [$inst findITerm $name]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} { return $iterm }
    }
    return ""
}

# Register and macro clock pins below a net, through tree cells.
proc rb_sinks {net} {
    set sinks {}
    foreach iterm [rb_loads $net] {
        set inst [$iterm getInst]
        if {[rb_is_tree_cell $inst]} {
            set output [$inst getFirstOutput]
            if {$output ne "NULL" && [$output getNet] ne "NULL"} {
                lappend sinks {*}[rb_sinks [$output getNet]]
            }
        } elseif {![string match clkload* [$inst getName]]} {
            lappend sinks $iterm
        }
    }
    return $sinks
}

# The nearest buffer above a net, up to the given number of stages, that
# drives nothing but the next tree cell down: a pure delay stage. Recurrence
# roots are kept.
proc rb_series_stage {net depth} {
    for {set level 0} {$level < $depth} {incr level} {
        set driver [rb_driver $net]
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        if {[regexp {^recurrence_root\d*$} [$inst getName]]} { return "" }
        if {[rb_is_buffer $inst] && [llength [rb_loads $net]] == 1} { return $inst }
        set input [rb_clock_input $inst]
        if {$input eq ""} { return "" }
        set net [$input getNet]
    }
    return ""
}

# ----------------------------------------------------------------------------
# Measures
# ----------------------------------------------------------------------------

proc rb_base {} {
    set base {}
    set pins [skew_base_pins]
    foreach corner {slow fast} { dict set base $corner [mean_arrival $pins $corner] }
    return $base
}

# Offsets of every unscheduled register from the mean, by leaf net.
proc rb_leaves {base} {
    set leaves {}
    foreach pin [skew_base_pins] {
        set iterm [sta::sta_to_db_pin $pin]
        set offset [expr {[clock_arrival $pin slow] - [dict get $base slow]}]
        dict lappend leaves [[$iterm getNet] getName] [list $iterm $offset]
    }
    return $leaves
}

proc rb_macro_error {iterm targets base} {
    set worst 0.0
    set offsets {}
    foreach corner {slow fast} {
        set offset [expr {[rb_arrival $iterm $corner] - [dict get $base $corner]}]
        dict set offsets $corner $offset
        set worst [expr {max($worst, abs($offset - [dict get $targets $corner]))}]
    }
    return [list $worst $offsets]
}

# Worst distance of the mean of a set of clock pins from its targets over
# both corners, and the offsets.
proc rb_group_error {iterms targets base} {
    set worst 0.0
    set offsets {}
    foreach corner {slow fast} {
        set sum 0.0
        foreach iterm $iterms { set sum [expr {$sum + [rb_arrival $iterm $corner]}] }
        set offset [expr {$sum / [llength $iterms] - [dict get $base $corner]}]
        dict set offsets $corner $offset
        set worst [expr {max($worst, abs($offset - [dict get $targets $corner]))}]
    }
    return [list $worst $offsets]
}

# Latest offset at slow of the unscheduled registers below a net.
proc rb_latest_below {net base} {
    set high -1e9
    foreach sink [rb_sinks $net] {
        if {[dict exists $::rb_grouped [$sink getName]]} continue
        set high [expr {max($high, [rb_arrival $sink slow] - [dict get $base slow])}]
    }
    return $high
}

proc rb_summary {label} {
    set base [rb_base]
    set low 1e9
    set high -1e9
    dict for {net entries} [rb_leaves $base] {
        foreach entry $entries {
            set offset [lindex $entry 1]
            set low  [expr {min($low, $offset)}]
            set high [expr {max($high, $offset)}]
        }
    }
    puts [format "Clock rebalance %s: registers at slow %+.3f to %+.3f ns of their mean %.3f ns, spread %.3f ns" \
        $label $low $high [dict get $base slow] [expr {$high - $low}]]
    foreach {group kind pattern slow fast} $::skew_groups {
        if {$kind ne "macro"} continue
        set targets [dict create slow $slow fast $fast]
        foreach pin [skew_group_pins $kind $pattern] {
            lassign [rb_macro_error [sta::sta_to_db_pin $pin] $targets $base] error offsets
            puts [format "Clock rebalance %s: %-60s slow %+.3f (target %+.2f)  fast %+.3f (target %+.2f)" \
                $label [get_full_name $pin] [dict get $offsets slow] $slow [dict get $offsets fast] $fast]
        }
    }
}

# ----------------------------------------------------------------------------
# Rounds
# ----------------------------------------------------------------------------

# Each round measures first and edits after, so that every decision reads
# routed parasitics. A stage added in one round is judged in the next and
# taken out again unless it brought its sinks nearer their target; a sink
# whose stage was taken out gets no other.

# Distance of a trial's sinks from their target: for a macro its worst
# corner, for a leaf how far its earliest register lies before the window,
# or a large number once its latest lies after it, and for a larger leaf
# buffer the latest register's offset.
proc rb_trial_error {inst kind targets base} {
    set output [[$inst findITerm X] getNet]
    if {$kind eq "size"} {
        return [rb_latest_below $output $base]
    }
    if {$kind eq "group"} {
        return [lindex [rb_group_error [rb_loads $output] $targets $base] 0]
    }
    set low 1e9
    set high -1e9
    foreach iterm [rb_loads $output] {
        set offset [expr {[rb_arrival $iterm slow] - [dict get $base slow]}]
        set low  [expr {min($low, $offset)}]
        set high [expr {max($high, $offset)}]
    }
    if {$high > $::rebalance_window} { return 1e9 }
    return [expr {max(0.0, -$::rebalance_window - $low)}]
}

set_propagated_clock [all_clocks]
rebalance_refresh
rb_summary "before"

set grouped {}
foreach {group kind pattern slow fast} $::skew_groups {
    foreach pin [skew_group_pins $kind $pattern] { dict set grouped [[sta::sta_to_db_pin $pin] getName] 1 }
}
set ::rb_grouped $grouped

set ::rb_larger {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_8 sg13g2_buf_16}
set window $::rebalance_window
set trials {}
set barred {}
set kept 0
for {set round 0} {$round < 5} {incr round} {
    set base [rb_base]
    set undo {}
    set drops {}
    set adds {}

    set resize_undo {}
    dict for {name trial} $trials {
        lassign $trial kind before targets key
        set inst [$::skew_block findInst $name]
        if {[rb_trial_error $inst $kind $targets $base] >= $before - 0.005} {
            if {$kind eq "size"} {
                lappend resize_undo $inst $targets
            } else {
                lappend undo $inst
            }
            dict set barred $key 1
        } else {
            incr kept
        }
    }
    set trials {}
    set resizes {}

    # Groups of the schedule: each macro pin, and each leaf net of a
    # register group, towards its targets.
    foreach {group kind pattern slow fast} $::skew_groups {
        set targets [dict create slow $slow fast $fast]
        set sets {}
        foreach pin [skew_group_pins $kind $pattern] {
            set iterm [sta::sta_to_db_pin $pin]
            if {$kind eq "macro"} {
                dict lappend sets [$iterm getName] $iterm
            } else {
                dict lappend sets [[$iterm getNet] getName] $iterm
            }
        }
        dict for {name iterms} $sets {
            set key [[lindex $iterms 0] getName]
            if {[dict exists $barred $key]} continue
            lassign [rb_group_error $iterms $targets $base] error offsets
            if {$error <= 0.05} continue
            set late [expr {[dict get $offsets slow] - $slow}]
            if {$late < -0.05} {
                lappend adds [list group $iterms $error $targets $key]
            } elseif {$late > 0.05} {
                set stage [rb_series_stage [[lindex $iterms 0] getNet] 1]
                if {$stage eq "" || [[$stage getMaster] getName] ni {sg13g2_buf_1 sg13g2_buf_2}} continue
                if {[llength [rb_sinks [[$stage findITerm X] getNet]]] != [llength $iterms]} continue
                set delay [expr {[rb_arrival [$stage findITerm X] slow] - [rb_arrival [$stage findITerm A] slow]}]
                if {abs($late - $delay) < abs($late)} {
                    lappend drops $stage
                    dict set barred $key 1
                }
            }
        }
    }

    # Register leaves
    set chosen {}
    set lowest_below {}
    dict for {netname entries} [rb_leaves $base] {
        set low 1e9
        set high -1e9
        set iterms {}
        foreach entry $entries {
            lassign $entry iterm offset
            lappend iterms $iterm
            set low  [expr {min($low, $offset)}]
            set high [expr {max($high, $offset)}]
        }
        set key [[lindex $iterms 0] getName]
        if {$low < -$window && $high < $window - 0.10} {
            if {[dict exists $barred $key]} continue
            lappend adds [list register $iterms [expr {-$window - $low}] {} $key]
        } elseif {$high > $window} {
            set net [$::skew_block findNet $netname]
            set stage [rb_series_stage $net 12]
            if {$stage ne "" && ![dict exists $chosen [$stage getName]]} {
                set delay [expr {[rb_arrival [$stage findITerm X] slow] - [rb_arrival [$stage findITerm A] slow]}]
                # Every sink below the stage must be an unscheduled register
                # and stay inside the window.
                set lowest 1e9
                foreach sink [rb_sinks [[$stage findITerm X] getNet]] {
                    if {[dict exists $grouped [$sink getName]]} { set lowest -1e9; break }
                    set lowest [expr {min($lowest, [rb_arrival $sink slow] - [dict get $base slow])}]
                }
                if {$lowest - $delay >= -$window} {
                    dict set chosen [$stage getName] 1
                    lappend drops $stage
                    continue
                }
            }
            # Else the buffer of the largest stage delay on the leaf's path,
            # up to twelve stages, one drive strength up, where every
            # register below it can come 0.08 ns earlier inside the window.
            if {[dict exists $barred $key]} continue
            set best ""
            set best_delay 0.0
            set walk $net
            for {set level 0} {$level < 12} {incr level} {
                set driver [rb_driver $walk]
                if {$driver eq ""} break
                set inst [$driver getInst]
                set input [rb_clock_input $inst]
                if {$input eq ""} break
                set master [[$inst getMaster] getName]
                if {[dict exists $::rb_larger $master] && ![dict exists $chosen [$inst getName]]} {
                    set delay [expr {[rb_arrival $driver slow] - [rb_arrival $input slow]}]
                    if {$delay > $best_delay} {
                        if {![dict exists $lowest_below [$inst getName]]} {
                            set lowest 1e9
                            foreach sink [rb_sinks $walk] {
                                if {[dict exists $grouped [$sink getName]]} continue
                                set lowest [expr {min($lowest, [rb_arrival $sink slow] - [dict get $base slow])}]
                            }
                            dict set lowest_below [$inst getName] $lowest
                        }
                        if {[dict get $lowest_below [$inst getName]] - 0.08 >= -$window} {
                            set best $inst
                            set best_delay $delay
                        }
                    }
                }
                set walk [$input getNet]
            }
            if {$best eq ""} continue
            set master [[$best getMaster] getName]
            dict set chosen [$best getName] 1
            lappend resizes [list $best $master [dict get $::rb_larger $master] \
                [rb_latest_below [[$best findITerm X] getNet] $base] $key]
        }
    }

    if {![llength $undo] && ![llength $drops] && ![llength $adds] && ![llength $resizes] && ![llength $resize_undo]} break
    global_route -start_incremental
    foreach {inst master} $resize_undo { $inst swapMaster [[ord::get_db] findMaster $master] }
    foreach resize $resizes {
        lassign $resize inst master larger high key
        $inst swapMaster [[ord::get_db] findMaster $larger]
        dict set trials [$inst getName] [list size $high $master $key]
    }
    foreach inst $undo { rb_drop_stage $inst }
    foreach inst $drops { rb_drop_stage $inst }
    foreach add $adds {
        lassign $add kind iterms before targets key
        set inst [rb_add_stage $iterms sg13g2_buf_2]
        dict set trials [$inst getName] [list $kind $before $targets $key]
    }
    detailed_placement
    global_route -end_incremental
    rebalance_refresh
    puts "Clock rebalance round $round: [llength $adds] stages added, [llength $drops] taken out, [llength $resizes] leaf buffers enlarged, [expr {[llength $undo] + [llength $resize_undo] / 2}] trials undone"
}

# Trials of the last round are judged once more.
if {[dict size $trials]} {
    set base [rb_base]
    set undo {}
    set resize_undo {}
    dict for {name trial} $trials {
        lassign $trial kind before targets key
        set inst [$::skew_block findInst $name]
        if {[rb_trial_error $inst $kind $targets $base] >= $before - 0.005} {
            if {$kind eq "size"} {
                lappend resize_undo $inst $targets
            } else {
                lappend undo $inst
            }
        } else {
            incr kept
        }
    }
    if {[llength $undo] || [llength $resize_undo]} {
        global_route -start_incremental
        foreach {inst master} $resize_undo { $inst swapMaster [[ord::get_db] findMaster $master] }
        foreach inst $undo { rb_drop_stage $inst }
        detailed_placement
        global_route -end_incremental
        rebalance_refresh
    }
    puts "Clock rebalance: [expr {[llength $undo] + [llength $resize_undo] / 2}] trials of the last round undone"
}
puts "Clock rebalance: $kept trials kept"
rb_summary "after"

# The edits leave the parasitics estimator with nets it counts as changed,
# which only a placement estimate clears; without it the repair below stops
# (EST-0104). The global-route estimate is then made again.
estimate_parasitics -placement
estimate_parasitics -global_routing

source $::env(HSSYNC_ROOT)/flow/grt_repair.tcl
