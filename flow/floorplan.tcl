# ============================================================================
# floorplan.tcl                      Fixed die and core outline
# ============================================================================

# ----------------------------------------------------------------------------
# Cell and macro area
# ----------------------------------------------------------------------------

# Flip-flops are counted at the area of their scan twins, which replace them
# right after the floorplan, so the utilization holds for the scan netlist.
# Buffers from synthesis are left out because the floorplan step removes them
# (REMOVE_ABC_BUFFERS) and placement buffers again where needed.
set block [ord::get_db_block]
set db    [ord::get_db]
set cell_area  0.0
set macro_area 0.0
set flops      0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area   [expr {[$master getWidth] * [$master getHeight] / 1.0e6}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    if {[string match sg13g2_buf_* [$master getName]]} continue
    if {[regexp {^sg13g2_(dfrbpq?_\d)$} [$master getName] -> flop]} {
        set twin [$db findMaster sg13g2_s$flop]
        set area [expr {[$twin getWidth] * [$twin getHeight] / 1.0e6}]
        incr flops
    }
    set cell_area [expr {$cell_area + $area}]
}

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

foreach lib [$db getLibs] {
    if {[$lib findSite $::env(PLACE_SITE)] ne "NULL"} { set site [$lib findSite $::env(PLACE_SITE)] }
}
set site_width  [expr {[$site getWidth] / 1000.0}]
set row_height  [expr {[$site getHeight] / 1000.0}]
set die_width   $::env(HSSYNC_DIE_WIDTH)
set die_height  $::env(HSSYNC_DIE_HEIGHT)
set margin      $::env(HSSYNC_CORE_MARGIN)
set core_width  [expr {floor(($die_width - 2 * $margin) / $site_width) * $site_width}]
set core_height [expr {floor(($die_height - 2 * $margin) / $row_height) * $row_height}]
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]

set ::env(DIE_AREA)  [list 0 0 $die_width $die_height]
set ::env(CORE_AREA) [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]

utl::report [format "Floorplan: %d flip-flops, cells %.0f um2 with scan, macros %.0f um2" \
    $flops $cell_area $macro_area]
utl::report [format "Floorplan: core %.2f x %.2f um at %.1f%%, die %.2f x %.2f um" \
    $core_width $core_height [expr {100.0 * $utilization}] $die_width $die_height]
