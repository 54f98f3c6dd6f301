#!/bin/sh
# ============================================================================
# bench_settled_integral_floor.sh    Gain edge bench on a settled integral of 1
# ============================================================================

# Copies the RTL with the settled acquisition frequency shift of the carrier
# loop at 1 instead of 0 where CARRIER_ACQ field I is 0, and expects the
# gain_floor run of the gain edge bench to reject the symbols and the final
# CHAN_FREQ that follow.
set -u
case_dir=${BENCH_BUILD:-build/bench}/cases/settled_integral_floor
design=${SIGNOFF_OUT:-build/signoff/hssync/bench}
for file in "$design/bench/models.sv" "$design/design/probe.sv"; do
    [ -f "$file" ] || { echo "missing $file (run make bench first, or set SIGNOFF_OUT)"; exit 2; }
done
rm -rf "$case_dir"
mkdir -p "$case_dir/rtl"
cp rtl/*.v "$case_dir/rtl/"

sed -i "s/(carrier_acq\[7:4\] == 4'd0) ? 4'd0 : carrier_acq\[7:4\] - 4'd1;/(carrier_acq[7:4] == 4'd0) ? 4'd1 : carrier_acq[7:4] - 4'd1;/" \
    "$case_dir/rtl/carrier_loop.v"
cmp -s rtl/carrier_loop.v "$case_dir/rtl/carrier_loop.v" && { echo "settled integral shift not changed"; exit 2; }
diff rtl/carrier_loop.v "$case_dir/rtl/carrier_loop.v"

verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
    -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --Mdir "$case_dir/obj" --cc --main --exe \
    --prefix Vbench --top-module gain_edges_tb -o bench --x-initial unique --x-assign unique \
    --output-groups 4 --output-split-cfuncs 1000 -Itb -I"$case_dir/rtl" -I. \
    "$design/bench/models.sv" "$case_dir"/rtl/*.v tb/gain_edges_tb.sv "$design/design/probe.sv" \
    --build -j "${JOBS:-4}" -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" > "$case_dir/build.log" 2>&1 \
    || { tail -20 "$case_dir/build.log"; echo "bench build failed"; exit 2; }

# The error limit is lifted, so that the final status is read as well
"$case_dir/obj/bench" +verilator+seed+1 +test=gain_floor +period_ns=8.333 +error_limit=100000 \
    > "$case_dir/run.log" 2>&1
grep "^ERROR" "$case_dir/run.log" | head -4
grep "^ERROR .*frequency" "$case_dir/run.log"
tail -1 "$case_dir/run.log"
if grep -q "^BENCH FAIL" "$case_dir/run.log" \
   && grep -q "^ERROR .*channel [0-3] symbol [0-9]*: first" "$case_dir/run.log" \
   && grep -q "^ERROR .*gain_floor channel [0-3] frequency: register 1[89a-b] reads" "$case_dir/run.log"; then
    echo "bench rejected the settled integral shift of 1 as expected"
    exit 0
fi
echo "bench did not reject the settled integral shift of 1"
exit 1
