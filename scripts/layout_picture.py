#!/usr/bin/env python3
# ============================================================================
# layout_picture.py                 PNG of a layout, cells coloured by unit
# ============================================================================

import argparse
import re
import struct
import sys
import textwrap
import zlib
from collections import defaultdict

import numpy as np

# Classes in legend order: name, colour, instance and port names
CLASSES = [
    ("sample FIFOs", "yellow", (235, 205, 30), r"u_engine\d+\.g_fifo", None),
    ("Farrow interpolator", "orange", (240, 125, 30), r"u_engine\d+\.u_farrow", None),
    ("timing loop", "magenta", (205, 50, 170), r"u_engine\d+\.u_timing", None),
    ("carrier frequency history", "light blue", (140, 200, 250),
     r"u_engine\d+\.u_carrier\.(push_|c3_oldest|c3_settle\\?\[|"
     r"g_channel\\?\[\d+\\?\]\.(history_reg|sum_reg|settle_reg|u_gate_history))",
     None),
    ("carrier recurrence", "blue", (25, 90, 200), r"u_engine\d+\.u_carrier", None),
    ("segment correlator", "green", (40, 160, 70), r"u_engine\d+\.u_correlator", None),
    ("accumulator banks", "yellow-green", (170, 220, 90), r"u_engine\d+\.g_bank", None),
    ("equalizer port", "red", (225, 35, 35), r"u_engine\d+\.u_eq_port", r"eq_"),
    ("ring node and configuration registers", "violet", (135, 80, 215), r"u_ring_node|u_config_regs", r"ring_"),
    ("scan only", "cyan", (40, 215, 225), None, r"scan_"),
    ("other (reset synchronizers, write hold, slot counter)", "pink", (255, 150, 200),
     r"u_core_reset|u_sample_reset|u_ring_reset|u_sample_status|write_hold|u_engine\d+\.slot", None),
    ("clock tree", "brown", (120, 65, 20), None, None),
    ("antenna diodes", "light grey", (205, 205, 205), None, None),
]
SCAN, CLOCK, PHYSICAL = 9, 11, 12
MACRO = (70, 70, 90)
BACKGROUND = (255, 255, 255)
ROUNDING = 0.05

# In hssync8 every instance of the block lies under u_hssync, and engine 1
# under g_engine1, so the class patterns are matched after these prefixes.
INSTANCE_PREFIX = r"(?:u_hssync\.)?(?:g_engine\d+\.)?"
COUNTS = {4: "four", 8: "eight"}


def fail(text):
    print(f"layout_picture: {text}", file=sys.stderr)
    sys.exit(1)


def match(name, field):
    for index, entry in enumerate(CLASSES):
        pattern = entry[field] and (INSTANCE_PREFIX + f"(?:{entry[field]})" if field == 3 else entry[field])
        if pattern and re.match(pattern, name):
            return index
    return None


def read_dump(path):
    die, ports, insts, current = None, [], {}, None
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(str(error))
    for number, line in enumerate(lines, 1):
        fields = line.split()
        if fields and fields[0] == "die" and len(fields) == 5:
            die = [float(value) for value in fields[1:]]
        elif fields and fields[0] == "port" and len(fields) == 4:
            ports.append(fields[1:])
        elif fields and fields[0] in ("cell", "macro") and len(fields) == 7:
            current = {"kind": fields[0], "master": fields[2], "box": [float(value) for value in fields[3:]], "pins": []}
            insts[fields[1]] = current
        elif fields and fields[0] == "pin" and len(fields) == 4 and current:
            current["pins"].append(fields[1:])
        else:
            fail(f"{path}:{number}: cannot parse '{line}'")
    if die is None or not insts:
        fail(f"{path}: no die or no instances")
    return die, ports, insts


def classify(ports, insts):
    drivers, loads = {}, defaultdict(list)
    for name, direction, net in ports:
        if direction == "input":
            drivers[net] = None
        else:
            loads[net].append((None, name))
    for name, inst in insts.items():
        for pin, direction, net in inst["pins"]:
            if direction == "output":
                drivers[net] = name
            else:
                loads[net].append((name, pin))
    for net in loads:
        if net not in drivers:
            fail(f"net {net} has loads but no driver")

    macros = {name for name, inst in insts.items() if inst["kind"] == "macro"}
    gates = {name for name, inst in insts.items() if "lgcp" in inst["master"]}
    registers = {name for name, inst in insts.items()
                 if name not in macros | gates and "CLK" in [pin for pin, _, _ in inst["pins"]]}
    physical = {name for name, inst in insts.items() if inst["master"].startswith("sg13g2_antenna")}
    owners = registers | gates | macros

    # Clock tree: every driver back from a clock pin, every load on those nets
    clock_nets, clock_cells = set(), set(gates)
    pending = [net for name in owners for pin, _, net in insts[name]["pins"] if pin.endswith("CLK")]
    while pending:
        net = pending.pop()
        if net in clock_nets:
            continue
        clock_nets.add(net)
        driver = drivers[net]
        if driver and driver not in owners and not insts[driver]["master"].startswith("sg13g2_tie"):
            clock_cells.add(driver)
            pending += [net for pin, direction, net in insts[driver]["pins"] if direction == "input"]
    # and, forward from those, every cell on a net that a clock cell drives,
    # so that a branch left with only a dummy load is clock tree too
    pending = list(clock_nets)
    while pending:
        net = pending.pop()
        for name, _ in loads[net]:
            if not name or name in owners | physical or name in clock_cells:
                continue
            clock_cells.add(name)
            for _, direction, output in insts[name]["pins"]:
                if direction == "output" and output not in clock_nets:
                    clock_nets.add(output)
                    pending.append(output)

    # One bit per register, clock gate, macro and output port, one for scan pins
    output_ports = [name for name, direction, _ in ports if direction == "output"]
    bit = {name: 1 << index for index, name in enumerate(sorted(owners) + output_ports)}
    scan = 1 << len(bit)
    masks = [0] * len(CLASSES)
    masks[SCAN] = scan
    for name in bit:
        index = match(name, 3) if name in owners else match(name, 4)
        if index is None:
            fail(f"{name} matches no class")
        masks[index] |= bit[name]
    logic = set(insts) - registers - macros - clock_cells - physical
    fanout, fanin = {}, {}

    def forward(name):
        if name not in fanout:
            reach = 0
            for _, direction, net in insts[name]["pins"]:
                for load, pin in loads[net] if direction == "output" else []:
                    if load in logic:
                        reach |= forward(load)
                    elif pin in ("SCD", "SCE"):
                        reach |= scan
                    elif load is None:
                        reach |= bit[pin]
                    elif load in bit:
                        reach |= bit[load]
            fanout[name] = reach
        return fanout[name]

    def backward(name):
        if name not in fanin:
            reach = 0
            for _, direction, net in insts[name]["pins"]:
                driver = drivers[net] if direction == "input" else None
                if driver in logic:
                    reach |= backward(driver)
                elif driver in bit:
                    reach |= bit[driver]
            fanin[name] = reach
        return fanin[name]

    # Cells without a unit in their name are traced through the logic to the
    # registers they feed and the registers that feed them. The unit holding
    # most of the registers fed wins, since logic belongs to the register it
    # computes, and a tie goes to the unit holding most of the driving
    # registers. Cells that feed no register take the majority of the fan-in,
    # and scan pins count only for cells that feed nothing else.
    sys.setrecursionlimit(20000)
    classes, shared, tied = {}, set(), set()
    for name, inst in insts.items():
        if name in macros:
            continue
        if name in physical:
            classes[name] = PHYSICAL
        elif name in clock_cells:
            classes[name] = CLOCK
        elif match(name, 3) is not None:
            classes[name] = match(name, 3)
        else:
            after = [(forward(name) & mask).bit_count() for mask in masks]
            before = [(backward(name) & mask).bit_count() for mask in masks]
            if sum(after) > after[SCAN]:
                after[SCAN] = 0
            votes = after if any(after) else before
            if any(votes):
                best = [index for index, count in enumerate(votes) if count == max(votes)]
                classes[name] = max(best, key=lambda index: (before[index], -index))
                if sum(count > 0 for count in votes) > 1:
                    shared.add(name)
                if len(best) > 1:
                    tied.add(name)
    return classes, shared, tied


def area(box):
    return (box[2] - box[0]) * (box[3] - box[1])


def legend(insts, classes, shared, tied, run):
    cells = [name for name, inst in insts.items() if inst["kind"] == "cell"]
    missing = [name for name in cells if name not in classes]
    if missing:
        fail(f"{len(missing)} cells without a class, first {missing[0]}")
    total = sum(area(insts[name]["box"]) for name in cells)
    macro_count = sum(inst["kind"] == "macro" for inst in insts.values())
    macros = sum(area(inst["box"]) for inst in insts.values() if inst["kind"] == "macro")
    rows = []
    for index, (name, colour, _, _, _) in enumerate(CLASSES):
        members = [cell for cell in cells if classes[cell] == index]
        if not members:
            fail(f"class '{name}' has no cell")
        share = 100 * sum(area(insts[cell]["box"]) for cell in members) / total
        rows.append((colour, name, str(len(members)), f"{share:.1f} %"))
    rounded = sum(float(row[3].split()[0]) for row in rows)
    if abs(rounded - 100) > ROUNDING * len(rows):
        fail(f"area shares sum to {rounded:.1f} %")
    shared_share = 100 * sum(area(insts[name]["box"]) for name in shared) / total

    header = ("Colour", "Class", "Cells", "Area share")
    widths = [max(len(row[column]) for row in rows + [header]) for column in range(4)]
    rule = "   " + "  ".join("=" * width for width in widths)
    lines = ["   " + "  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip()
             for row in [header] + rows]
    intro = (f"The layout picture of run {run} colours every standard cell by one of the classes below. "
             f"The area shares are of the standard-cell area, {total:.0f} um2 with the antenna diodes and "
             f"without the filler cells. The {COUNTS.get(macro_count, macro_count)} SRAM macros ({macros:.0f} um2) "
             f"are drawn in dark blue-grey.")
    shares = (f"Of the cells traced to their unit, {len(shared)} ({shared_share:.1f} % of the area) feed the "
              f"registers of more than one unit. For {len(tied)} of them the fan-in settled a tie.")
    return "\n".join([
        f".. Generated by scripts/layout_picture.py from the routed database of run {run}. Do not edit.", "",
        textwrap.fill(intro, 78), "",
        ".. table:: Colours of the layout picture", "",
        rule, lines[0], rule, *lines[1:], rule, "",
        textwrap.fill(shares, 78), "",
    ])


def write_png(path, image):
    height, width, _ = image.shape
    rows = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as file:
        file.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(rows, 9)) + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("boxes")
    parser.add_argument("png")
    parser.add_argument("--legend", required=True)
    parser.add_argument("--run", required=True)
    parser.add_argument("--width", type=int, default=800)
    args = parser.parse_args()

    die, ports, insts = read_dump(args.boxes)
    classes, shared, tied = classify(ports, insts)
    text = legend(insts, classes, shared, tied, args.run)

    scale = args.width / (die[2] - die[0])
    height = int(round((die[3] - die[1]) * scale))
    image = np.full((height, args.width, 3), BACKGROUND, dtype=np.uint8)

    def fill(box, colour):
        x0 = int((box[0] - die[0]) * scale)
        x1 = max(x0 + 1, int((box[2] - die[0]) * scale))
        y0 = int((die[3] - box[3]) * scale)
        y1 = max(y0 + 1, int((die[3] - box[1]) * scale))
        image[y0:y1, x0:x1] = colour

    for name, inst in insts.items():
        if inst["kind"] == "macro":
            fill(inst["box"], MACRO)
    for index in [PHYSICAL] + [index for index in range(len(CLASSES)) if index != PHYSICAL]:
        for name in [name for name, value in classes.items() if value == index]:
            fill(insts[name]["box"], CLASSES[index][2])

    image[0, :] = image[-1, :] = image[:, 0] = image[:, -1] = (0, 0, 0)
    write_png(args.png, image)
    with open(args.legend, "w") as file:
        file.write(text)
    print(text)
    print(f"wrote {args.png} ({args.width} x {height}) and {args.legend}")


if __name__ == "__main__":
    main()
