#!/usr/bin/env python3
"""Reduce a block's LEF to its outline and pin shapes, one sorted line each.

    python3 scripts/lef_pins.py hssync.lef [MACRO] > lef_pins.txt

MACRO defaults to the LEF's only macro (hssync in hssync.lef, hssync8 in
hssync8.lef).

Prints "SIZE w h" and one "PIN name direction layer x1 y1 x2 y2" line per
rectangle, in nanometres, sorted. scripts/odb_pins.tcl prints the same
lines from a database, so a diff of the two compares a LEF's outline and
pins with a placed design's. Used to hold a release's LEF to release
1.0.1's pins. Fails on a LEF without the macro, its SIZE or any pin, and on
a line inside a PIN that it does not read.
"""
import sys


def nm(text):
    return int(round(float(text) * 1000))


def main():
    if len(sys.argv) not in (2, 3):
        sys.exit("usage: lef_pins.py LEF [MACRO]")
    if len(sys.argv) == 3:
        macro = sys.argv[2]
    else:
        macros = [raw.split()[1] for raw in open(sys.argv[1]) if raw.split()[:1] == ["MACRO"] and len(raw.split()) > 1]
        if len(macros) != 1:
            sys.exit("lef_pins: %d macros in %s, name the one to read" % (len(macros), sys.argv[1]))
        macro = macros[0]
    lines = []
    size = None
    in_macro = False
    pin = direction = layer = None
    for raw in open(sys.argv[1]):
        words = raw.replace(";", " ").split()
        if not words:
            continue
        key = words[0]
        if key == "MACRO":
            in_macro = words[1] == macro
            continue
        if not in_macro:
            continue
        if pin is None:
            if key == "SIZE":
                size = "SIZE %d %d" % (nm(words[1]), nm(words[3]))
            elif key == "PIN":
                pin, direction, layer = words[1], None, None
            elif key == "END" and len(words) > 1 and words[1] == macro:
                in_macro = False
            continue
        if key == "END" and len(words) > 1 and words[1] == pin:
            pin = None
        elif key == "DIRECTION":
            direction = words[1]
        elif key == "LAYER":
            layer = words[1]
        elif key == "RECT":
            if direction is None or layer is None:
                sys.exit("lef_pins: RECT before DIRECTION or LAYER in pin %s" % pin)
            box = [nm(w) for w in words[1:5]]
            lines.append("PIN %s %s %s %d %d %d %d" % (pin, direction, layer, *box))
        elif key in ("USE", "PORT", "END", "SHAPE"):
            pass
        else:
            sys.exit("lef_pins: unread line in pin %s: %s" % (pin, raw.strip()))
    if size is None or not lines:
        sys.exit("lef_pins: no SIZE or no pin of macro %s" % macro)
    print(size)
    for line in sorted(lines):
        print(line)


if __name__ == "__main__":
    main()
