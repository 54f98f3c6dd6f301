#!/bin/sh
# ============================================================================
# fill_timing_no_keepout.sh     Timing with a fill that spares no critical net
# ============================================================================

# Fills the ECO's GDS again with no setup-critical net (flow/fill.sh with a
# slack bound of 0 ns, so that only the clock wires keep the wider space) and
# expects make fill-timing to fail at the slow corner, where the fill beside
# the critical paths takes more than their setup slack. A copy of the fill
# boxes with one line cut short must fail as unparsed.
set -u
flow=${FLOW_BUILD:-build/flow}
results=$flow/results/ihp-sg13g2/hssync/eco
case_dir=build/cases/fill_timing_no_keepout
rm -rf "$case_dir"
mkdir -p "$case_dir"
for file in "$results/6_final.gds" "$results/6_final.odb"; do
    if [ ! -s "$file" ]; then
        echo "no $file: run make eco first"
        exit 2
    fi
done
macros=$(sed -n 's/^SRAM_NAME *= *//p' flow/config.mk)
if ! flow/fill.sh "$results/6_final.gds" "$results/6_final.odb" "$case_dir/fill" "$case_dir/filled.gds" \
    8 "$macros" 0.0 > "$case_dir/fill.log" 2>&1; then
    tail -n 20 "$case_dir/fill.log"
    echo "the fill without critical nets did not run"
    exit 2
fi
grep "^critical_nets:" "$case_dir/fill.log"

python3 scripts/fill_timing.py "$results/6_final.odb" "$case_dir/fill/boxes.txt" "$case_dir/timing" \
    > "$case_dir/timing.log" 2>&1
status=$?
cat "$case_dir/timing.log"
if [ $status -eq 0 ] || ! grep -q "^fill_timing: FAIL" "$case_dir/timing.log" \
    || ! grep -Eq "^func +slow_1p08V_125C +setup +-" "$case_dir/timing.log"; then
    echo "fill-timing did not reject the fill without critical nets (status $status)"
    exit 1
fi

{ head -n 10 "$case_dir/fill/boxes.txt"; echo "Metal2 1000 2000 3000"; } > "$case_dir/cut_boxes.txt"
python3 scripts/fill_timing.py "$results/6_final.odb" "$case_dir/cut_boxes.txt" "$case_dir/cut" \
    > "$case_dir/cut.log" 2>&1
status=$?
if [ $status -eq 0 ] || ! grep -q "unparsed line" "$case_dir/cut/extract.log"; then
    echo "fill-timing did not reject a cut line of fill boxes (status $status)"
    exit 1
fi
echo "fill-timing rejected the fill without critical nets and the cut line, as expected"
exit 0
