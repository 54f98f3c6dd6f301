#!/usr/bin/env python3
# ============================================================================
# layout_picture.py                 PNG of a layout, cells coloured by unit
# ============================================================================

import argparse
import struct
import zlib

import numpy as np

# Unit colours, matched on the instance name
UNITS = [
    ("u_farrow", (230, 120, 40)),
    ("u_timing", (200, 60, 160)),
    ("u_carrier", (40, 140, 220)),
    ("u_correlator", (60, 170, 80)),
    ("g_bank", (150, 200, 60)),
    ("g_fifo", (230, 200, 40)),
    ("u_eq_port", (220, 60, 60)),
    ("u_ring_node", (120, 80, 200)),
    ("u_config_regs", (120, 80, 200)),
]
OTHER = (150, 150, 150)
MACRO = (70, 70, 90)
BACKGROUND = (255, 255, 255)


def colour_of(name):
    for key, colour in UNITS:
        if key in name:
            return colour
    return OTHER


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
    parser.add_argument("--width", type=int, default=800)
    args = parser.parse_args()

    lines = [line.split() for line in open(args.boxes)]
    die = [float(value) for value in lines[0][1:5]]
    scale = args.width / (die[2] - die[0])
    height = int(round((die[3] - die[1]) * scale))
    image = np.full((height, args.width, 3), BACKGROUND, dtype=np.uint8)

    def fill(box, colour):
        x0 = int((box[0] - die[0]) * scale)
        x1 = max(x0 + 1, int((box[2] - die[0]) * scale))
        y0 = int((die[3] - box[3]) * scale)
        y1 = max(y0 + 1, int((die[3] - box[1]) * scale))
        image[y0:y1, x0:x1] = colour

    # Macros first, cells on top
    for kind, name, *box in lines[1:]:
        if kind == "macro":
            fill([float(value) for value in box], MACRO)
    for kind, name, *box in lines[1:]:
        if kind == "cell":
            fill([float(value) for value in box], colour_of(name))

    image[0, :] = image[-1, :] = image[:, 0] = image[:, -1] = (0, 0, 0)
    write_png(args.png, image)
    print(f"wrote {args.png} ({args.width} x {height})")


if __name__ == "__main__":
    main()
