#!/bin/sh
# ============================================================================
# four_state_hssync8_one_engine.sh   Four-state check of hssync8 on one engine
# ============================================================================

# Copies the RTL with hssync8 building its hssync with one engine, and
# expects scripts/four_state.py --level hssync8 to fail on the silent
# engine 1, whose symbol outputs then go unchecked.
set -u
case_dir=${DFT_BUILD:-build/dft}/cases/hssync8_one_engine
rm -rf "$case_dir"
mkdir -p "$case_dir/rtl/hssync8"
cp rtl/*.v "$case_dir/rtl/"
cp rtl/hssync8/*.v "$case_dir/rtl/hssync8/"

sed -i 's/^\( *\.ENGINES *\)(2)/\1(1)/' "$case_dir/rtl/hssync8/hssync8.v"
cmp -s rtl/hssync8/hssync8.v "$case_dir/rtl/hssync8/hssync8.v" && { echo "the engine count was not changed"; exit 2; }
diff rtl/hssync8/hssync8.v "$case_dir/rtl/hssync8/hssync8.v"

python3 scripts/four_state.py --level hssync8 --rtl "$case_dir/rtl" --build "$case_dir/run" > "$case_dir/check.log" 2>&1
status=$?
cat "$case_dir/check.log"
if [ $status -eq 1 ] && grep -q "^FOUR-STATE FAIL .*no symbol of engine 1" "$case_dir/check.log"; then
    echo "four_state rejected hssync8 with one engine as expected"
    exit 0
fi
echo "four_state did not reject hssync8 with one engine (status $status)"
exit 1
