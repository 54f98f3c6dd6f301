#!/usr/bin/env python3
# ============================================================================
# scan_shift.py                Scan chain trace and shift simulation
# ============================================================================

import argparse
import os
import re
import subprocess
import sys
import time
from pathlib import Path

root = Path(__file__).resolve().parent.parent

parser = argparse.ArgumentParser(description="Trace the scan chains of a netlist and shift through them in Icarus.")
parser.add_argument("netlist", nargs="?", default=str(root / "build/flow/results/ihp-sg13g2/hssync/base/6_final.v"))
parser.add_argument("--build", help="own build folder (build/dft/scan_shift, for hssync8 build/dft/hssync8/scan_shift)")
parser.add_argument("--pattern", type=int, default=128, help="bits checked at each scan output")
args = parser.parse_args()

CHAIN_LIMIT = 1000

# Bench and chain count of each level
BENCHES = {"hssync": ("tb/scan_shift_tb.sv", 12), "hssync8": ("tb/hssync8/scan_shift_tb.sv", 16)}


def error(message):
    print(f"SCAN-SHIFT ERROR: {message}")
    sys.exit(2)


# A window of 16 bits or more of the bench's sequence never recurs
if args.pattern < 16:
    error("the pattern needs at least 16 bits")


# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------

pdk = os.environ.get("PDK_ROOT", "")
cells = Path(pdk, "ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog")
sram = Path(pdk, "ihp-sg13g2/libs.ref/sg13g2_sram/verilog")
models = [cells / "sg13g2_stdcell.v", cells / "sg13g2_udp.v",
          sram / "RM_IHPSG13_1P_512x32_c2_bm_bist.v", sram / "RM_IHPSG13_1P_core_behavioral_bm_bist.v"]
netlist = Path(args.netlist)
for path in [netlist, *models]:
    if not path.is_file():
        error(f"{path} is missing")

# Port lists and directions, from the models the simulation uses
ports, outputs = {}, {}
for path in models[:1] + models[2:3]:
    text = re.sub(r"//.*", "", path.read_text(errors="replace"))
    for name, header, body in re.findall(r"^\s*module\s+(\w+)\s*\(([^)]*)\)\s*;(.*?)\bendmodule", text, re.M | re.S):
        ports[name] = [port.strip() for port in header.split(",") if port.strip()]
        outputs[name] = set()
        for declaration in re.findall(r"\boutput\b([^;]*);", body):
            declaration = re.sub(r"\[[^\]]*\]", "", declaration)
            outputs[name] |= {word.strip() for word in declaration.split(",") if word.strip()}

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

token_pattern = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\[\d+(?::\d+)?\]|[(){},;.=:\[\]]")
text = re.sub(r"/\*.*?\*/", "", re.sub(r"//[^\n]*", "", netlist.read_text(errors="replace")), flags=re.S)
tokens = token_pattern.findall(text)

widths = {}          # vector name: (msb, lsb)
port_direction = {}  # bit name: input or output
instances = {}       # name: (cell, {pin: [bits]})
aliases = []         # assign pairs


def bits_of(name, select=None):
    if select:
        numbers = [int(value) for value in select[1:-1].split(":")]
        msb, lsb = numbers[0], numbers[-1]
    elif name in widths:
        msb, lsb = widths[name]
    else:
        return [name]
    step = -1 if msb >= lsb else 1
    return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


def expression(position):
    """Bits of one connection, most significant first, and the next position."""
    word = tokens[position]
    if word == "{":
        bits, position = [], position + 1
        while tokens[position] != "}":
            part, position = expression(position)
            bits += part
            if tokens[position] == ",":
                position += 1
        return bits, position + 1
    if re.match(r"\d+'", word):
        base = {"b": 2, "h": 16, "d": 10}[word.split("'")[1][0].lower()]
        size = int(word.split("'")[0])
        digits = word.split("'")[1][1:].replace("_", "")
        value = format(int(digits, base), f"0{size}b") if re.fullmatch(r"[0-9a-fA-F]+", digits) else "x" * size
        return [f"1'b{bit}" for bit in value], position + 1
    if position + 1 < len(tokens) and tokens[position + 1].startswith("[") and len(tokens[position + 1]) > 1:
        return bits_of(word, tokens[position + 1]), position + 2
    return bits_of(word), position + 1


if "module" not in tokens:
    error(f"no module in {netlist}")
position = tokens.index("module")
top = tokens[position + 1]
if top not in BENCHES:
    error(f"no scan shift bench for module {top}")
bench = root / BENCHES[top][0]
if not bench.is_file():
    error(f"{bench} is missing")
while tokens[position] != ";":
    position += 1
position += 1
while position < len(tokens) and tokens[position] != "endmodule":
    word = tokens[position]
    end = tokens.index(";", position)
    if word in ("input", "output", "inout", "wire"):
        select = tokens[position + 1] if tokens[position + 1].startswith("[") and len(tokens[position + 1]) > 1 else None
        names = [name for name in tokens[position + (2 if select else 1):end] if name != ","]
        for name in names:
            if select:
                numbers = [int(value) for value in select[1:-1].split(":")]
                widths[name] = (numbers[0], numbers[-1])
            if word != "wire":
                for bit in bits_of(name):
                    port_direction[bit] = word
    elif word == "assign":
        left, after = expression(position + 1)
        right, _ = expression(after + 1)
        aliases += list(zip(left, right))
    else:
        cell, name, pins = word, tokens[position + 1], {}
        cursor = position + 3
        while cursor < end - 1:
            if tokens[cursor] == ".":
                pin = tokens[cursor + 1]
                if tokens[cursor + 3] == ")":
                    pins[pin], cursor = [], cursor + 4
                else:
                    pins[pin], cursor = expression(cursor + 3)
                    cursor += 1
            else:
                cursor += 1
        instances[name] = (cell, pins)
    position = end + 1

if not instances:
    error(f"no instance found in {netlist}")

# The last three chains shift on clk_sample, clk_sample and clk_ring, the
# others on clk_core.
CHAINS = BENCHES[top][1]
if widths.get("scan_in") != (CHAINS - 1, 0) or widths.get("scan_out") != (CHAINS - 1, 0):
    error(f"{top} needs scan_in and scan_out of {CHAINS} bits")
CHAIN_CLOCKS = ["clk_core"] * (CHAINS - 3) + ["clk_sample"] * 2 + ["clk_ring"]

# One name for every bit joined by an assign
parent = {}


def find(bit):
    while parent.get(bit, bit) != bit:
        bit = parent[bit]
    return bit


for left, right in aliases:
    parent[find(left)] = find(right)

drivers, unknown_cells = {}, set()
for bit, direction in port_direction.items():
    if direction == "input":
        drivers.setdefault(find(bit), []).append(("port", bit, None))
for name, (cell, pins) in instances.items():
    if cell not in ports:
        unknown_cells.add(cell)
        continue
    for pin, bits in pins.items():
        if pin in outputs[cell]:
            for bit in bits:
                drivers.setdefault(find(bit), []).append(("cell", name, pin))
if unknown_cells:
    error(f"cells without a model: {', '.join(sorted(unknown_cells))}")


def driver(bit):
    found = drivers.get(find(bit), [])
    if len(found) > 1:
        return ("many", ", ".join(f"{kind} {name}" for kind, name, _ in found), None)
    return found[0] if found else ("none", bit, None)


def pin_bit(name, pin):
    bits = instances[name][1].get(pin, [])
    return bits[0] if len(bits) == 1 else None


def through(cell):
    """Data through a buffer (0) or an inverter (1), or None."""
    if re.fullmatch(r"sg13g2_(buf_\d+|dlygate4sd\d_1)", cell):
        return 0
    if re.fullmatch(r"sg13g2_inv_\d+", cell):
        return 1
    return None


# ----------------------------------------------------------------------------
# Clock port of a flip-flop
# ----------------------------------------------------------------------------

def clock_port(name):
    bit, seen = pin_bit(name, "CLK"), set()
    while bit and bit not in seen:
        seen.add(bit)
        kind, source, pin = driver(bit)
        if kind == "port":
            return source
        if kind != "cell":
            return f"({kind})"
        cell = instances[source][0]
        if through(cell) is not None:
            bit = pin_bit(source, "A")
        elif re.fullmatch(r"sg13g2_s?lgcp_\d+", cell):
            bit = pin_bit(source, "CLK")
        else:
            return f"({cell})"
    return "(loop)"


# ----------------------------------------------------------------------------
# Chains, traced back from each scan output
# ----------------------------------------------------------------------------

# From scan_out[k] every driver is followed back through buffers and
# inverters, and from each scan flip-flop's Q to its SCD, until scan_in[k].
scan_flops = {name for name, (cell, pins) in instances.items() if "SCD" in ports[cell]}
chains, problems, on_chain = [], [], {}
for index in range(CHAINS):
    bit, flops, inversions, seen, problem = f"scan_out[{index}]", [], 0, set(), None
    while True:
        if bit is None or bit in seen:
            problem = "the trace loops or meets a bus pin"
            break
        seen.add(bit)
        if bit.startswith("1'b"):
            problem = f"{flops[-1] if flops else 'the scan output'} is tied to {bit}"
            break
        kind, source, pin = driver(bit)
        if kind == "port":
            if source != f"scan_in[{index}]":
                problem = f"the chain starts at port {source}"
            break
        if kind != "cell":
            problem = f"net {bit} has {'no driver' if kind == 'none' else 'several drivers: ' + source}"
            break
        cell = instances[source][0]
        if through(cell) is not None:
            inversions += through(cell)
            bit = pin_bit(source, "A")
        elif source in scan_flops and pin in ("Q", "Q_N"):
            inversions += pin == "Q_N"
            flops.append(source)
            bit = pin_bit(source, "SCD")
        else:
            problem = f"{source} ({cell}, pin {pin}) drives the chain"
            break
    flops.reverse()
    clocks = sorted({clock_port(name) for name in flops})
    if problem is None and inversions % 2:
        problem = "the chain inverts"
    if problem is None and len(flops) > CHAIN_LIMIT:
        problem = f"{len(flops)} flip-flops, over {CHAIN_LIMIT}"
    if problem is None and clocks != [CHAIN_CLOCKS[index]]:
        problem = f"clocked from {', '.join(clocks)}, not {CHAIN_CLOCKS[index]}"
    for name in flops:
        if name in on_chain:
            problem = problem or f"{name} is also on chain {on_chain[name]}"
        on_chain[name] = index
    chains.append((len(flops), clocks, problem))
    if problem:
        problems.append(f"chain {index}: {problem}")

off_chain = sorted(scan_flops - on_chain.keys())
if off_chain:
    problems.append(f"{len(off_chain)} scan flip-flops on no chain, first {off_chain[0]}")

print(f"scan-shift: {netlist}")
print(f"scan-shift: {len(instances)} instances, {len(scan_flops)} scan flip-flops")
print("scan-shift: trace from the netlist")
print("    chain  clock        flops  trace")
for index, (count, clocks, problem) in enumerate(chains):
    print(f"    {index:5d}  {','.join(clocks) or '-':<11s}  {count:5d}  {problem or 'scan_in to scan_out'}")
if off_chain:
    print(f"    {len(off_chain)} scan flip-flops on no chain, first {off_chain[0]}")

# ----------------------------------------------------------------------------
# Simulation netlist
# ----------------------------------------------------------------------------

# Every flip-flop gets a 100 ps clock-to-Q delay through a wrapper. With the
# kit's zero-delay models a flop behind more clock buffers would otherwise
# take its neighbour's new value at the same edge.
build = Path(args.build or root / ("build/dft" if top == "hssync" else f"build/dft/{top}") / "scan_shift").resolve()
build.mkdir(parents=True, exist_ok=True)
flop_cells = sorted({cell for cell, pins in instances.values() if re.fullmatch(r"sg13g2_s?df\w+", cell)})
wrappers = ["`timescale 1ns/10ps"]
for cell in flop_cells:
    names = ports[cell]
    inside = [f"{name}_cell" if name in outputs[cell] else name for name in names]
    wrappers += [f"module dft_{cell} ({', '.join(names)});",
                 *(f"  output {name};" for name in names if name in outputs[cell]),
                 *(f"  input {name};" for name in names if name not in outputs[cell]),
                 *(f"  wire {name}_cell;" for name in names if name in outputs[cell]),
                 f"  {cell} model ({', '.join(f'.{name}({wire})' for name, wire in zip(names, inside))});",
                 *(f"  assign #0.1 {name} = {name}_cell;" for name in names if name in outputs[cell]),
                 "endmodule"]
(build / "flop_wrappers.v").write_text("\n".join(wrappers) + "\n")

flop_start = re.compile(r"^(\s*)(" + "|".join(map(re.escape, flop_cells)) + r")(\s)", re.M) if flop_cells else None
copy = netlist.read_text(errors="replace")
if flop_start:
    copy = flop_start.sub(r"\1dft_\2\3", copy)
(build / "netlist.v").write_text(copy)

# ----------------------------------------------------------------------------
# Build and run
# ----------------------------------------------------------------------------

started = time.time()
try:
    version = subprocess.run(["iverilog", "-V"], capture_output=True, text=True).stdout.splitlines()[0]
except (OSError, IndexError):
    error("iverilog is missing")
print(f"scan-shift: {version}")
program = build / "scan_shift.vvp"
command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-s", "scan_shift_tb", "-o", str(program),
           str(bench), str(build / "netlist.v"), str(build / "flop_wrappers.v"), *map(str, models)]
try:
    done = subprocess.run(command, capture_output=True, text=True, timeout=600)
except (OSError, subprocess.TimeoutExpired) as problem:
    error(f"iverilog did not run: {problem}")
messages = [line for line in (done.stdout + done.stderr).splitlines() if "sorry: ifnone" not in line]
(build / "build.log").write_text("\n".join(messages) + "\n")
if done.returncode != 0:
    print("\n".join(messages[:20]))
    error(f"iverilog failed, see {build / 'build.log'}")
built = time.time()

lengths = [f"+length{index}={count}" for index, (count, _, _) in enumerate(chains)]
try:
    done = subprocess.run(["vvp", "-n", str(program), f"+pattern={args.pattern}", *lengths],
                          capture_output=True, text=True, timeout=900, cwd=build)
except (OSError, subprocess.TimeoutExpired) as problem:
    error(f"vvp did not finish: {problem}")
output = done.stdout + done.stderr
(build / "run.log").write_text(output)
print(output, end="")
verdict = re.search(r"^SCAN-SHIFT (PASS|FAIL)", output, re.M)
if not verdict:
    error(f"the simulation gave no verdict (status {done.returncode}), see {build / 'run.log'}")
print(f"scan-shift: build {built - started:.0f} s, shift {time.time() - built:.0f} s")

for problem in problems:
    print(f"scan-shift: trace: {problem}")
if problems or verdict[1] != "PASS":
    print("scan-shift: FAIL")
    sys.exit(1)
print("scan-shift: PASS")
