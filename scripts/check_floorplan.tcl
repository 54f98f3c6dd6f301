# ============================================================================
# check_floorplan.tcl                Floorplan and scan targets of a placement
# ============================================================================

# Usage: openroad -no_init -exit scripts/check_floorplan.tcl with
#   CHECK_PLACED     placed database (.odb) or DEF
#   CHECK_FLOORPLAN  database after the floorplan, for the starting utilization
#   CHECK_CONFIG     flow/config.mk and the level's file (flow/hssync.mk)
# Exits with status 1 on any miss, and on anything that cannot be read.

set failures 0
set failed_items {}

proc verdict {item ok detail} {
    global failures failed_items
    puts [format "%-5s %-22s %s" [expr {$ok ? "PASS" : "FAIL"}] $item $detail]
    if {!$ok} {
        incr failures
        lappend failed_items $item
    }
}

proc give_up {message} {
    puts "FAIL  unreadable            $message"
    exit 1
}

proc microns {value} {
    return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# ----------------------------------------------------------------------------
# Flow settings
# ----------------------------------------------------------------------------

foreach name {CHECK_PLACED CHECK_FLOORPLAN CHECK_CONFIG} {
    if {![info exists ::env($name)] || ![llength $::env($name)]} { give_up "$name is not set" }
    foreach file $::env($name) {
        if {![file readable $file]} { give_up "$name: $file is not a readable file" }
    }
}

set settings [dict create]
foreach file $::env(CHECK_CONFIG) {
    set config [open $file]
    foreach line [split [read $config] "\n"] {
        if {[regexp {^\s*export\s+(\w+)\s*\??=\s*(\S.*?)\s*$} $line -> name value]} {
            dict set settings $name $value
        }
    }
    close $config
}
foreach name {HSSYNC_DIE_WIDTH HSSYNC_DIE_HEIGHT HSSYNC_MACRO_CHANNEL HSSYNC_MACRO_HALO HSSYNC_SCAN_CHAINS
              MIN_ROUTING_LAYER MAX_ROUTING_LAYER} {
    if {![dict exists $settings $name]} { give_up "$::env(CHECK_CONFIG) sets no $name" }
}
set channel [dict get $settings HSSYNC_MACRO_CHANNEL]
set halo    [dict get $settings HSSYNC_MACRO_HALO]

# ----------------------------------------------------------------------------
# Starting utilization, from the floorplan database
# ----------------------------------------------------------------------------

proc utilization {block} {
    set area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isFiller]} continue
        set area [expr {$area + [$master getWidth] * double([$master getHeight])}]
    }
    set core [$block getCoreArea]
    return [expr {100.0 * $area / ([$core dx] * double([$core dy]))}]
}

set floorplan_db [odb::dbDatabase_create]
if {[catch {odb::read_db $floorplan_db $::env(CHECK_FLOORPLAN)} message] || [$floorplan_db getChip] eq "NULL"} {
    give_up "floorplan database $::env(CHECK_FLOORPLAN)"
}
set start [utilization [[$floorplan_db getChip] getBlock]]
verdict utilization [expr {abs($start - 53.0) <= 2.0}] \
    [format "%.1f%% at the floorplan on the fixed outline, target 53%%" $start]

# ----------------------------------------------------------------------------
# Placed design
# ----------------------------------------------------------------------------

if {[string match *.def $::env(CHECK_PLACED)]} {
    set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
    set sram     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef
    if {[catch {
        read_lef $platform/lef/sg13g2_tech.lef
        read_lef $platform/lef/sg13g2_stdcell.lef
        read_lef $sram
        read_def $::env(CHECK_PLACED)
    } message]} { give_up "placed DEF: $message" }
} elseif {[catch {read_db $::env(CHECK_PLACED)} message]} {
    give_up "placed database: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} { give_up "no block in $::env(CHECK_PLACED)" }
set core [$block getCoreArea]
set die  [$block getDieArea]
set dbu  [$block getDbUnitsPerMicron]

puts [format "INFO  %-22s %.1f%% placed" utilization [utilization $block]]

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

set die_width  [dict get $settings HSSYNC_DIE_WIDTH]
set die_height [dict get $settings HSSYNC_DIE_HEIGHT]
verdict die [expr {abs([microns [$die dx]] - $die_width) < 0.01 && abs([microns [$die dy]] - $die_height) < 0.01}] \
    [format "%.2f x %.2f um, fixed outline %s x %s um" [microns [$die dx]] [microns [$die dy]] $die_width $die_height]

set ratio [expr {[$core dx] / double([$core dy])}]
verdict aspect_ratio [expr {abs($ratio - 1.5) <= 0.05}] \
    [format "core %.1f x %.1f um, %.3f:1, target 1.5:1 wider than tall" \
        [microns [$core dx]] [microns [$core dy]] $ratio]

# ----------------------------------------------------------------------------
# Macros: rows, orientation, channels and keep-outs
# ----------------------------------------------------------------------------

set engine0 {}
set engine1 {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    if {[string match *u_engine1* [$inst getName]]} {
        lappend engine1 $inst
    } else {
        lappend engine0 $inst
    }
}
set engine0 [lmap name [lsort -dictionary [lmap inst $engine0 {$inst getName}]] {$block findInst $name}]
if {![llength $engine0]} { give_up "no macros found" }
if {[llength $engine1]} {
    set rows [list south MX $engine0 north R0 $engine1]
} else {
    set half [expr {[llength $engine0] / 2}]
    set rows [list south MX [lrange $engine0 0 [expr {$half - 1}]] north R0 [lrange $engine0 $half end]]
}
verdict macro_count [expr {[llength $engine0] + [llength $engine1] == 8 || ([llength $engine1] == 0 && [llength $engine0] == 4)}] \
    "[llength $engine0] in engine 0, [llength $engine1] in engine 1"

set blockages [$block getBlockages]
foreach {row orient insts} $rows {
    set problems {}
    set previous ""
    foreach inst [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $insts] {
        set box [$inst getBBox]
        if {[$inst getOrient] ne $orient} { lappend problems "[$inst getName] is [$inst getOrient]" }
        if {![$inst isFixed] && [$inst getPlacementStatus] ne "FIRM"} { lappend problems "[$inst getName] not fixed" }
        set edge [expr {$row eq "south" ? [$box yMin] == [$core yMin] : [$box yMax] == [$core yMax]}]
        if {!$edge} { lappend problems "[$inst getName] off the $row core edge" }
        if {$previous ne ""} {
            set gap [microns [expr {[$box xMin] - [[$previous getBBox] xMax]}]]
            if {abs($gap - $channel) > 0.5} { lappend problems [format "channel %.2f um before %s" $gap [$inst getName]] }
        }
        set covered 0
        foreach blockage $blockages {
            set keepout [$blockage getBBox]
            set reach [expr {round($halo * $dbu)}]
            if {[$keepout xMin] <= max([$box xMin] - $reach, [$core xMin]) &&
                [$keepout yMin] <= max([$box yMin] - $reach, [$core yMin]) &&
                [$keepout xMax] >= min([$box xMax] + $reach, [$core xMax]) &&
                [$keepout yMax] >= min([$box yMax] + $reach, [$core yMax])} { set covered 1 }
        }
        if {!$covered} { lappend problems "[$inst getName] has no keep-out of $halo um" }
        set previous $inst
    }
    if {[$core xMax] - [[$previous getBBox] xMax] > $dbu} { lappend problems "row does not end at the east core edge" }
    verdict "macros_$row" [expr {![llength $problems]}] \
        [expr {[llength $problems] ? [join $problems "; "] : "[llength $insts] in $orient, ${channel} um channels, keep-outs, east end"}]
}

# ----------------------------------------------------------------------------
# Pin sides by prefix
# ----------------------------------------------------------------------------

set south_row [lindex $rows 2]
set north_row [lindex $rows 5]
set strip_south [tcl::mathfunc::min {*}[lmap inst $south_row {[$inst getBBox] xMin}]]
set strip_north [tcl::mathfunc::min {*}[lmap inst $north_row {[$inst getBBox] xMin}]]
set south_edges [lsort -integer [concat {*}[lmap inst $south_row {list [[$inst getBBox] xMin] [[$inst getBBox] xMax]}]]]

# The core clock enters through the channel of the south row nearest the
# centroid of the clk_core sinks.
set clock_net [$block findNet clk_core]
if {$clock_net eq "NULL"} { give_up "no net clk_core" }
set sum 0.0
set sinks 0
foreach iterm [$clock_net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {!$found} continue
    set sum [expr {$sum + $x}]
    incr sinks
}
if {!$sinks} { give_up "no placed clk_core sink" }
set centroid [expr {$sum / $sinks}]
set channel_low ""
for {set gap 1} {$gap < [llength $south_row]} {incr gap} {
    set low  [lindex $south_edges [expr {2 * $gap - 1}]]
    set high [lindex $south_edges [expr {2 * $gap}]]
    if {$channel_low eq "" || abs(($low + $high) / 2.0 - $centroid) < abs(($channel_low + $channel_high) / 2.0 - $centroid)} {
        set channel_low  $low
        set channel_high $high
    }
}

# Edge and position along it of a pin's centre.
proc pin_side {bterm} {
    global die
    foreach pin [$bterm getBPins] {
        set box [$pin getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        if {[$box xMin] == [$die xMin]} { return [list west $y] }
        if {[$box xMax] == [$die xMax]} { return [list east $y] }
        if {[$box yMin] == [$die yMin]} { return [list south $x] }
        if {[$box yMax] == [$die yMax]} { return [list north $x] }
    }
    return [list none 0]
}

set rules [list \
    {sample_* clk_sample sample_rst_n} west  0 0 \
    {eq_*}                             east  0 0 \
    {ring_* clk_ring ring_rst_n}       north [$core xMin] $strip_north \
    {clk_core core_rst_n}              south $channel_low $channel_high \
    {scan_* test_mode}                 south [$core xMin] $strip_south]
set misplaced {}
set counted 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set rule ""
    foreach {patterns side low high} $rules {
        foreach pattern $patterns {
            if {[string match $pattern $name] && $rule eq ""} { set rule [list $side $low $high] }
        }
    }
    if {$rule eq ""} {
        lappend misplaced "$name has no rule"
        continue
    }
    lassign $rule side low high
    lassign [pin_side $bterm] found position
    incr counted
    if {$found ne $side || ($high > 0 && ($position < $low || $position > $high))} {
        lappend misplaced "$name on $found"
    }
}
verdict pin_sides [expr {![llength $misplaced] && $counted > 0}] \
    [expr {[llength $misplaced] ? [join [lrange $misplaced 0 9] "; "] : [format "%d pins on their edges, clock channel %.1f to %.1f um, sink centroid at x = %.1f um" \
        $counted [microns $channel_low] [microns $channel_high] [microns $centroid]]}]

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

proc is_buffer {inst} {
    return [regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]
}

# Scan inputs and ports reached from a net, through buffers.
proc scan_loads {net} {
    set found {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets current]
        foreach bterm [$current getBTerms] {
            if {[string match scan_out* [$bterm getName]]} { lappend found [list port $bterm] }
        }
        foreach iterm [$current getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SCD"} {
                lappend found [list flop $inst]
            } elseif {[is_buffer $inst]} {
                foreach term [$inst getITerms] {
                    if {[$term isOutputSignal] && [$term getNet] ne "NULL"} { lappend nets [$term getNet] }
                }
            }
        }
    }
    return $found
}

# Driver of a net through buffers: {port BTERM}, {cell INST} or nothing.
proc source_of {net} {
    while {$net ne "NULL"} {
        if {[llength [$net getBTerms]]} { return [list port [lindex [$net getBTerms] 0]] }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} { return {} }
        if {![is_buffer $driver]} { return [list cell $driver] }
        set net [[$driver findITerm A] getNet]
    }
    return {}
}

# Clock port of a flop, through clock buffers, inverters and gates.
proc clock_of {inst} {
    set net [[$inst findITerm CLK] getNet]
    while {$net ne "NULL"} {
        if {[llength [$net getBTerms]]} { return [[lindex [$net getBTerms] 0] getName] }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} { return "" }
        set input [$driver findITerm CLK]
        if {$input eq "NULL"} { set input [$driver findITerm A] }
        if {$input eq "NULL"} { return "" }
        set net [$input getNet]
    }
    return ""
}

set scan_flops 0
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] ne "NULL"} { incr scan_flops }
}

set per_clock [dict create]
set chained 0
set chain_problems {}
lassign [dict get $settings HSSYNC_SCAN_CHAINS] core_chains sample_chains ring_chains
set chain_total [expr {$core_chains + $sample_chains + $ring_chains}]
for {set index 0} {$index < $chain_total} {incr index} {
    set port [$block findBTerm "scan_in\[$index\]"]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        lappend chain_problems "scan_in\[$index\] missing"
        continue
    }
    set loads [scan_loads [$port getNet]]
    set length 0
    set clocks {}
    set last ""
    set seen [dict create]
    while {[llength $loads] == 1 && [lindex $loads 0 0] eq "flop"} {
        set last [lindex $loads 0 1]
        if {[dict exists $seen [$last getName]]} break
        dict set seen [$last getName] 1
        incr length
        lappend clocks [clock_of $last]
        set loads [scan_loads [[$last findITerm Q] getNet]]
    }
    set clocks [lsort -unique $clocks]
    set ends [expr {[llength $loads] == 1 && [[lindex $loads 0 1] getName] eq "scan_out\[$index\]"}]
    if {!$ends} { lappend chain_problems "chain $index breaks after $length flops" }
    if {[llength $clocks] != 1} { lappend chain_problems "chain $index mixes clocks $clocks" }
    if {$length > 1000} { lappend chain_problems "chain $index has $length flops" }

    # A first stage samples another domain or a constant under a port reset,
    # and feeds one flop.
    if {$last ne ""} {
        lassign [source_of [[$last findITerm D] getNet]] kind source
        set first 0
        if {$kind eq "cell"} {
            if {[$source findITerm SCD] ne "NULL"} {
                set first [expr {[clock_of $source] ne [lindex $clocks 0]}]
            } elseif {[string match sg13g2_tie* [[$source getMaster] getName]]} {
                set first [expr {[lindex [source_of [[$last findITerm RESET_B] getNet]] 0] eq "port"}]
            }
        }
        set followers 0
        foreach iterm [[[$last findITerm Q] getNet] getITerms] {
            if {[[$iterm getMTerm] getName] eq "D" && [[$iterm getInst] findITerm SCD] ne "NULL"} { incr followers }
        }
        if {$first && $followers == 1} { lappend chain_problems "chain $index ends on synchronizer stage [$last getName]" }
    }
    dict incr per_clock [lindex $clocks 0]
    incr chained $length
    puts [format "INFO  chain %-16s %4d flops on %s" $index $length [join $clocks ,]]
}
set expected [list clk_core $core_chains clk_sample $sample_chains clk_ring $ring_chains]
foreach {clock count} $expected {
    if {![dict exists $per_clock $clock] || [dict get $per_clock $clock] != $count} {
        lappend chain_problems "$clock has [expr {[dict exists $per_clock $clock] ? [dict get $per_clock $clock] : 0}] chains, not $count"
    }
}
if {$chained != $scan_flops} { lappend chain_problems "$chained of $scan_flops scan flops are on chains" }
verdict scan_chains [expr {![llength $chain_problems]}] \
    [expr {[llength $chain_problems] ? [join $chain_problems "; "] : "$chain_total chains, $chained flops, [join [list $core_chains $sample_chains $ring_chains] /] by clock, at most 1000 each"}]

# ----------------------------------------------------------------------------
# Layers
# ----------------------------------------------------------------------------

set allowed {Metal1 Metal2 Metal3 Metal4 Metal5}
set layer_problems {}
foreach name {MIN_ROUTING_LAYER MAX_ROUTING_LAYER} {
    if {[dict get $settings $name] ni $allowed} { lappend layer_problems "$name is [dict get $settings $name]" }
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            if {[[$box getTechLayer] getName] ni $allowed} { lappend layer_problems "[$bterm getName] on [[$box getTechLayer] getName]" }
        }
    }
}
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        foreach shape [$wire getShapes] {
            if {[$shape isVia]} continue
            set layer [[$shape getTechLayer] getName]
            if {$layer ni $allowed} { lappend layer_problems "[$net getName] routed on $layer" }
        }
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [$box getTechVia]
                if {$via eq "NULL"} { set via [$box getBlockVia] }
                if {[[$via getTopLayer] getName] eq "TopMetal2"} {
                    lappend layer_problems "[$net getName] has a via to TopMetal2"
                }
            } elseif {[[$box getTechLayer] getName] eq "TopMetal2"} {
                lappend layer_problems "[$net getName] has a strap on TopMetal2"
            }
        }
    }
}
set layer_problems [lsort -unique $layer_problems]
verdict layers [expr {![llength $layer_problems]}] \
    [expr {[llength $layer_problems] ? [join [lrange $layer_problems 0 9] "; "] : "signals on [dict get $settings MIN_ROUTING_LAYER] to [dict get $settings MAX_ROUTING_LAYER], pins on Metal1 to Metal5, nothing on TopMetal2"}]

# ----------------------------------------------------------------------------
# Legal placement and connected supplies
# ----------------------------------------------------------------------------

# check_placement stops with an error on an overlap, a cell off its row or a
# macro outside the core; check_power_grid on an unconnected supply pin.
if {[string match *.odb $::env(CHECK_PLACED)]} {
    set illegal [catch {check_placement} message]
    verdict placement [expr {!$illegal}] [expr {$illegal ? $message : "every instance legal"}]
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} continue
        set open [catch {check_power_grid -net [$net getName]} message]
        verdict supply_[$net getName] [expr {!$open}] [expr {$open ? $message : "every supply pin reaches the grid"}]
    }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if {$failures} {
    puts "FLOORPLAN CHECK FAILED: $failed_items"
    exit 1
}
puts "FLOORPLAN CHECK PASSED"
exit 0
