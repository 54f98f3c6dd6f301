#!/bin/sh
# ============================================================================
# scan_shift_hssync8_cut_ring_chain.sh   Scan shift of hssync8, last chain cut
# ============================================================================

# Copies an hssync8 netlist with the scan input of the first flip-flop of
# chain 15 (clk_ring, the last of the 16 chains) tied to 0, and expects
# scripts/scan_shift.py to reject chain 15 in the trace and in simulation.
# NETLIST defaults to the final netlist of hssync8.
set -u
netlist=${NETLIST:-build/flow/results/ihp-sg13g2/hssync8/eco/6_final.v}
case_dir=${DFT_BUILD:-build/dft}/cases/hssync8_cut_ring_chain
rm -rf "$case_dir"
mkdir -p "$case_dir"
[ -f "$netlist" ] || { echo "$netlist is missing"; exit 2; }

# The first flip-flop is found forward from scan_in[15] through buffers.
python3 - "$netlist" "$case_dir/cut.v" <<'EOF' || exit 2
import re, sys
text = open(sys.argv[1]).read()
cells = list(re.finditer(r"^\s*(sg13g2_\w+)\s+(\S+)\s*\((.*?)\);", text, re.M | re.S))
loads = {}
for cell in cells:
    for pin in re.finditer(r"\.(\w+)\(([^()]*?)\s*\)", cell[3]):
        loads.setdefault(pin[2].strip(), []).append((cell, pin))
nets, seen = ["scan_in[15]"], set()
while nets:
    net = nets.pop(0)
    if net in seen:
        continue
    seen.add(net)
    for cell, pin in loads.get(net, []):
        if pin[1] == "SCD":
            start = cell.start(3) + pin.start(2)
            end = cell.start(3) + pin.end(2)
            print(f"cut: SCD of {cell[2]} taken from {net}, now 1'b0")
            open(sys.argv[2], "w").write(text[:start] + "1'b0" + text[end:])
            sys.exit(0)
        if re.fullmatch(r"sg13g2_(buf_\d+|dlygate4sd\d_1)", cell[1]) and pin[1] == "A":
            output = re.search(r"\.X\(([^()]*?)\s*\)", cell[3])
            if output:
                nets.append(output[1].strip())
sys.exit("no scan flip-flop found from scan_in[15]")
EOF

python3 scripts/scan_shift.py "$case_dir/cut.v" --build "$case_dir/run" > "$case_dir/check.log" 2>&1
status=$?
cat "$case_dir/check.log"
if [ $status -eq 1 ] && grep -q "^SCAN-SHIFT FAIL" "$case_dir/check.log" \
    && grep -q "^scan-shift: chain 15  clk_ring .* FAIL" "$case_dir/check.log" \
    && grep -q "^scan-shift: trace: chain 15: .* is tied to 1'b0" "$case_dir/check.log"; then
    echo "scan_shift rejected the cut clk_ring chain of hssync8 as expected"
    exit 0
fi
echo "scan_shift did not reject the cut clk_ring chain of hssync8 (status $status)"
exit 1
