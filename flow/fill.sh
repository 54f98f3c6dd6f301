#!/bin/sh
# ============================================================================
# fill.sh            Fill of a routed GDS in parallel parts, then merged
# ============================================================================
#
# flow/fill.sh IN.gds IN.odb WORK OUT.gds PARTS "MACROS"
#
# Writes the clock wires of IN.odb (flow/clock_wires.py), fills the tiles of
# IN.gds in PARTS klayout runs side by side (flow/fill.py), and merges them
# into OUT.gds, with the metal fill as boxes in WORK/boxes.txt for
# scripts/fill_timing.py and the ECO's extraction. The output is the same for
# any number of parts.
set -eu
in_gds=$1 in_odb=$2 work=$3 out_gds=$4 parts=$5 macros=$6
here=$(cd "$(dirname "$0")" && pwd)
rm -rf "$work" "$out_gds"
mkdir -p "$work"
CLOCK_DB=$in_odb CLOCK_WIRES=$work/clock.txt \
    openroad -python -exit "$here/clock_wires.py" > "$work/clock.log" 2>&1 || {
    cat "$work/clock.log"; exit 1; }
i=0
pids=
while [ $i -lt "$parts" ]; do
    klayout -b -r "$here/fill.py" -rd mode=part -rd part=$i -rd parts="$parts" \
        -rd input_gds="$in_gds" -rd output_gds="$work/part$i.gds" -rd top_cell=hssync \
        -rd macros="$macros" -rd front_end=1 -rd clock="$work/clock.txt" > "$work/part$i.log" 2>&1 &
    pids="$pids $!"
    i=$((i + 1))
done
status=0
for pid in $pids; do wait "$pid" || status=1; done
if [ $status -ne 0 ]; then
    tail -n 5 "$work"/part*.log
    echo "fill.sh: a part failed"
    exit 1
fi
klayout -b -r "$here/fill.py" -rd mode=merge -rd input_gds="$in_gds" -rd output_gds="$out_gds" \
    -rd top_cell=hssync -rd parts_gds="$(ls "$work"/part*.gds | tr '\n' ' ')" \
    -rd boxes="$work/boxes.txt" | tee "$work/merge.log"
test -s "$out_gds"
test -s "$work/boxes.txt"
