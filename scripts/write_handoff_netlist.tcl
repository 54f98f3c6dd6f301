# ============================================================================
# write_handoff_netlist.tcl          Hand-off netlist with antenna diodes
# ============================================================================

# The flow's final netlist leaves out every cell without a timing arc, the
# antenna diodes too, and the diodes' pin capacitance then drops out of any
# timing that reads the netlist with the block's SPEF. Only cells without a
# signal pin (fillers, decaps) are left out here.

if {![info exists ::env(NETLIST_DB)] || ![file readable $::env(NETLIST_DB)]} {
    puts "write_handoff_netlist: cannot read the database NETLIST_DB"
    exit 1
}
read_db $::env(NETLIST_DB)

set removed {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        set signal 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] eq "SIGNAL"} { set signal 1 }
        }
        if {!$signal} { lappend removed [$master getName] }
    }
}

write_verilog -remove_cells $removed $::env(NETLIST_OUT)

set diodes 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match sg13g2_antenna* [[$inst getMaster] getName]]} { incr diodes }
}
puts "write_handoff_netlist: $::env(NETLIST_OUT), $diodes antenna diodes, left out: $removed"
