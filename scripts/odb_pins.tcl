# ============================================================================
# odb_pins.tcl       Outline and pin shapes of a database, one sorted line each
# ============================================================================
#
#   ODB_PINS_DB=3_2_place_iop.odb openroad -no_init -no_splash -exit scripts/odb_pins.tcl
#
# Prints "SIZE w h" (the die) and one "PIN name direction layer x1 y1 x2 y2"
# line per pin rectangle, in nanometres, sorted, as scripts/lef_pins.py does
# for a LEF. Fails on a missing database or one without pins.

if {![info exists ::env(ODB_PINS_DB)] || ![file exists $::env(ODB_PINS_DB)]} {
    puts stderr "odb_pins: ODB_PINS_DB is not a file"
    exit 1
}
read_db $::env(ODB_PINS_DB)
set block [[[ord::get_db] getChip] getBlock]
set dbu [$block getDefUnits]
proc nm {value} { return [expr {int(round($value * 1000.0 / $::dbu))}] }
set die [$block getDieArea]
set lines {}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend lines [format "PIN %s %s %s %d %d %d %d" [$bterm getName] \
                [$bterm getIoType] [[$box getTechLayer] getName] \
                [nm [$box xMin]] [nm [$box yMin]] [nm [$box xMax]] [nm [$box yMax]]]
        }
    }
}
if {[llength $lines] == 0} {
    puts stderr "odb_pins: no pin shapes"
    exit 1
}
puts [format "SIZE %d %d" [nm [expr {[$die xMax] - [$die xMin]}]] [nm [expr {[$die yMax] - [$die yMin]}]]]
foreach line [lsort $lines] { puts $line }
