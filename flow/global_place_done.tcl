# ============================================================================
# global_place_done.tcl              Fence release and scan stitching
# ============================================================================

# The fence steers global placement only. Repair and clock buffers join no
# group, so legalizing them against a fence would push them out of it.
set block [ord::get_db_block]
foreach region [$block getRegions] {
    foreach group [$region getGroups] {
        foreach inst [$group getInsts] {
            $group removeInst $inst
        }
        odb::dbGroup_destroy $group
    }
    odb::dbRegion_destroy $region
}
if {[llength [$block getRegions]]} { utl::error FLW 911 "fence: a region is left after global placement" }

foreach keepout $::fence_keepouts {
    lassign $keepout x1 y1 x2 y2 soft density
    set blockage [odb::dbBlockage_create $block $x1 $y1 $x2 $y2]
    if {$soft} { $blockage setSoft }
    $blockage setMaxDensity $density
}
utl::report "Fence released, [llength $::fence_keepouts] SRAM keep-outs restored"

source [file join [file dirname [file normalize [info script]]] scan_stitch.tcl]
