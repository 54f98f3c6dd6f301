#!/bin/sh
# ============================================================================
# check_hold_buffers_excess.sh       Hold buffer check over its area limit
# ============================================================================

# Adds unplaced holdN buffers to a copy of the global-route database until
# they pass 8% of the cell area, and expects scripts/check_hold_buffers.tcl
# to reject the copy.
set -u
build=${FLOW_BUILD:-build/flow}
results=$build/results/ihp-sg13g2/hssync/${FLOW_VARIANT:-base}
case_dir=$build/cases
mkdir -p "$case_dir"

echo "read_db $results/5_1_grt.odb
set block [ord::get_db_block]
set master [[ord::get_db] findMaster sg13g2_buf_16]
for {set index 0} {\$index < 2000} {incr index} {
    odb::dbInst_create \$block \$master hold[expr {900000 + \$index}]
}
write_db $case_dir/excess_hold.odb" > "$case_dir/excess_hold.tcl"
openroad -no_init -no_splash -exit "$case_dir/excess_hold.tcl" > "$case_dir/excess_hold.log" 2>&1 || exit 2

CHECK_DB=$case_dir/excess_hold.odb openroad -no_init -no_splash -exit scripts/check_hold_buffers.tcl \
    > "$case_dir/hold_buffers.log" 2>&1
status=$?
cat "$case_dir/hold_buffers.log"
if [ $status -eq 1 ] && grep -q "^FAIL  hold share" "$case_dir/hold_buffers.log"; then
    echo "check_hold_buffers rejected the excess hold buffers as expected"
    exit 0
fi
echo "check_hold_buffers did not reject the excess hold buffers (status $status)"
exit 1
