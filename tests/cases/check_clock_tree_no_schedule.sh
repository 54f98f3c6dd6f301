#!/bin/sh
# ============================================================================
# check_clock_tree_no_schedule.sh    Clock tree check on the placed database
# ============================================================================

# The placed database has no clock tree and no scheduled offsets, so
# scripts/check_clock_tree.tcl must reject the SRAM offsets.
set -u
build=${FLOW_BUILD:-build/flow}
case_dir=$build/cases
mkdir -p "$case_dir"

make --no-print-directory check-clocks CHECK_STAGE=3_place > "$case_dir/clock_tree.log" 2>&1
status=$?
grep -E "^(PASS|FAIL|INFO)" "$case_dir/clock_tree.log"
if [ $status -ne 0 ] && grep -q "^FAIL  offset sram_clock slow" "$case_dir/clock_tree.log"; then
    echo "check_clock_tree rejected the unscheduled SRAM clock pins as expected"
    exit 0
fi
echo "check_clock_tree did not reject the placed database (status $status)"
exit 1
