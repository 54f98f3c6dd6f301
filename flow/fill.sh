#!/bin/sh
# ============================================================================
# fill.sh            Fill of a routed GDS in parallel parts, then merged
# ============================================================================
#
# flow/fill.sh IN.gds IN.odb WORK OUT.gds PARTS "MACROS" SLACK [TOP]
#
# Lists the nets of IN.odb on paths with less than SLACK ns of setup slack at
# the slow corner (flow/critical_nets.tcl), writes their wires and the clock
# wires (flow/protect_wires.py), fills the tiles of IN.gds in PARTS klayout
# runs side by side (flow/fill.py) and TopMetal1 in one more, and merges them
# into OUT.gds, with the metal fill as boxes in WORK/boxes.txt for
# scripts/fill_timing.py. The output is the same for any number of parts.
# Runs from the repository root.
set -eu
in_gds=$1 in_odb=$2 work=$3 out_gds=$4 parts=$5 macros=$6 slack=$7 top=${8:-hssync}
here=$(cd "$(dirname "$0")" && pwd)
rm -rf "$work" "$out_gds"
mkdir -p "$work"
CRITICAL_DB=$in_odb CRITICAL_NETS=$work/critical_nets.txt CRITICAL_SLACK=$slack \
    openroad -exit -no_init "$here/critical_nets.tcl" > "$work/critical_nets.log" 2>&1 || {
    tail -n 20 "$work/critical_nets.log"; exit 1; }
grep "^critical_nets:\|^worst slack" "$work/critical_nets.log"
PROTECT_DB=$in_odb PROTECT_NETS=$work/critical_nets.txt PROTECT_WIRES=$work/protect.txt \
    openroad -python -exit "$here/protect_wires.py" > "$work/protect.log" 2>&1 || {
    tail -n 20 "$work/protect.log"; exit 1; }
grep "^protect_wires" "$work/protect.log"
i=0
pids=
while [ $i -lt "$parts" ]; do
    klayout -b -r "$here/fill.py" -rd mode=part -rd part=$i -rd parts="$parts" \
        -rd input_gds="$in_gds" -rd output_gds="$work/part$i.gds" -rd top_cell=$top \
        -rd macros="$macros" -rd front_end=1 -rd protect="$work/protect.txt" > "$work/part$i.log" 2>&1 &
    pids="$pids $!"
    i=$((i + 1))
done
klayout -b -r "$here/fill.py" -rd mode=topmetal -rd input_gds="$in_gds" -rd output_gds="$work/topmetal.gds" \
    -rd top_cell=$top -rd protect="$work/protect.txt" > "$work/topmetal.log" 2>&1 &
pids="$pids $!"
status=0
for pid in $pids; do wait "$pid" || status=1; done
if [ $status -ne 0 ]; then
    tail -n 5 "$work"/part*.log "$work/topmetal.log"
    echo "fill.sh: a part failed"
    exit 1
fi
klayout -b -r "$here/fill.py" -rd mode=merge -rd input_gds="$in_gds" -rd output_gds="$out_gds" \
    -rd top_cell=$top -rd parts_gds="$(ls "$work"/part*.gds | tr '\n' ' ') $work/topmetal.gds" \
    -rd boxes="$work/boxes.txt" | tee "$work/merge.log"
test -s "$out_gds"
test -s "$work/boxes.txt"
