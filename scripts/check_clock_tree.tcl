# ============================================================================
# check_clock_tree.tcl               Insertion delay, skew and scheduled offsets
# ============================================================================

# Usage: openroad -no_init -exit scripts/check_clock_tree.tcl with
#   CHECK_DB         database after the clock tree (.odb)
#   CHECK_SPEF_SLOW  optional extracted parasitics at slow, with
#   CHECK_SPEF_FAST  its fast twin; estimates from the global route or
#                    the placement without them
#   SLOW_LIB_FILES, FAST_LIB_FILES, PLATFORM_DIR and HSSYNC_ROOT as in the flow
# Exits with status 1 on any miss, and on anything that cannot be read.

set failures 0
set failed_items {}

proc verdict {item ok detail} {
    global failures failed_items
    puts [format "%-5s %-28s %s" [expr {$ok ? "PASS" : "FAIL"}] $item $detail]
    if {!$ok} {
        incr failures
        lappend failed_items $item
    }
}

proc give_up {message} {
    puts "FAIL  unreadable                   $message"
    exit 1
}

# ----------------------------------------------------------------------------
# Limits
# ----------------------------------------------------------------------------

set insertion_limit 2.7
set skew_limit      0.6

# ----------------------------------------------------------------------------
# Design, views and functional constraints
# ----------------------------------------------------------------------------

foreach name {CHECK_DB SLOW_LIB_FILES FAST_LIB_FILES PLATFORM_DIR HSSYNC_ROOT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { give_up "$name is not set" }
}
if {![file readable $::env(CHECK_DB)]} { give_up "cannot read $::env(CHECK_DB)" }

define_corners slow fast
foreach corner {slow fast} {
    foreach lib $::env([string toupper $corner]_LIB_FILES) {
        if {[catch {read_liberty -corner $corner $lib} message]} { give_up $message }
    }
}
if {[catch {read_db $::env(CHECK_DB)} message]} { give_up $message }
set ::clock_tree_built 1
set ::env(HSSYNC_CONSTRAINTS) $::env(HSSYNC_ROOT)/constraints
if {[catch {read_sdc $::env(HSSYNC_ROOT)/constraints/hssync_func.sdc} message]} { give_up $message }
source $::env(HSSYNC_ROOT)/flow/skew_schedule.tcl
set_propagated_clock [all_clocks]

if {[info exists ::env(CHECK_SPEF_SLOW)] && $::env(CHECK_SPEF_SLOW) ne ""} {
    foreach corner {slow fast} {
        set spef $::env(CHECK_SPEF_[string toupper $corner])
        if {[catch {read_spef -corner $corner $spef} message]} { give_up $message }
    }
    set parasitics "extracted"
} else {
    source $::env(PLATFORM_DIR)/setRC.tcl
    if {[grt::have_routes]} {
        estimate_parasitics -global_routing
        set parasitics "global route estimate"
    } else {
        estimate_parasitics -placement
        set parasitics "placement estimate"
    }
}
sta::worst_slack_cmd max
puts "INFO  parasitics                   $parasitics"

# ----------------------------------------------------------------------------
# Scheduled offset of every sink
# ----------------------------------------------------------------------------

# Each sink's arrival is measured against the mean of the unscheduled
# clk_core registers, and its own target is taken off before skew.
set base_pins [skew_base_pins]
if {![llength $base_pins]} { give_up "no unscheduled $::skew_clock register" }
set base [dict create]
foreach corner {slow fast} {
    if {[catch {dict set base $corner [mean_arrival $base_pins $corner]} message]} { give_up $message }
}

set scheduled [dict create]
foreach {group kind pattern slow fast} $::skew_groups {
    set pins [skew_group_pins $kind $pattern]
    if {![llength $pins]} { give_up "skew group $group matches no clock pin" }
    foreach corner {slow fast} {
        set target [expr {$corner eq "slow" ? $slow : $fast}]
        set worst 0.0
        set sum 0.0
        set engines [dict create]
        foreach pin $pins {
            set offset [expr {[clock_arrival $pin $corner] - [dict get $base $corner]}]
            dict set scheduled [get_full_name $pin] $corner $target
            set sum [expr {$sum + $offset}]
            if {abs($offset - $target) > abs($worst)} { set worst [expr {$offset - $target}] }
            if {[regexp {(?:^|\.)u_engine(\d+)\.} [get_full_name $pin] -> engine]} { dict lappend engines $engine $offset }
        }
        set mean [expr {$sum / [llength $pins]}]
        verdict "offset $group $corner" [expr {abs($worst) <= $::skew_tolerance}] \
            [format "%2d sinks  mean %+.3f ns  target %+.2f ns  worst miss %+.3f ns (limit %.3f)" \
                [llength $pins] $mean $target $worst $::skew_tolerance]

        # Each engine's recurrence has a clock subtree of its own, so a group
        # that spans engines is also given by engine.
        if {[dict size $engines] > 1} {
            foreach engine [lsort -integer [dict keys $engines]] {
                set offsets [dict get $engines $engine]
                puts [format "INFO  %-28s %2d sinks  mean %+.3f ns  from %+.3f to %+.3f ns" "offset $group $corner engine $engine" \
                    [llength $offsets] [expr {[tcl::mathop::+ {*}$offsets] / [llength $offsets]}] \
                    [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]
            }
        }
    }
}

# ----------------------------------------------------------------------------
# Insertion delay and skew of each clock
# ----------------------------------------------------------------------------

foreach clock {clk_core clk_sample clk_ring} {
    set ::skew_clock $clock
    set sinks [all_registers -clock_pins -clock [get_clocks $clock]]
    if {![llength $sinks]} { give_up "$clock reaches no sink" }
    foreach corner {slow fast} {
        set latest   -1e9
        set earliest 1e9
        set adjusted_latest   -1e9
        set adjusted_earliest 1e9
        foreach pin $sinks {
            set name [get_full_name $pin]
            set arrival [clock_arrival $pin $corner]
            set target 0.0
            if {[dict exists $scheduled $name]} { set target [dict get $scheduled $name $corner] }
            set adjusted [expr {$arrival - $target}]
            set latest   [expr {max($latest, $arrival)}]
            set earliest [expr {min($earliest, $arrival)}]
            if {$adjusted > $adjusted_latest}   { set adjusted_latest $adjusted;   set late_pin $name }
            if {$adjusted < $adjusted_earliest} { set adjusted_earliest $adjusted; set early_pin $name }
        }
        set skew [expr {$adjusted_latest - $adjusted_earliest}]
        if {$clock eq "clk_core"} {
            verdict "insertion $clock $corner" [expr {$latest <= $insertion_limit}] \
                [format "latest %.3f ns  earliest %.3f ns  mean %.3f ns (limit %.1f)" \
                    $latest $earliest [dict get $base $corner] $insertion_limit]
        } else {
            puts [format "INFO  %-28s latest %.3f ns  earliest %.3f ns" "insertion $clock $corner" $latest $earliest]
        }
        verdict "skew $clock $corner" [expr {$skew <= $skew_limit}] \
            [format "%.3f ns beyond offsets over %d sinks (limit %.1f)" $skew [llength $sinks] $skew_limit]
        puts [format "INFO  %-28s latest %s, earliest %s" "skew $clock $corner" $late_pin $early_pin]
    }
}
set ::skew_clock clk_core

# ----------------------------------------------------------------------------
# Port register latency
# ----------------------------------------------------------------------------

# Port budgets count from the mean clock arrival at the port registers, so
# that arrival is handed over, per corner, as the latency to which the chip
# balances the neighbouring block's clock.
# Registers are found from each port through at most four cells of logic,
# such as the buffers, hold cells and the FIFO's write multiplexers.
proc port_registers {pattern direction} {
    set block [ord::get_db_block]
    set found {}
    foreach bterm [$block getBTerms] {
        if {![string match $pattern [$bterm getName]]} continue
        set nets [list [$bterm getNet]]
        for {set depth 0} {$depth <= 4 && [llength $nets]} {incr depth} {
            set next {}
            foreach net $nets {
                if {$net eq "NULL"} continue
                foreach iterm [$net getITerms] {
                    set wanted [expr {$direction eq "input" ? [$iterm isInputSignal] : [$iterm isOutputSignal]}]
                    if {!$wanted} continue
                    set inst   [$iterm getInst]
                    set master [$inst getMaster]
                    if {[regexp {^sg13g2_s?df} [$master getName]]} {
                        dict set found [$inst getName] 1
                    } elseif {![$master isBlock]} {
                        foreach other [$inst getITerms] {
                            set onward [expr {$direction eq "input" ? [$other isOutputSignal] : [$other isInputSignal]}]
                            if {$onward} { lappend next [$other getNet] }
                        }
                    }
                }
            }
            set nets $next
        }
    }
    return [dict keys $found]
}

foreach {interface clock ports direction} {
    east_out   clk_core   {eq_sym_*}      output
    east_in    clk_core   {eq_corr_*}     input
    sample_in  clk_sample {sample_data*}  input
    ring_in    clk_ring   {ring_in_*}     input
    ring_out   clk_ring   {ring_out_*}    output
} {
    set ::skew_clock $clock
    set names [port_registers $ports $direction]
    set pins {}
    foreach pin [all_registers -clock_pins -clock [get_clocks $clock]] {
        set inst [sta::sta_to_db_inst [$pin instance]]
        if {[lsearch -exact $names [$inst getName]] >= 0} { lappend pins $pin }
    }
    if {![llength $pins]} { give_up "no $clock register at the $interface ports" }
    foreach corner {slow fast} {
        if {[catch {mean_arrival $pins $corner} mean]} { give_up $mean }
        puts [format "INFO  %-28s %3d registers  mean arrival %.3f ns" "latency $interface $corner" [llength $pins] $mean]
    }
}
set ::skew_clock clk_core

# ----------------------------------------------------------------------------
# Clock gate fanout
# ----------------------------------------------------------------------------

# A gate (sg13g2_slgcp_1, drive 1) drives at most five sinks directly.
set gate_limit 5
set gates 0
set widest 0
set widest_gate ""
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
    incr gates
    set output [$inst findITerm GCLK]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} { give_up "clock gate [$inst getName] has no GCLK net" }
    set loads 0
    foreach iterm [[$output getNet] getITerms] {
        if {[$iterm isInputSignal]} { incr loads }
    }
    if {$loads > $widest} {
        set widest $loads
        set widest_gate [$inst getName]
    }
}
if {!$gates} { give_up "no clock gate (sg13g2_slgcp_1) found" }
verdict "clock gate fanout" [expr {$widest <= $gate_limit}] \
    [format "%d gates, widest drives %d (limit %d) %s" $gates $widest $gate_limit $widest_gate]

# ----------------------------------------------------------------------------
# Clock net fanout
# ----------------------------------------------------------------------------

# Every clock net drives at most the Liberty's fanout limit of 8 loads, as
# sign-off's electrical check counts them: antenna diodes are capacitance,
# not fanout. Taps that the tree scripts add can crowd a trunk net.
set net_limit 8
set clock_nets 0
set over 0
set widest 0
set widest_net ""
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    incr clock_nets
    set loads 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        if {[string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]]} continue
        incr loads
    }
    if {$loads > $net_limit} { incr over }
    if {$loads > $widest} {
        set widest $loads
        set widest_net [$net getName]
    }
}
if {!$clock_nets} { give_up "no clock net found" }
verdict "clock net fanout" [expr {$over == 0}] \
    [format "%d clock nets, %d over the limit, widest drives %d (limit %d) %s" $clock_nets $over $widest $net_limit $widest_net]

if {$failures} {
    puts "CLOCK TREE CHECK FAILED: $failed_items"
    exit 1
}
puts "CLOCK TREE CHECK PASSED"
exit 0
