#!/bin/sh
# ============================================================================
# bench_follow_one_win.sh            Bench on a peak following at one win
# ============================================================================

# Copies the RTL with the follow rule of the segment correlator taking a
# neighbour of the peak after one win instead of K, and expects the
# acquisition run to reject a segment start that moves before K starts in
# place (the symbol slip of channel 0 in the loss set).
set -u
case_dir=${BENCH_BUILD:-build/bench}/cases/follow_one_win
design=${SIGNOFF_OUT:-build/signoff/bench}
for file in "$design/bench/models.sv" "$design/design/probe.sv"; do
    [ -f "$file" ] || { echo "missing $file (run make bench first, or set SIGNOFF_OUT)"; exit 2; }
done
rm -rf "$case_dir"
mkdir -p "$case_dir/rtl"
cp rtl/*.v "$case_dir/rtl/"

sed -i "s/follow *= neighbour & (evaluated_wins >= wins_needed);/follow         = neighbour \& (evaluated_wins >= 4'd1);/" \
    "$case_dir/rtl/segment_correlator.v"
cmp -s rtl/segment_correlator.v "$case_dir/rtl/segment_correlator.v" && { echo "follow rule not changed"; exit 2; }
diff rtl/segment_correlator.v "$case_dir/rtl/segment_correlator.v"

# Optimization is turned off, because an -Os build of the bench takes over
# half an hour
verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
    -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --Mdir "$case_dir/obj" --cc --main --exe \
    --prefix Vbench --top-module hssync_tb -o bench --x-initial unique --x-assign unique \
    --output-groups 4 --output-split-cfuncs 1000 -Itb -I"$case_dir/rtl" -I. \
    "$design/bench/models.sv" "$case_dir"/rtl/*.v tb/hssync_tb.sv "$design/design/probe.sv" \
    --build -j "${JOBS:-4}" -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" > "$case_dir/build.log" 2>&1 \
    || { tail -20 "$case_dir/build.log"; echo "bench build failed"; exit 2; }

# The marker errors of the early moves come first, so the error limit is lifted
"$case_dir/obj/bench" +verilator+seed+1 +test=acquisition +period_ns=8.333 +error_limit=100000 \
    > "$case_dir/run.log" 2>&1
grep "^ERROR" "$case_dir/run.log" | grep -v "expected first" | head -20
tail -1 "$case_dir/run.log"
if grep -q "^ERROR .*segment start moved by one symbol after [0-2] starts in place, K is 3" "$case_dir/run.log"; then
    echo "bench rejected the follow at one win as expected"
    exit 0
fi
echo "bench did not reject the follow at one win"
exit 1
