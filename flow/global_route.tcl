# ============================================================================
# global_route.tcl                   Layer capacity and SRAM antenna diodes
# ============================================================================

# Metal2 is kept clear for pin access, which shortens detailed routing.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment Metal2        0.65
set_global_routing_layer_adjustment Metal3        0.50
set_global_routing_layer_adjustment Metal4-Metal5 0.15

# ----------------------------------------------------------------------------
# Antenna diodes at the SRAM edges
# ----------------------------------------------------------------------------

# The SRAM abstract has no antenna values, so the router's antenna check does
# not see a net that crosses the macro's edge. Every SRAM input, and every
# gate that an SRAM output drives, gets a diode beside its pin.
set block  [ord::get_db_block]
set diode  [[ord::get_db] findMaster sg13g2_antennanp]
set guards {}

foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        if {[$iterm isInputSignal]} {
            lappend guards $net $iterm
        } elseif {[$iterm isOutputSignal]} {
            foreach load [$net getITerms] {
                if {[$load isInputSignal] && ![[[$load getInst] getMaster] isBlock]} {
                    lappend guards $net $load
                }
            }
        }
    }
}

set serial 0
foreach {net iterm} $guards {
    set inst [odb::dbInst_create $block $diode "sram_antenna_$serial"]
    [$inst findITerm A] connect $net
    lassign [$iterm getAvgXY] found x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr serial
}
puts "SRAM antenna diodes: $serial"

global_connect
detailed_placement
check_placement
