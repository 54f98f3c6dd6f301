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
foreach {corner factor} {slow 1.12 fast 0.88} {
    extract_parasitics -ext_model_file $rcx_rules
    adjust_rc -cc_factor $factor -gndc_factor $factor
    write_spef $::env(ECO_REPORTS)/eco_$corner.spef
}
