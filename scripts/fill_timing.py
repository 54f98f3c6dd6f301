#!/usr/bin/env python3
# ============================================================================
# fill_timing.py      Setup and hold with the fill, every mode and corner
# ============================================================================
#
# fill_timing.py DB BOXES OUT [--jobs N]
#
# Extracts DB with the fill boxes as grounded conductors (scripts/fill_timing.tcl),
# scales the capacitance of each corner as sign-off does (1.12 slow, 1.0
# typical, 0.88 fast), times func and shift at the three corners with the
# committed SDC, and prints the worst setup and hold slack of each. Fails when
# a slack is negative, or when a step fails or a report is missing or unread.

import argparse
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
TCL = ROOT / "scripts" / "fill_timing.tcl"
PLATFORM_LIB = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/ihp-sg13g2/lib"
SRAM_LIB = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref/sg13g2_sram/lib"
SRAM = "RM_IHPSG13_1P_512x32_c2_bm_bist"
CORNERS = {
    # corner: (role, capacitance scale, SRAM corner)
    "slow_1p08V_125C": ("slow", "1.12", "slow_1p08V_125C"),
    "typ_1p20V_25C": ("typical", "1", "typ_1p20V_25C"),
    "fast_1p32V_m40C": ("fast", "0.88", "fast_1p32V_m55C"),
}
MODES = {"func": ["constraints/hssync_func.sdc"], "shift": ["constraints/hssync_shift.sdc"]}


def net_caps(text):
    """Total capacitance of each net of a SPEF, in pF at nominal, by net name."""
    names = dict(re.findall(r"^(\*\d+) (\S+)$", text.split("*PORTS")[0].split("*NAME_MAP")[-1], re.M))
    caps = {}
    for key, value in re.findall(r"^\*D_NET (\S+) (\S+)$", text, re.M):
        caps[names.get(key, key).replace("\\", "")] = float(value)
    if not caps:
        sys.exit("fill_timing: no *D_NET in a SPEF")
    return caps


def run(env, log):
    with open(log, "w") as out:
        done = subprocess.run(["openroad", "-exit", "-no_init", str(TCL)], cwd=ROOT, env=os.environ | env,
                              stdout=out, stderr=subprocess.STDOUT)
    return done.returncode


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("db")
    parser.add_argument("boxes")
    parser.add_argument("out")
    parser.add_argument("--jobs", type=int, default=6)
    args = parser.parse_args()
    out = Path(args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    for path in (args.db, args.boxes):
        if not Path(path).is_file():
            sys.exit(f"fill_timing: no file {path}")

    raw, bare = out / "nominal.spef", out / "bare.spef"
    if run({"FILL_STEP": "extract", "FILL_DB": str(Path(args.db).resolve()), "FILL_BOXES": str(Path(args.boxes).resolve()),
            "FILL_SPEF": str(raw), "FILL_SPEF_BARE": str(bare)}, out / "extract.log") != 0 \
            or not raw.is_file() or not bare.is_file():
        sys.exit(f"fill_timing: extraction failed, see {out / 'extract.log'}")
    text = raw.read_text()
    if not re.search(r"^\*C_UNIT 1 PF$", text, re.M):
        sys.exit("fill_timing: the SPEF header has no '*C_UNIT 1 PF'")
    for corner, (_, scale, _) in CORNERS.items():
        (out / f"{corner}.spef").write_text(re.sub(r"^\*C_UNIT 1 PF$", f"*C_UNIT {scale} PF", text, count=1, flags=re.M))
    filled_caps, bare_caps = net_caps(text), net_caps(bare.read_text())
    raw.unlink()
    bare.unlink()

    jobs = []
    for mode, sdc in MODES.items():
        for corner, (role, _, sram) in CORNERS.items():
            libs = f"{PLATFORM_LIB}/sg13g2_stdcell_{corner}.lib {SRAM_LIB}/{SRAM}_{sram}.lib"
            report = out / f"{mode}_{corner}.txt"
            report.unlink(missing_ok=True)
            env = {"FILL_STEP": "sta", "FILL_DB": str(Path(args.db).resolve()), "FILL_SPEF": str(out / f"{corner}.spef"),
                   "FILL_MODE": mode, "FILL_CORNER": corner, "FILL_ROLE": role, "FILL_LIBS": libs,
                   "FILL_SDC": " ".join(sdc), "FILL_REPORT": str(report)}
            jobs.append((mode, corner, report, env, out / f"{mode}_{corner}.log"))
    with ThreadPoolExecutor(args.jobs) as pool:
        codes = list(pool.map(lambda job: run(job[3], job[4]), jobs))

    failed = False
    worst_path = None
    print(f"{'mode':6} {'corner':16} {'check':6} {'slack ns':>9} {'tns ns':>9}  endpoint")
    for (mode, corner, report, _, log), code in zip(jobs, codes):
        lines = report.read_text().splitlines() if report.is_file() else []
        nets = [line.split()[1:] for line in lines if line.startswith("nets ")]
        lines = [line for line in lines if not line.startswith("nets ")]
        path_run = mode == "func" and corner == "slow_1p08V_125C"
        if code != 0 or len(lines) != 2 or len(nets) != (1 if path_run else 0):
            print(f"{mode:6} {corner:16} failed: see {log}")
            failed = True
            continue
        for line in lines:
            fields = line.split()
            if len(fields) != 6 or fields[3] == "none":
                print(f"fill_timing: unread line '{line}' in {report}")
                failed = True
                continue
            slack, tns = float(fields[3]), float(fields[4])
            print(f"{mode:6} {corner:16} {fields[2]:6} {slack:9.4f} {tns:9.4f}  {fields[5]}")
            failed |= slack < 0
        if path_run:
            path_nets = [name.replace("\\", "") for name in nets[0]]
            unknown = [name for name in path_nets if name not in bare_caps or name not in filled_caps]
            if unknown:
                print(f"fill_timing: {len(unknown)} nets of the worst path are not in the SPEF, such as {unknown[0]}")
                failed = True
            else:
                before = 1000 * sum(bare_caps[name] for name in path_nets)
                after = 1000 * sum(filled_caps[name] for name in path_nets)
                worst_path = (len(path_nets), before, after)
    if worst_path:
        count, before, after = worst_path
        print(f"fill_timing: worst setup path of func at slow: {count} nets, wire capacitance {before:.1f} fF "
              f"without fill, {after:.1f} fF with it as grounded metal (+{after - before:.1f} fF, "
              f"{100 * (after - before) / before:+.1f}%, at nominal)")
    print("fill_timing: FAIL" if failed else "fill_timing: PASS")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
