# ============================================================================
# report_place.tcl                   Functional-mode timing of the placement
# ============================================================================

# ----------------------------------------------------------------------------
# Design, views and functional constraints
# ----------------------------------------------------------------------------

define_corners slow fast
foreach corner {slow fast} {
    foreach lib $::env([string toupper $corner]_LIB_FILES) {
        read_liberty -corner $corner $lib
    }
}
read_db $::env(HSSYNC_ODB)
read_sdc $::env(HSSYNC_ROOT)/constraints/hssync_func.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set report [open $::env(HSSYNC_REPORT) w]
set block  [ord::get_db_block]
set cells  0
set area   0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller]} continue
    incr cells
    set area [expr {$area + [$master getWidth] * [$master getHeight] / 1.0e6}]
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / 1.0e6}]
set macro_area 0.0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        set macro_area [expr {$macro_area + [$box getDX] * [$box getDY] / 1.0e6}]
    }
}
puts $report [format "Standard cells      %8d" $cells]
puts $report [format "Cell area           %10.0f um2" $area]
puts $report [format "Macro area          %10.0f um2" $macro_area]
puts $report [format "Core area           %10.0f um2" $core_area]
puts $report [format "Utilization         %10.1f %%" [expr {100.0 * ($area + $macro_area) / $core_area}]]
puts $report [format "Worst setup slack   %10.3f ns (func, slow)" [sta::worst_slack -max -corner slow]]
puts $report [format "Total negative      %10.3f ns (func, slow)" [sta::total_negative_slack -max -corner slow]]
puts $report ""
# Paths come per group, so the twenty worst are taken across all groups.
set rows {}
foreach path [find_timing_paths -path_delay max -scenes slow -group_path_count 20 -endpoint_path_count 1 -sort_by_slack] {
    lappend rows [list [get_full_name [get_property $path startpoint]] \
        [get_full_name [get_property $path endpoint]] [get_property $path slack]]
}
puts $report [format "%-64s %-72s %8s" Startpoint Endpoint Slack]
foreach row [lrange [lsort -real -index 2 $rows] 0 19] {
    puts $report [format "%-64s %-72s %8.3f" {*}$row]
}
close $report
