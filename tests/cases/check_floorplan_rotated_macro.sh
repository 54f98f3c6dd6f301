#!/bin/sh
# ============================================================================
# check_floorplan_rotated_macro.sh   Floorplan check on one rotated SRAM
# ============================================================================

# Writes the placed design as DEF with the first mirrored (FS) SRAM turned
# to N, and expects scripts/check_floorplan.tcl to reject that macro row.
set -u
build=${FLOW_BUILD:-build/flow}
results=$build/results/ihp-sg13g2/hssync/${FLOW_VARIANT:-base}
case_dir=$build/cases
mkdir -p "$case_dir"

echo "read_db $results/3_place.odb
write_def $case_dir/placed.def" > "$case_dir/write_def.tcl"
openroad -no_init -no_splash -exit "$case_dir/write_def.tcl" > "$case_dir/write_def.log" 2>&1 || exit 2

awk '!done && /RM_IHPSG13_1P_512x32_c2_bm_bist/ && / FS ;/ { sub(/ FS ;/, " N ;"); done = 1 } { print }' \
    "$case_dir/placed.def" > "$case_dir/rotated.def"
cmp -s "$case_dir/placed.def" "$case_dir/rotated.def" && { echo "no SRAM was rotated"; exit 2; }

CHECK_PLACED=$case_dir/rotated.def CHECK_FLOORPLAN=$results/2_floorplan.odb CHECK_CONFIG=flow/config.mk \
    openroad -no_init -no_splash -exit scripts/check_floorplan.tcl > "$case_dir/check.log" 2>&1
status=$?
cat "$case_dir/check.log"
if [ $status -eq 1 ] && grep -q "^FAIL  macros_south .* is R0" "$case_dir/check.log"; then
    echo "check_floorplan rejected the rotated SRAM as expected"
    exit 0
fi
echo "check_floorplan did not reject the rotated SRAM (status $status)"
exit 1
