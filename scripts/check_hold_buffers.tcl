# ============================================================================
# check_hold_buffers.tcl             Hold-fix buffer share of cell area
# ============================================================================

# Usage: openroad -no_init -exit scripts/check_hold_buffers.tcl with
#   CHECK_DB  database after hold repair (.odb)
# Exits with status 1 on a miss, and on anything that cannot be read.

set limit_percent 8.0

proc give_up {message} {
    puts "FAIL  unreadable     $message"
    exit 1
}

if {![info exists ::env(CHECK_DB)] || ![file readable $::env(CHECK_DB)]} {
    give_up "CHECK_DB is not set to a readable file"
}
if {[catch {read_db $::env(CHECK_DB)} message]} { give_up $message }
set block [ord::get_db_block]
if {$block eq "NULL"} { give_up "$::env(CHECK_DB) holds no block" }

# ----------------------------------------------------------------------------
# Cell and hold-buffer area
# ----------------------------------------------------------------------------

# The resizer names every buffer that it inserts for hold holdN. Fill and
# macros are not standard-cell area.
set cell_area 0.0
set hold_area 0.0
set hold_count 0
set units [expr {double([$block getDbUnitsPerMicron])}]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller]} continue
    set area [expr {[$master getWidth] * [$master getHeight] / ($units * $units)}]
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {^hold[0-9]+$} [$inst getName]]} {
        set hold_area [expr {$hold_area + $area}]
        incr hold_count
    }
}
if {$cell_area <= 0.0} { give_up "no standard cells" }
# A database that has been through hold repair at the fast corner always
# carries some; none means that the names were not recognised.
if {!$hold_count} { give_up "no hold buffer found (names holdN)" }

set share [expr {100.0 * $hold_area / $cell_area}]
puts [format "INFO  hold buffers   %d cells, %.0f um2" $hold_count $hold_area]
puts [format "INFO  cell area      %.0f um2" $cell_area]
if {$share < $limit_percent} {
    puts [format "PASS  hold share     %.2f%% of standard-cell area (limit under %.0f%%)" $share $limit_percent]
    puts "HOLD BUFFER CHECK PASSED"
    exit 0
}
puts [format "FAIL  hold share     %.2f%% of standard-cell area (limit under %.0f%%)" $share $limit_percent]
puts "HOLD BUFFER CHECK FAILED"
exit 1
