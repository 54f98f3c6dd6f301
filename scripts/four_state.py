#!/usr/bin/env python3
# ============================================================================
# four_state.py                Four-state reset simulation in Icarus
# ============================================================================

import argparse
import glob
import os
import re
import subprocess
import sys
import time
from pathlib import Path

root = Path(__file__).resolve().parent.parent

parser = argparse.ArgumentParser(description="Run the four-state bench of a level on the RTL in Icarus.")
parser.add_argument("--level", default="hssync", choices=["hssync", "hssync8"], help="top level to simulate")
parser.add_argument("--rtl", default=str(root / "rtl"), help="folder of the RTL to simulate")
parser.add_argument("--build", help="own build folder (build/dft/four_state, for hssync8 build/dft/hssync8/four_state)")
# The accumulator SRAMs are first read one segment (77 us) after the clear
# sweep, so a shorter run leaves their read path unchecked.
parser.add_argument("--run-ns", type=float, default=120000.0, help="simulated time")
args = parser.parse_args()


def error(message):
    print(f"FOUR-STATE ERROR: {message}")
    sys.exit(2)


# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

# The SRAM is the kit's model in its functional form, as the sign-off
# benches use it. The clock gate cell comes from the kit's cell models.
pdk = os.environ.get("PDK_ROOT", "")
sram = Path(pdk, "ihp-sg13g2/libs.ref/sg13g2_sram/verilog")
cells = Path(pdk, "ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog")
models = [sram / "RM_IHPSG13_1P_512x32_c2_bm_bist.v", sram / "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
          cells / "sg13g2_stdcell.v", cells / "sg13g2_udp.v"]
# A derivative's top module is in a folder of its own below the block's RTL.
rtl = sorted(glob.glob(os.path.join(args.rtl, "*.v")))
bench = root / "tb/four_state_tb.sv"
build = Path(args.build or root / "build/dft/four_state")
if args.level != "hssync":
    top = sorted(glob.glob(os.path.join(args.rtl, args.level, "*.v")))
    if not top:
        error(f"no RTL in {os.path.join(args.rtl, args.level)}")
    rtl += top
    bench = root / "tb" / args.level / "four_state_tb.sv"
    build = Path(args.build or root / "build/dft" / args.level / "four_state")
for path in [bench, *models]:
    if not path.is_file():
        error(f"{path} is missing")
if not rtl:
    error(f"no RTL in {args.rtl}")

build = build.resolve()
build.mkdir(parents=True, exist_ok=True)

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------

started = time.time()
try:
    version = subprocess.run(["iverilog", "-V"], capture_output=True, text=True).stdout.splitlines()[0]
except (OSError, IndexError):
    error("iverilog is missing")
print(f"four-state: {version}")
program = build / "four_state.vvp"
command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-s", "four_state_tb", "-o", str(program),
           str(bench), *rtl, *map(str, models)]
try:
    done = subprocess.run(command, capture_output=True, text=True, timeout=300)
except (OSError, subprocess.TimeoutExpired) as problem:
    error(f"iverilog did not run: {problem}")
# The kit's cell models give one "sorry" per edge path with ifnone, which
# only the timing checks would read.
messages = [line for line in (done.stdout + done.stderr).splitlines() if "sorry: ifnone" not in line]
(build / "build.log").write_text("\n".join(messages) + "\n")
if done.returncode != 0:
    print("\n".join(messages[:20]))
    error(f"iverilog failed, see {build / 'build.log'}")

# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------

dump = build / "end_of_reset.vcd"
dump.unlink(missing_ok=True)
try:
    done = subprocess.run(["vvp", "-n", str(program), f"+run_ns={args.run_ns}", f"+dump={dump}"],
                          capture_output=True, text=True, timeout=600, cwd=build)
except (OSError, subprocess.TimeoutExpired) as problem:
    error(f"vvp did not finish: {problem}")
output = done.stdout + done.stderr
(build / "run.log").write_text(output)
print(output, end="")
seconds = time.time() - started

failed = re.search(r"^FOUR-STATE FAIL.*", output, re.M)
passed = re.search(r"^FOUR-STATE PASS.*", output, re.M)
if done.returncode != 0 and not failed:
    error(f"vvp ended with status {done.returncode}")

# ----------------------------------------------------------------------------
# Registers unknown at the end of reset and of the run
# ----------------------------------------------------------------------------

# The dump holds every reg variable at the end of reset ($dumpvars) and at
# the end of the run ($dumpon). Combinational regs are counted with the
# flops, unpacked arrays (memories, register files) are not dumped, and the
# timing-check notifiers of the kit's cell models are left out.
def snapshots(path):
    scope, names, widths, taken, values = [], {}, {}, [], {}
    section = None
    with open(path) as vcd:
        for line in vcd:
            words = line.split()
            if not words:
                continue
            if words[0] == "$scope":
                scope.append(words[2])
            elif words[0] == "$upscope":
                scope.pop()
            elif words[0] == "$var" and words[1] == "reg" and words[4] != "notifier":
                names[".".join(scope + [words[4]])] = words[3]
                widths[words[3]] = int(words[2])
            elif words[0] in ("$dumpvars", "$dumpon"):
                section, values = words[0], {}
            elif words[0] == "$end" and section:
                taken.append(values)
                section = None
            elif section and words[0][0] in "bB":
                values[words[1]] = words[0][1:]
            elif section:
                values[words[0][1:]] = words[0][0]
    return names, widths, taken


def unknown_bits(value, width):
    filler = value[0] if value[0] in "xXzZ" else "0"
    return sum(bit in "xXzZ" for bit in value.rjust(width, filler))


if dump.is_file():
    names, widths, taken = snapshots(dump)
    report = []
    for label, values in zip(("end of reset", "end of run"), taken):
        unknown = {name: unknown_bits(values.get(code, "x"), widths[code]) for name, code in names.items()}
        unknown = {name: bits for name, bits in unknown.items() if bits}
        print(f"four-state: {len(unknown)} of {len(names)} reg variables hold X at the {label}, "
              f"{sum(unknown.values())} bits")
        report += [f"{label}: {name} {bits}\n" for name, bits in sorted(unknown.items())]
    (build / "unknown_registers.txt").write_text("".join(report))
else:
    print("four-state: no register dump was written")

print(f"four-state: {seconds:.1f} s")
if failed or not passed:
    print("four-state: FAIL")
    sys.exit(1)
print("four-state: PASS")
