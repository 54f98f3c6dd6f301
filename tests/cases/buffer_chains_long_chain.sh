#!/bin/sh
# ============================================================================
# buffer_chains_long_chain.sh        Chain check on a stacked buffer chain
# ============================================================================

# Stacks eight sg13g2_buf_1 on one two-pin net of a copy of a stage database
# (the first argument, or the global-route database of the build) and
# expects scripts/buffer_chains.tcl to reject the copy. A missing database
# must be rejected as well.
set -u
build=${FLOW_BUILD:-build/flow}
database=${1:-$build/results/ihp-sg13g2/hssync/${FLOW_VARIANT:-base}/5_1_grt.odb}
case_dir=$build/cases
mkdir -p "$case_dir"

if [ ! -r "$database" ]; then
    echo "no readable database at $database"
    exit 1
fi

# Missing database
CHAIN_DB=$case_dir/missing.odb CHAIN_REPORT=$case_dir/missing_chains.txt \
    openroad -no_init -no_splash -exit scripts/buffer_chains.tcl > "$case_dir/missing_chains.log" 2>&1
status=$?
cat "$case_dir/missing_chains.log"
if [ $status -eq 0 ] || ! grep -q "^FAIL  unreadable" "$case_dir/missing_chains.log"; then
    echo "buffer_chains did not reject a missing database (status $status)"
    exit 1
fi

# Stacked chain
echo "read_db $database
set block [ord::get_db_block]
set master [[ord::get_db] findMaster sg13g2_buf_1]
foreach net [\$block getNets] {
    if {[\$net isSpecial] || [\$net getSigType] ne \"SIGNAL\" || [llength [\$net getITerms]] != 2} continue
    lassign [\$net getITerms] first second
    if {[\$first isOutputSignal] && [\$second isInputSignal]} {
        set load \$second
    } elseif {[\$second isOutputSignal] && [\$first isInputSignal]} {
        set load \$first
    } else {
        continue
    }
    break
}
lassign [\$load getAvgXY] found x y
set from \$net
for {set index 0} {\$index < 8} {incr index} {
    set inst [odb::dbInst_create \$block \$master stacked_buffer_\$index]
    set to [odb::dbNet_create \$block stacked_net_\$index]
    [\$inst findITerm A] connect \$from
    [\$inst findITerm X] connect \$to
    \$inst setLocation \$x \$y
    \$inst setPlacementStatus PLACED
    set from \$to
}
\$load disconnect
\$load connect \$from
write_db $case_dir/stacked_chain.odb" > "$case_dir/stacked_chain.tcl"
openroad -no_init -no_splash -exit "$case_dir/stacked_chain.tcl" > "$case_dir/stacked_chain.log" 2>&1 || exit 2

CHAIN_DB=$case_dir/stacked_chain.odb CHAIN_REPORT=$case_dir/stacked_chains.txt \
    openroad -no_init -no_splash -exit scripts/buffer_chains.tcl > "$case_dir/buffer_chains.log" 2>&1
status=$?
cat "$case_dir/buffer_chains.log"
if [ $status -eq 1 ] && grep -q "^FAIL  chains" "$case_dir/buffer_chains.log" &&
    grep -q "stacked_buffer_0 .*stacked_buffer_7" "$case_dir/stacked_chains.txt"; then
    echo "buffer_chains rejected the stacked chain as expected"
    exit 0
fi
echo "buffer_chains did not reject the stacked chain (status $status)"
exit 1
