#!/bin/sh
# ============================================================================
# setup_margin_below_target.sh  Setup margin check on a missed target
# ============================================================================

# The routed design must fail scripts/setup_margin.tcl against a target of
# 10 ns, which no path of an 8.333 ns clock meets, and the script must fail
# when the parasitics it is given do not exist.
set -u
flow=${FLOW_BUILD:-build/flow}
database=$flow/results/ihp-sg13g2/hssync/eco/6_final.odb
spef=${SIGNOFF_OUT:-build/signoff/full}/parasitics/slow_1p08V_125C.spef
case_dir=build/cases/setup_margin_below_target
rm -rf "$case_dir"
mkdir -p "$case_dir"
for file in "$database" "$spef"; do
    if [ ! -s "$file" ]; then
        echo "no $file: run make signoff first"
        exit 2
    fi
done

run() {
    MARGIN_DB=$database MARGIN_TARGET=$1 MARGIN_REQUIRE=1 MARGIN_PARASITICS=$2 MARGIN_PATHS=2 \
        MARGIN_REPORT=$case_dir/report.txt \
        openroad -no_init -no_splash -threads 4 -exit scripts/setup_margin.tcl > "$case_dir/$3.log" 2>&1
}

run 10 "$spef" target
status=$?
grep "^setup_margin:" "$case_dir/target.log"
if [ $status -eq 0 ] || ! grep -q "^setup_margin: FAIL" "$case_dir/target.log"; then
    echo "setup_margin passed a 10 ns target (status $status)"
    exit 1
fi

run 0.25 "$case_dir/missing.spef" missing
status=$?
grep "^setup_margin:" "$case_dir/missing.log"
if [ $status -eq 0 ] || ! grep -q "^setup_margin: no parasitics" "$case_dir/missing.log"; then
    echo "setup_margin ran without parasitics (status $status)"
    exit 1
fi
echo "setup_margin_below_target: the check failed on both bad inputs"
