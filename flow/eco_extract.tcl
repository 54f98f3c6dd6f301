# ============================================================================
# eco_extract.tcl                    Parasitics of the routed design
# ============================================================================

# The flow's own extraction is nominal and read 0.31 ns of setup slack more
# than sign-off on the routed design. The routed wires are therefore extracted
# with the kit's OpenRCX rules and the cut resistances of its technology LEF,
# with capacitance at 1.12 (slow) and 0.88 (fast) of nominal, the maximum and
# minimum RC of those rules. This runs in a session of its own, because the
# extraction reorders the wires and detailed routing then rejects them.
read_db $::env(ECO_INPUT)
set db [ord::get_db]

set cut_resistance {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2}
dict for {layer ohms} $cut_resistance {
    [[$db getTech] findLayer $layer] setResistance $ohms
}

set rcx_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
define_process_corner -ext_model_index 0 X

# Fast corner, for hold: the routed wires alone, since fill only slows the
# data and keeps clear of the clock wires.
extract_parasitics -ext_model_file $rcx_rules
adjust_rc -cc_factor 0.88 -gndc_factor 0.88
write_spef $::env(ECO_REPORTS)/eco_fast.spef

# Slow corner, for setup: the fill of the routed design (flow/fill.sh on its
# GDS) is added as the wires of one ground net, so that each signal wire
# carries its capacitance to the fill beside, above and below it. Grounded
# fill bounds the floating fill from above. The ECO reroutes only the nets it
# touches, and the fill is made again on its result.
set block [$db getChip]
set block [$block getBlock]
set tech  [$db getTech]
set fill_net  [odb::dbNet_create $block FILL_GROUNDED]
$fill_net setSpecial
$fill_net setSigType GROUND
set fill_wire [odb::dbSWire_create $fill_net ROUTED]
set boxes 0
set file [open $::env(ECO_FILL)]
while {[gets $file line] >= 0} {
    lassign $line layer x1 y1 x2 y2
    odb::dbSBox_create $fill_wire [$tech findLayer $layer] $x1 $y1 $x2 $y2 FILLWIRE
    incr boxes
}
close $file
if {$boxes == 0} { error "eco_extract: no fill boxes in $::env(ECO_FILL)" }
puts "eco_extract: $boxes fill boxes as grounded metal at the slow corner"
extract_parasitics -ext_model_file $rcx_rules
adjust_rc -cc_factor 1.12 -gndc_factor 1.12
write_spef $::env(ECO_REPORTS)/eco_slow.spef
