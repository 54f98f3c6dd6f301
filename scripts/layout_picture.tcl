# ============================================================================
# layout_picture.tcl                Instance boxes of a layout, for a picture
# ============================================================================
# openroad -exit scripts/layout_picture.tcl with PICTURE_DB and PICTURE_BOXES

read_db $::env(PICTURE_DB)
set block [ord::get_db_block]
set scale [$block getDbUnitsPerMicron]
set out [open $::env(PICTURE_BOXES) w]

set die [$block getDieArea]
puts $out "die [expr {[$die xMin] / double($scale)}] [expr {[$die yMin] / double($scale)}] [expr {[$die xMax] / double($scale)}] [expr {[$die yMax] / double($scale)}]"

foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller]} {
        continue
    }
    set box [$inst getBBox]
    set kind [expr {[$master isBlock] ? "macro" : "cell"}]
    puts $out "$kind [$inst getName] [expr {[$box xMin] / double($scale)}] [expr {[$box yMin] / double($scale)}] [expr {[$box xMax] / double($scale)}] [expr {[$box yMax] / double($scale)}]"
}
close $out
