#!/bin/sh
# ============================================================================
# four_state_lost_reset.sh           Four-state check on a lost valid reset
# ============================================================================

# Copies the RTL with the reset of the equalizer port's out_valid removed,
# and expects scripts/four_state.py to stop on eq_sym_valid[0].
set -u
case_dir=${DFT_BUILD:-build/dft}/cases/lost_reset
rm -rf "$case_dir"
mkdir -p "$case_dir/rtl"
cp rtl/*.v "$case_dir/rtl/"

sed -i "0,/^ *out_valid *<= 1'b0;/{//d}" "$case_dir/rtl/eq_port.v"
cmp -s rtl/eq_port.v "$case_dir/rtl/eq_port.v" && { echo "no reset line was removed"; exit 2; }
diff rtl/eq_port.v "$case_dir/rtl/eq_port.v"

python3 scripts/four_state.py --rtl "$case_dir/rtl" --build "$case_dir/run" > "$case_dir/check.log" 2>&1
status=$?
cat "$case_dir/check.log"
if [ $status -eq 1 ] && grep -q "^FOUR-STATE FAIL .*eq_sym_valid\[0\] = x" "$case_dir/check.log"; then
    echo "four_state rejected the lost out_valid reset as expected"
    exit 0
fi
echo "four_state did not reject the lost out_valid reset (status $status)"
exit 1
