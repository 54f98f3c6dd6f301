#!/bin/sh
# ============================================================================
# bench_settling_cut.sh              Bench on a one-segment lock settling
# ============================================================================

# Copies the RTL with the settling count of the segment correlator cut from
# 18 segments to one, and expects the reset_sample run to reject the segment
# starts that the early lock marks after the broadcast reset.
set -u
case_dir=${BENCH_BUILD:-build/bench}/cases/settling_cut
design=${SIGNOFF_OUT:-build/signoff/bench}
for file in "$design/bench/models.sv" "$design/design/probe.sv"; do
    [ -f "$file" ] || { echo "missing $file (run make bench first, or set SIGNOFF_OUT)"; exit 2; }
done
rm -rf "$case_dir"
mkdir -p "$case_dir/rtl"
cp rtl/*.v "$case_dir/rtl/"

sed -i "s/SETTLE_LAST *= 5'd18;/SETTLE_LAST   = 5'd1;/" "$case_dir/rtl/segment_correlator.v"
cmp -s rtl/segment_correlator.v "$case_dir/rtl/segment_correlator.v" && { echo "settling count not changed"; exit 2; }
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

# The symbol errors of the early locks come first, so the error limit is lifted
"$case_dir/obj/bench" +verilator+seed+1 +test=reset_sample +period_ns=8.333 +error_limit=100000 \
    > "$case_dir/run.log" 2>&1
grep "^ERROR" "$case_dir/run.log" | grep -v "expected first" | head -20
tail -1 "$case_dir/run.log"
if grep -q "^ERROR .*segment start [0-9]* symbols after the release, where the settling and K = 3 wins end at 18304" "$case_dir/run.log"; then
    echo "bench rejected the one-segment settling as expected"
    exit 0
fi
echo "bench did not reject the one-segment settling"
exit 1
