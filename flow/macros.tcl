# ============================================================================
# macros.tcl                         SRAM rows along the south and north edges
# ============================================================================

set block   [ord::get_db_block]
set core    [$block getCoreArea]
set dbu     [$block getDbUnitsPerMicron]
set channel [expr {round($::env(HSSYNC_MACRO_CHANNEL) * $dbu)}]
set halo    [expr {round($::env(HSSYNC_MACRO_HALO) * $dbu)}]
set step    [[lindex [$block getRows] 0] getSpacing]

# ----------------------------------------------------------------------------
# SRAMs by engine
# ----------------------------------------------------------------------------

set engine0 {}
set engine1 {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::env(HSSYNC_SRAM)} continue
    set name [$inst getName]
    if {[string match *u_engine1* $name]} {
        lappend engine1 $name
    } elseif {[string match *u_engine0* $name]} {
        lappend engine0 $name
    } else {
        utl::error FLW 901 "SRAM $name belongs to no engine"
    }
}
set engine0 [lsort -dictionary $engine0]
set engine1 [lsort -dictionary $engine1]

# Two engines give one row of four each. A single engine is split into two
# rows of two, so the outline stays near 1.5:1.
if {[llength $engine1]} {
    set south $engine0
    set north $engine1
} else {
    set half  [expr {[llength $engine0] / 2}]
    set south [lrange $engine0 0 [expr {$half - 1}]]
    set north [lrange $engine0 $half end]
}
if {![llength $south] || ![llength $north]} {
    utl::error FLW 902 "expected SRAMs in both rows, found [llength $south] south and [llength $north] north"
}

# ----------------------------------------------------------------------------
# Rows ending at the east core edge
# ----------------------------------------------------------------------------

# South row mirrored (MX) so that its pins face north into the logic, north
# row in R0 with its pins facing south.
foreach row {south north} orient {MX R0} {
    set names  [set $row]
    set master [[$block findInst [lindex $names 0]] getMaster]
    set width  [$master getWidth]
    set height [$master getHeight]
    set length [expr {[llength $names] * $width + ([llength $names] - 1) * $channel}]
    set x [expr {[$core xMax] - $length}]
    set x [expr {[$core xMin] + (($x - [$core xMin]) / $step) * $step}]
    if {$x - $halo < [$core xMin]} {
        utl::error FLW 903 "the $row SRAM row ([expr {$length / $dbu}] um) does not fit the core"
    }
    set y [expr {$row eq "south" ? [$core yMin] : [$core yMax] - $height}]

    foreach name $names {
        set inst [$block findInst $name]
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM

        # Keep-out around the macro and across the channel to its east
        set east [expr {$x + $width + ($name eq [lindex $names end] ? 0 : $channel)}]
        set keepout [odb::dbBlockage_create $block \
            [expr {max($x - $halo, [$core xMin])}] [expr {max($y - $halo, [$core yMin])}] \
            [expr {min($east + $halo, [$core xMax])}] [expr {min($y + $height + $halo, [$core yMax])}]]
        utl::report [format "Macro %s %s at %.2f %.2f" $name $orient [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
        set x [expr {$x + $width + $channel}]
    }
}
