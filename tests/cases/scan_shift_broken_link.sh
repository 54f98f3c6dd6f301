#!/bin/sh
# ============================================================================
# scan_shift_broken_link.sh          Scan shift on a chain with one cut link
# ============================================================================

# Copies a netlist with the scan input of one flip-flop tied to 0 where it
# took the previous flop's output, and expects scripts/scan_shift.py to see
# the pattern lost in simulation. NETLIST defaults to the final netlist.
set -u
netlist=${NETLIST:-build/flow/results/ihp-sg13g2/hssync/${FLOW_VARIANT:-base}/6_final.v}
case_dir=${DFT_BUILD:-build/dft}/cases/broken_link
rm -rf "$case_dir"
mkdir -p "$case_dir"
[ -f "$netlist" ] || { echo "$netlist is missing"; exit 2; }

# The link cut is the first one in file order whose SCD net is the Q net of
# another flip-flop, so it lies inside a chain.
python3 - "$netlist" "$case_dir/broken.v" <<'EOF' || exit 2
import re, sys
text = open(sys.argv[1]).read()
flops = list(re.finditer(r"^\s*sg13g2_s?df\w+\s+(\S+)\s*\((.*?)\);", text, re.M | re.S))
q_nets = {re.search(r"\.Q\(([^()]*?)\s*\)", flop[2])[1]: flop[1] for flop in flops if ".Q(" in flop[2]}
for flop in flops:
    scd = re.search(r"\.SCD\(([^()]*?)\s*\)", flop[2])
    if scd and scd[1] in q_nets and q_nets[scd[1]] != flop[1]:
        start = flop.start(2) + scd.start(1)
        end = flop.start(2) + scd.end(1)
        print(f"cut: SCD of {flop[1]} taken from {scd[1]} ({q_nets[scd[1]]}), now 1'b0")
        open(sys.argv[2], "w").write(text[:start] + "1'b0" + text[end:])
        break
else:
    sys.exit("no chain link found")
EOF

python3 scripts/scan_shift.py "$case_dir/broken.v" --build "$case_dir/run" > "$case_dir/check.log" 2>&1
status=$?
cat "$case_dir/check.log"
if [ $status -eq 1 ] && grep -q "^SCAN-SHIFT FAIL" "$case_dir/check.log"; then
    echo "scan_shift rejected the cut chain link in simulation as expected"
    exit 0
fi
echo "scan_shift did not reject the cut chain link in simulation (status $status)"
exit 1
