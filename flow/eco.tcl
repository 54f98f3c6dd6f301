# ============================================================================
# eco.tcl                  Setup repair, port and SRAM pin buffers
# ============================================================================

# ----------------------------------------------------------------------------
# Routed design with its extracted parasitics
# ----------------------------------------------------------------------------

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

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

# Parasitics from flow/eco_extract.tcl, as sign-off extracts them
foreach corner {slow fast} {
    read_spef -corner $corner $::env(ECO_REPORTS)/eco_$corner.spef
}
report_worst_slack -max
report_worst_slack -min

# ----------------------------------------------------------------------------
# Setup and hold repair
# ----------------------------------------------------------------------------

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment Metal2        0.65
set_global_routing_layer_adjustment Metal3        0.50
set_global_routing_layer_adjustment Metal4-Metal5 0.15
global_route -start_incremental
remove_fillers

# Cells that the repair adds or resizes are legalized with the new buffers
# below, and their nets are routed again.
set masters [dict create]
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}
# Setup is repaired to the block's target at sign-off, 0.25 ns, with 0.05 ns
# for the difference between this extraction and sign-off's. Sizing alone
# cannot grow the buffer chains that a stalled repair leaves.
#
# The resizer stops with RSZ-0074 on a net whose global route, as loaded from
# the routed database, misses one of its pins. Such a net is added to the
# round's list (ECO_REROUTE) and the script exits with status 3;
# flow/flow.mk then runs the round again from its input database,
# and each listed net is first marked changed (its driver disconnected and
# connected again) and routed again by the incremental global route. Where
# the repair stops on a net that was routed again, the list takes the word
# "skip" and the round runs again without setup repair: it keeps its input's
# setup, repairs hold and adds the buffers below. Neither placement estimates
# nor the resizer's don't-touch kept it from the global route's tree.
set reroute_file $::env(ECO_REROUTE)
set reroute_nets {}
if {[file exists $reroute_file]} {
    set stream [open $reroute_file]
    set reroute_nets [lsort -unique [split [string trim [read $stream]]]]
    close $stream
}
# A round without setup repair routes nothing again and keeps the extracted
# parasitics of every net for its hold repair.
set skip_setup [expr {[lsearch -exact $reroute_nets skip] >= 0}]
set reroute_nets [expr {$skip_setup ? {} : $reroute_nets}]
foreach net_name $reroute_nets {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} { error "ECO repair: net $net_name is not in [file tail $::env(ECO_INPUT)]" }
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { error "ECO repair: net $net_name has no driving cell pin" }
    $driver disconnect
    $driver connect $net
    puts "ECO repair: net $net_name routed again (RSZ-0074 in an earlier try)"
}
# Ending the incremental route drops the resizer's source of parasitics, and
# it would then estimate every net that it changes from wire loads (EST-0027),
# with no wire. The estimate from the global route is taken again, with the
# extracted parasitics over it.
if {[llength $reroute_nets]} {
    global_route -end_incremental
    global_route -start_incremental
    estimate_parasitics -global_routing
    foreach corner {slow fast} {
        read_spef -corner $corner $::env(ECO_REPORTS)/eco_$corner.spef
    }
    report_worst_slack -max
}
if {$skip_setup} {
    puts "ECO repair: no setup repair in this round (RSZ-0074 on a net routed again in an earlier try)"
} else {
    utl::teeStringBegin
    set failed [catch {
        repair_timing -setup -setup_margin 0.30 -skip_gate_cloning -skip_buffering -verbose
    } message]
    set output [utl::teeStringEnd]
    if {$failed} {
        if {![regexp {RSZ-0074\][^\n]* net '([^']+)'} $output -> net_name]} {
            error $message
        }
        set stream [open $reroute_file a]
        if {[lsearch -exact $reroute_nets $net_name] >= 0} {
            puts $stream skip
            close $stream
            puts "ECO repair: RSZ-0074 on net $net_name after its new route, no setup repair in the next try"
        } else {
            puts $stream $net_name
            close $stream
            puts "ECO repair: RSZ-0074 on net $net_name, routed again in the next try"
        }
        exit 3
    }
}
repair_timing -hold -hold_margin 0.02 -verbose
report_worst_slack -max
report_worst_slack -min

set repaired {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
        lappend repaired $inst
    }
}
puts "ECO repair: [llength $repaired] cells added or resized"

# ----------------------------------------------------------------------------
# Edits
# ----------------------------------------------------------------------------

proc is_buffer {inst} {
    return [regexp {^sg13g2_(buf|dlygate|antenna|tie)} [[$inst getMaster] getName]]
}

# SRAM inputs whose slew at slow comes within 16% of the macro's limit
# (0.595 ns after sign-off's margin) get a buffer beside the pin, which then
# drives only the pin and its antenna diode.
set slew_threshold 0.50
set sram_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        set slew [get_property [get_pins [$iterm getName]] slew_max]
        if {$slew > $slew_threshold} {
            lappend sram_pins $iterm
            puts [format "ECO slew  %-48s %.3f ns" [$iterm getName] $slew]
        }
    }
}

# SRAM outputs whose load at slow comes within 20% of the macro's limit
# (64 fF) get a buffer beside the pin, which then drives the whole net.
set cap_threshold 51.2e-15
set sram_outputs {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        set load [[get_nets [[$iterm getNet] getName]] capacitance [sta::cmd_scene] max]
        if {$load > $cap_threshold} {
            lappend sram_outputs $iterm
            puts [format "ECO load  %-48s %.1f fF" [$iterm getName] [expr {$load * 1e15}]]
        }
    }
}

# Signal nets longer than 200 um whose slew at slow comes within 20% of the
# library's limit (2.507 ns) get a buffer halfway to their farthest load. A
# clock gate's enable driven from another unit crosses the core that way.
set long_threshold 2.0
set long_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] > 0} continue
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock]} { set driver ""; break }
        if {[$iterm isOutputSignal]} { set driver $iterm } else { lappend loads $iterm }
    }
    if {$driver eq "" || [llength $loads] == 0} continue
    lassign [$driver getAvgXY] found x y
    set far 0
    foreach load $loads {
        lassign [$load getAvgXY] found load_x load_y
        set far [expr {max($far, abs($load_x - $x) + abs($load_y - $y))}]
    }
    if {$far < 200 * $dbu} continue
    set worst 0
    foreach load $loads {
        set worst [expr {max($worst, [get_property [get_pins [$load getName]] slew_max])}]
    }
    if {$worst > $long_threshold} {
        lappend long_nets $net
        puts [format "ECO long  %-48s %.3f ns over %.0f um" [$net getName] $worst [expr {double($far) / $dbu}]]
    }
}

# Register clock pins whose slew at slow exceeds 0.20 ns (0.13 ns at
# typical, where sign-off allows 0.15 ns) sit on a clock leaf net that spans
# the core. Its loads are grouped within 150 um of each other. The group
# nearest the leaf buffer stays on it, and every other group more than 150 um
# away gets a copy of the buffer at its centre, fed from the buffer's input.
set clock_threshold 0.20
set clock_groups {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver ""
    set loads {}
    set slow 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver $iterm; continue }
        if {![$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ne "CLOCK"} continue
        lappend loads $iterm
        if {[regexp {^sg13g2_s?dfr} [[[$iterm getInst] getMaster] getName]] &&
            [get_property [get_pins [$iterm getName]] slew_max] > $clock_threshold} {
            set slow 1
        }
    }
    if {!$slow || $driver eq "" || ![regexp {^sg13g2_buf} [[[$driver getInst] getMaster] getName]]} continue
    lassign [$driver getAvgXY] found x y
    set seeds {}
    set members [dict create]
    foreach load [lsort -command [list apply {{x y a b} {
            lassign [$a getAvgXY] found ax ay
            lassign [$b getAvgXY] found bx by
            expr {(abs($bx - $x) + abs($by - $y)) - (abs($ax - $x) + abs($ay - $y))}
        }} $x $y] $loads] {
        lassign [$load getAvgXY] found load_x load_y
        set home ""
        foreach seed $seeds {
            lassign $seed seed_x seed_y
            if {abs($load_x - $seed_x) + abs($load_y - $seed_y) <= 150 * $dbu} { set home $seed; break }
        }
        if {$home eq ""} {
            set home [list $load_x $load_y]
            lappend seeds $home
        }
        dict lappend members $home $load
    }
    set nearest [lindex $seeds end]
    foreach seed $seeds {
        lassign $seed seed_x seed_y
        if {$seed eq $nearest || abs($seed_x - $x) + abs($seed_y - $y) <= 150 * $dbu} continue
        lappend clock_groups [list $driver [dict get $members $seed]]
        puts [format "ECO clock %-48s %d loads at %.0f um" [$net getName] [llength [dict get $members $seed]] \
            [expr {double(abs($seed_x - $x) + abs($seed_y - $y)) / $dbu}]]
    }
}

# Ports that meet logic directly get a buffer. Stitching connects the scan
# ports to the chain ends after the flow has buffered the other ports.
set port_nets {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
    foreach iterm [$net getITerms] {
        if {![is_buffer [$iterm getInst]]} {
            lappend port_nets $bterm
            puts "ECO port  [$bterm getName]"
            break
        }
    }
}

# Placed cells are locked so that legalization moves only the new and
# resized cells.
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $repaired} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}

set serial 0
set added  0
set touched {}
# A net routed again above gets its detailed route again too.
foreach net_name $reroute_nets {
    lappend touched [$block findNet $net_name]
}
foreach inst $repaired {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { lappend touched $net }
    }
}
# Names go on from an earlier round's
proc new_buffer {master x y} {
    global block db serial added
    while {[$block findInst "eco_buf_$serial"] ne "NULL" || [$block findNet "eco_net_$serial"] ne "NULL"} {
        incr serial
    }
    incr added
    set inst [odb::dbInst_create $block [$db findMaster $master] "eco_buf_$serial"]
    set net  [odb::dbNet_create $block "eco_net_$serial"]
    incr serial
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return [list $inst $net]
}

# Buffer beside each slow SRAM pin, taking the pin and its diodes
foreach iterm $sram_pins {
    set old [$iterm getNet]
    lassign [$iterm getAvgXY] found x y
    lassign [new_buffer sg13g2_buf_4 $x $y] inst net
    foreach load [$old getITerms] {
        if {$load ne $iterm} {
            if {![string match sg13g2_antenna* [[[$load getInst] getMaster] getName]]} continue
            lassign [$load getAvgXY] found load_x load_y
            if {abs($load_x - $x) + abs($load_y - $y) > 20 * $dbu} continue
        }
        $load disconnect
        $load connect $net
    }
    [$inst findITerm A] connect $old
    [$inst findITerm X] connect $net
    lappend touched $old $net
}

# Buffer beside each heavily loaded SRAM output
foreach iterm $sram_outputs {
    set old [$iterm getNet]
    lassign [$iterm getAvgXY] found x y
    lassign [new_buffer sg13g2_buf_4 $x $y] inst net
    $iterm disconnect
    $iterm connect $net
    [$inst findITerm A] connect $net
    [$inst findITerm X] connect $old
    lappend touched $old $net
}

# Buffer halfway along each long net, taking the loads beyond it
foreach net $long_nets {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver $iterm } else { lappend loads $iterm }
    }
    lassign [$driver getAvgXY] found x y
    set far_x $x
    set far_y $y
    set far 0
    foreach load $loads {
        lassign [$load getAvgXY] found load_x load_y
        set distance [expr {abs($load_x - $x) + abs($load_y - $y)}]
        if {$distance > $far} { lassign [list $distance $load_x $load_y] far far_x far_y }
    }
    lassign [new_buffer sg13g2_buf_4 [expr {($x + $far_x) / 2}] [expr {($y + $far_y) / 2}]] inst buffered
    foreach load $loads {
        lassign [$load getAvgXY] found load_x load_y
        if {abs($load_x - $x) + abs($load_y - $y) > $far / 2} {
            $load disconnect
            $load connect $buffered
        }
    }
    [$inst findITerm A] connect $net
    [$inst findITerm X] connect $buffered
    lappend touched $net $buffered
}

# Copy of the leaf buffer at the centre of each far group
foreach group $clock_groups {
    lassign $group driver members
    set leaf     [$driver getInst]
    set source   [[$leaf findITerm A] getNet]
    set old      [$driver getNet]
    set sum_x 0
    set sum_y 0
    foreach load $members {
        lassign [$load getAvgXY] found load_x load_y
        incr sum_x $load_x
        incr sum_y $load_y
    }
    set count [llength $members]
    lassign [new_buffer [[$leaf getMaster] getName] [expr {$sum_x / $count}] [expr {$sum_y / $count}]] inst net
    $net setSigType CLOCK
    foreach load $members {
        $load disconnect
        $load connect $net
    }
    [$inst findITerm A] connect $source
    [$inst findITerm X] connect $net
    lappend touched $source $old $net
}

# Buffer beside each port that meets logic
foreach bterm $port_nets {
    set old [$bterm getNet]
    set box [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    lassign [new_buffer sg13g2_buf_2 $x $y] inst net
    if {[$bterm getIoType] eq "INPUT"} {
        # Diodes go with the loads they were placed for, since one left on the
        # port's net keeps its long wire there.
        foreach load [$old getITerms] {
            $load disconnect
            $load connect $net
        }
        [$inst findITerm A] connect $old
        [$inst findITerm X] connect $net
    } else {
        $bterm disconnect
        $bterm connect $net
        [$inst findITerm A] connect $old
        [$inst findITerm X] connect $net
        # A net left with the port's name is written as the port itself in
        # the netlist, where the new buffer would then drive its own input.
        if {[$old getName] eq [$bterm getName]} {
            $old rename "eco_port_[$net getName]"
        }
    }
    lappend touched $old $net
}
puts "ECO buffers: $added ([llength $sram_pins] SRAM inputs, [llength $sram_outputs] SRAM outputs, [llength $long_nets] long nets, [llength $clock_groups] clock leaves, [llength $port_nets] ports)"

detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement

foreach net [lsort -unique $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental

# ----------------------------------------------------------------------------
# Detailed routing, antennas and fill
# ----------------------------------------------------------------------------

detailed_route -output_drc $::env(ECO_REPORTS)/eco_route_drc.rpt -verbose 1
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
    repair_antennas
    detailed_route -output_drc $::env(ECO_REPORTS)/eco_route_drc.rpt -verbose 1
}
check_antennas -report_file $::env(ECO_REPORTS)/eco_antennas.log

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

write_db $::env(ECO_OUTPUT)
