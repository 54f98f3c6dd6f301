# ============================================================================
# fence.tcl                          Carrier recurrence fence for placement
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Recurrence registers
# ----------------------------------------------------------------------------

source [file join [file dirname [file normalize [info script]]] recurrence.tcl]

set members [dict create]
set front {}
foreach inst [$block getInsts] {
    if {![recurrence_register $inst]} continue
    dict set members $inst 1
    foreach pin {D GATE} {
        set iterm [$inst findITerm $pin]
        if {$iterm ne "NULL"} { lappend front $iterm }
    }
}
set registers [dict size $members]
if {!$registers} { utl::error FLW 910 "fence: no recurrence register found" }

# ----------------------------------------------------------------------------
# Combinational fan-in
# ----------------------------------------------------------------------------

# Every gate in the fan-in cone of a recurrence register joins it, up to the
# registers, ports and macros that feed the cone.
while {[llength $front]} {
    set next {}
    foreach iterm $front {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        foreach driver [$net getITerms] {
            if {![$driver isOutputSignal]} continue
            set inst [$driver getInst]
            if {[dict exists $members $inst]} continue
            set master [$inst getMaster]
            if {[$master isBlock] || [sequential $master]} continue
            if {[string match sg13g2_tie* [$master getName]]} continue
            dict set members $inst 1
            foreach input [$inst getITerms] {
                if {[$input isInputSignal]} { lappend next $input }
            }
        }
    }
    set front $next
}

set area 0.0
foreach inst [dict keys $members] {
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}

# ----------------------------------------------------------------------------
# Region
# ----------------------------------------------------------------------------

set density $::env(HSSYNC_FENCE_DENSITY)
set side    [expr {sqrt($area / $density)}]
set east    $::env(HSSYNC_FENCE_EAST)
set middle  $::env(HSSYNC_FENCE_MIDDLE)
set box [list [expr {round(($east - $side) * $dbu)}] [expr {round(($middle - $side / 2) * $dbu)}] \
              [expr {round($east * $dbu)}]          [expr {round(($middle + $side / 2) * $dbu)}]]

set region [odb::dbRegion_create $block carrier_recurrence]
$region setRegionType EXCLUSIVE
odb::dbBox_create $region {*}$box

# ----------------------------------------------------------------------------
# SRAM keep-outs
# ----------------------------------------------------------------------------

# The region placer of global placement counts the area of every placement
# blockage in the core against the region, wherever it lies, and diverges
# when that exceeds the region (GPL-0305). The SRAM keep-outs are therefore
# lifted for global placement, where the SRAMs themselves still block their
# sites, and put back before legalization.
set ::fence_keepouts {}
foreach blockage [$block getBlockages] {
    set keepout [$blockage getBBox]
    lappend ::fence_keepouts [list [$keepout xMin] [$keepout yMin] [$keepout xMax] [$keepout yMax] \
        [$blockage isSoft] [$blockage getMaxDensity]]
    odb::dbBlockage_destroy $blockage
}

# ----------------------------------------------------------------------------
# Group
# ----------------------------------------------------------------------------

set group [odb::dbGroup_create $region carrier_recurrence]
foreach inst [dict keys $members] {
    $group addInst $inst
}
utl::report [format "Fence carrier_recurrence: %d registers, %d cells, %.0f um2, box %.1f %.1f %.1f %.1f" \
    $registers [dict size $members] $area {*}[lmap value $box { expr {$value / double($dbu)} }]]
