# ============================================================================
# fence.tcl                          Carrier recurrence fences for placement
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Recurrence registers
# ----------------------------------------------------------------------------

source [file join [file dirname [file normalize [info script]]] recurrence.tcl]

# One fence for each engine's recurrence, at the centre given for that
# engine (HSSYNC_FENCE_EAST and HSSYNC_FENCE_MIDDLE, one value per engine).
set density $::env(HSSYNC_FENCE_DENSITY)
set engines [llength [recurrence_prefixes]]
if {!$engines} { utl::error FLW 910 "fence: no recurrence register found" }
if {[llength $::env(HSSYNC_FENCE_EAST)] != $engines || [llength $::env(HSSYNC_FENCE_MIDDLE)] != $engines} {
    utl::error FLW 912 "fence: $engines recurrences but fence positions for another count"
}

set fences {}
for {set engine 0} {$engine < $engines} {incr engine} {
    set members [dict create]
    set front {}
    foreach inst [$block getInsts] {
        if {[recurrence_engine $inst] != $engine} continue
        dict set members $inst 1
        foreach pin {D GATE} {
            set iterm [$inst findITerm $pin]
            if {$iterm ne "NULL"} { lappend front $iterm }
        }
    }
    set registers [dict size $members]
    if {!$registers} { utl::error FLW 910 "fence: no recurrence register found in engine $engine" }

    # Every gate in the fan-in cone of a recurrence register joins it, up to
    # the registers, ports and macros that feed the cone.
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

    set side   [expr {sqrt($area / $density)}]
    set east   [lindex $::env(HSSYNC_FENCE_EAST) $engine]
    set middle [lindex $::env(HSSYNC_FENCE_MIDDLE) $engine]
    set box [list [expr {round(($east - $side) * $dbu)}] [expr {round(($middle - $side / 2) * $dbu)}] \
                  [expr {round($east * $dbu)}]          [expr {round(($middle + $side / 2) * $dbu)}]]
    set name [expr {$engine ? "carrier_recurrence$engine" : "carrier_recurrence"}]
    lappend fences [list $name $box [dict keys $members] $registers $area]
}

# ----------------------------------------------------------------------------
# Regions
# ----------------------------------------------------------------------------

foreach fence $fences {
    lassign $fence name box
    set region [odb::dbRegion_create $block $name]
    $region setRegionType EXCLUSIVE
    odb::dbBox_create $region {*}$box
}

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

foreach fence $fences {
    lassign $fence name box insts registers area
    set group [odb::dbGroup_create [$block findRegion $name] $name]
    foreach inst $insts {
        $group addInst $inst
    }
    utl::report [format "Fence %s: %d registers, %d cells, %.0f um2, box %.1f %.1f %.1f %.1f" \
        $name $registers [llength $insts] $area {*}[lmap value $box { expr {$value / double($dbu)} }]]
}
