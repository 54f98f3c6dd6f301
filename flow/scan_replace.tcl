# ============================================================================
# scan_replace.tcl                   Swap flip-flops for scan flip-flops
# ============================================================================

# The swap runs before the power grid exists because scan_replace fails on a
# database that already holds the grid.
scan_replace

# ----------------------------------------------------------------------------
# Scan enable and a holding scan input
# ----------------------------------------------------------------------------

# Until the chains are stitched after global placement, each flop's scan
# input holds its own output, so the netlist stays complete.
set block   [ord::get_db_block]
set scan_en [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
    set scd [$inst findITerm SCD]
    if {$scd eq "NULL"} continue
    [$inst findITerm SCE] connect $scan_en
    set q [$inst findITerm Q]
    if {[$q getNet] eq "NULL"} {
        $q connect [odb::dbNet_create $block "[$inst getName]_scan_q"]
    }
    $scd connect [$q getNet]
    incr swapped
}
utl::report "Scan: $swapped flip-flops replaced by scan flip-flops"
