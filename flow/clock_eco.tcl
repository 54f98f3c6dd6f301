# ============================================================================
# clock_eco.tcl                      Scheduled offsets on the routed clock
# ============================================================================

# Every level runs this step (flow/flow.mk) before its ECO (flow/eco.tcl) on
# the routed design. It reads the
# routed design with the parasitics that flow/eco_extract.tcl extracted, as
# sign-off extracts them, and measures every clk_core sink as the project's
# clock check does. Each SRAM clock pin and each leaf net of a register group
# of the schedule that lies more than a third of the tolerance early of its
# targets, and each leaf net of unscheduled registers whose earliest
# register lies more than HSSYNC_REBALANCE_WINDOW before their mean at slow,
# takes series buf_2 stages at its pins: as many as bring it nearest its
# targets at both corners, or into the window, counting each stage at the
# delay that the schedule's own single-load buf_2 stages show on the routed
# design. A macro or group leaf late at slow by more than a third of the
# tolerance loses the series buf_1 or buf_2 stage that drives it alone, where
# that brings it nearer its targets (build D6: one SRAM 0.121 ns late at slow
# and 0.153 ns at fast after the first clock ECO). The new stages are placed, routed and checked for antennas, and
# the design is written for flow/eco.tcl.

define_corners slow fast
foreach corner {slow fast} {
    foreach lib $::env([string toupper $corner]_LIB_FILES) {
        read_liberty -corner $corner $lib
    }
}
read_db $::env(ECO_INPUT)
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
foreach corner {slow fast} {
    read_spef -corner $corner $::env(ECO_REPORTS)/eco_$corner.spef
}
source $::env(HSSYNC_SKEW_SCHEDULE)
sta::worst_slack_cmd max

set block  [ord::get_db_block]
set db     [ord::get_db]
set window $::env(HSSYNC_REBALANCE_WINDOW)

proc ce_arrival {iterm corner} {
    return [clock_arrival [get_pins [$iterm getName]] $corner]
}

proc ce_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    return $loads
}

proc ce_mean {iterms corner} {
    set sum 0.0
    foreach iterm $iterms { set sum [expr {$sum + [ce_arrival $iterm $corner]}] }
    return [expr {$sum / [llength $iterms]}]
}

# ----------------------------------------------------------------------------
# Delay of one stage
# ----------------------------------------------------------------------------

# The schedule's buf_2 stages that drive a single register clock pin.
set delays {slow {} fast {}}
foreach inst [$block getInsts] {
    if {![string match skew_buf_* [$inst getName]]} continue
    if {[[$inst getMaster] getName] ne "sg13g2_buf_2"} continue
    set loads [ce_loads [[$inst findITerm X] getNet]]
    if {[llength $loads] != 1} continue
    set load [lindex $loads 0]
    if {[[[$load getInst] getMaster] isBlock] || [$load getMTerm] eq "NULL" || [[$load getMTerm] getName] ne "CLK"} continue
    foreach corner {slow fast} {
        dict lappend delays $corner [expr {[ce_arrival [$inst findITerm X] $corner] - [ce_arrival [$inst findITerm A] $corner]}]
    }
}
if {![llength [dict get $delays slow]]} { error "clock ECO: no single-load buf_2 stage to measure" }
set stage {}
foreach corner {slow fast} {
    set sorted [lsort -real [dict get $delays $corner]]
    dict set stage $corner [lindex $sorted [expr {[llength $sorted] / 2}]]
}
puts [format "Clock ECO: buf_2 stage %.3f ns slow, %.3f ns fast (median of %d)" \
    [dict get $stage slow] [dict get $stage fast] [llength [dict get $delays slow]]]

# ----------------------------------------------------------------------------
# Sinks to delay
# ----------------------------------------------------------------------------

set base {}
set base_pins [skew_base_pins]
foreach corner {slow fast} { dict set base $corner [mean_arrival $base_pins $corner] }
puts [format "Clock ECO: registers' mean %.3f ns slow, %.3f ns fast" [dict get $base slow] [dict get $base fast]]

# Each entry: the pins, and the number of stages they take; and the series
# stages taken out.
set edits {}
set drops {}
set grouped {}
foreach {group kind pattern slow fast} $::skew_groups {
    set sets {}
    foreach pin [skew_group_pins $kind $pattern] {
        set iterm [sta::sta_to_db_pin $pin]
        dict set grouped [$iterm getName] 1
        if {$kind eq "macro"} {
            dict lappend sets [$iterm getName] $iterm
        } else {
            dict lappend sets [[$iterm getNet] getName] $iterm
        }
    }
    dict for {name iterms} $sets {
        set offset {}
        foreach corner {slow fast} {
            dict set offset $corner [expr {[ce_mean $iterms $corner] - [dict get $base $corner]}]
        }
        set error [expr {max(abs([dict get $offset slow] - $slow), abs([dict get $offset fast] - $fast))}]
        if {[dict get $offset slow] > $slow + $::skew_tolerance / 3 && $error > $::skew_tolerance / 3} {
            # Late: the series buf_1 or buf_2 stage that drives these pins
            # alone is taken out, where that brings them nearer.
            set net [[lindex $iterms 0] getNet]
            set driver ""
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} { set driver $iterm }
            }
            if {$driver eq "" || [llength [ce_loads $net]] != [llength $iterms]} continue
            set inst [$driver getInst]
            if {[[$inst getMaster] getName] ni {sg13g2_buf_1 sg13g2_buf_2}} continue
            set after 0.0
            foreach corner {slow fast} target [list $slow $fast] {
                set delay [expr {[ce_arrival [$inst findITerm X] $corner] - [ce_arrival [$inst findITerm A] $corner]}]
                set after [expr {max($after, abs([dict get $offset $corner] - $delay - $target))}]
            }
            puts [format "Clock ECO: %-60s slow %+.3f fast %+.3f (targets %+.2f %+.2f), late, stage %s %s, %.3f ns off after" \
                $name [dict get $offset slow] [dict get $offset fast] $slow $fast [$inst getName] \
                [expr {$after < $error ? "taken out" : "kept"}] [expr {min($after, $error)}]]
            if {$after < $error} { lappend drops $inst }
            continue
        }
        if {[dict get $offset slow] >= $slow - $::skew_tolerance / 3} continue
        set best 0
        set best_error 1e9
        for {set count 0} {$count <= 4} {incr count} {
            set error [expr {max(abs([dict get $offset slow] + $count * [dict get $stage slow] - $slow), \
                                 abs([dict get $offset fast] + $count * [dict get $stage fast] - $fast))}]
            if {$error < $best_error} {
                set best $count
                set best_error $error
            }
        }
        puts [format "Clock ECO: %-60s slow %+.3f fast %+.3f (targets %+.2f %+.2f), %d stages, %.3f ns off after" \
            $name [dict get $offset slow] [dict get $offset fast] $slow $fast $best $best_error]
        if {$best} { lappend edits [list $iterms $best] }
    }
}

set leaves {}
foreach pin $base_pins {
    set iterm [sta::sta_to_db_pin $pin]
    dict lappend leaves [[$iterm getNet] getName] [list $iterm [expr {[clock_arrival $pin slow] - [dict get $base slow]}]]
}
dict for {name entries} $leaves {
    set low 1e9
    set high -1e9
    set iterms {}
    foreach entry $entries {
        lassign $entry iterm offset
        lappend iterms $iterm
        set low  [expr {min($low, $offset)}]
        set high [expr {max($high, $offset)}]
    }
    if {$low >= -$window} continue
    set count [expr {int(ceil((-$window + 0.05 - $low) / [dict get $stage slow]))}]
    while {$count > 0 && $high + $count * [dict get $stage slow] > $window} { incr count -1 }
    puts [format "Clock ECO: leaf %-60s %+.3f to %+.3f ns, %d stages" $name $low $high $count]
    if {$count} { lappend edits [list $iterms $count] }
}
puts "Clock ECO: [llength $edits] sets of sinks to delay, [llength $drops] stages to take out"

# ----------------------------------------------------------------------------
# Edits, placement and routing
# ----------------------------------------------------------------------------

if {![llength $edits] && ![llength $drops]} {
    write_db $::env(ECO_OUTPUT)
    exit 0
}

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment Metal2        0.65
set_global_routing_layer_adjustment Metal3        0.50
set_global_routing_layer_adjustment Metal4-Metal5 0.15
global_route -start_incremental
remove_fillers

set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}

set serial 0
set added  0
set touched {}
foreach edit $edits {
    lassign $edit iterms count
    set x 0
    set y 0
    foreach iterm $iterms {
        lassign [$iterm getAvgXY] found ix iy
        incr x $ix
        incr y $iy
    }
    set x [expr {$x / [llength $iterms]}]
    set y [expr {$y / [llength $iterms]}]
    for {set i 0} {$i < $count} {incr i} {
        set from [[lindex $iterms 0] getNet]
        # Names stay unique when the step runs on its own output again.
        while {[$block findInst clock_eco_buf_$serial] ne "NULL" || [$block findNet clock_eco_net_$serial] ne "NULL"} { incr serial }
        set inst [odb::dbInst_create $block [$db findMaster sg13g2_buf_2] "clock_eco_buf_$serial"]
        set net  [odb::dbNet_create $block "clock_eco_net_$serial"]
        incr serial
        incr added
        $net setSigType CLOCK
        foreach iterm $iterms {
            $iterm disconnect
            $iterm connect $net
        }
        [$inst findITerm A] connect $from
        [$inst findITerm X] connect $net
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        lappend touched $from $net
    }
}
foreach inst $drops {
    # A destroyed instance must leave the list that is set back to PLACED
    # below: writing to its freed record corrupts the instance table, and the
    # filler placement then never ends.
    set locked [lsearch -all -inline -not -exact $locked $inst]
    set from [[$inst findITerm A] getNet]
    set to   [[$inst findITerm X] getNet]
    set loads [ce_loads $to]
    odb::dbInst_destroy $inst
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $from
    }
    odb::dbNet_destroy $to
    lappend touched $from
}
puts "Clock ECO: $added buf_2 stages added, [llength $drops] taken out"

detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement

foreach net [lsort -unique $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental

detailed_route -output_drc $::env(ECO_REPORTS)/clock_eco_route_drc.rpt -verbose 1
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
    repair_antennas
    detailed_route -output_drc $::env(ECO_REPORTS)/clock_eco_route_drc.rpt -verbose 1
}
check_antennas -report_file $::env(ECO_REPORTS)/clock_eco_antennas.log

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

write_db $::env(ECO_OUTPUT)
