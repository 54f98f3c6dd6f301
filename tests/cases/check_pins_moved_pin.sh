#!/bin/sh
# ============================================================================
# check_pins_moved_pin.sh      Pin comparison on a LEF with one pin moved
# ============================================================================

# Widens the clk_core pin of a copy of the hand-off LEF by 0.2 um and
# expects 'make check-pins' to reject it against the reference database (the
# first argument), after checking that the unchanged LEF passes. A missing
# reference and a LEF line that the reader does not know must be rejected.
set -u
ref=${1:-}
lef=${HANDOFF:-build/handoff}/hssync.lef
case_dir=build/cases/check_pins
mkdir -p "$case_dir"
if [ -z "$ref" ] || [ ! -r "$ref" ] || [ ! -r "$lef" ]; then
    echo "usage: check_pins_moved_pin.sh REFERENCE.odb (with the hand-off LEF in $lef)"
    exit 1
fi

if ! make -s check-pins PINS_REF="$ref" PINS_OUT="$case_dir/same" > "$case_dir/same.log" 2>&1; then
    cat "$case_dir/same.log"; echo "the unchanged LEF was rejected"; exit 1
fi
if make -s check-pins PINS_REF= PINS_OUT="$case_dir/none" > "$case_dir/none.log" 2>&1; then
    echo "a missing reference was not rejected"; exit 1
fi
awk '/^  PIN clk_core$/ {p=1} p && $1 == "RECT" && !done {$4=sprintf("%.2f", $4+0.2); done=1} /END clk_core/ {p=0} {print}' \
    "$lef" > "$case_dir/moved.lef"
if cmp -s "$lef" "$case_dir/moved.lef"; then
    echo "the pin was not moved in the copy"; exit 1
fi
if make -s check-pins PINS_REF="$ref" PINS_LEF="$case_dir/moved.lef" PINS_OUT="$case_dir/moved" \
        > "$case_dir/moved.log" 2>&1; then
    echo "a moved pin was not rejected"; exit 1
fi
sed 's/^    USE SIGNAL ;/    USE SIGNAL ;\n    ANTENNAGATEAREA 1 ;/' "$lef" > "$case_dir/unknown.lef"
if python3 scripts/lef_pins.py "$case_dir/unknown.lef" > /dev/null 2>&1; then
    echo "an unread LEF line was not rejected"; exit 1
fi
grep -h "^[<>]" "$case_dir/moved.log"
echo "check-pins rejected the moved pin, the missing reference and the unread line"
