# ============================================================================
# protect_wires.py        Wires that the fill keeps farther away from
# ============================================================================
#
# openroad -python -exit flow/protect_wires.py with PROTECT_DB, PROTECT_NETS
# and PROTECT_WIRES set. Writes one line "LAYER x1 y1 x2 y2" (database units)
# for each wire segment, vias left out, of every clock net and of each net
# named in PROTECT_NETS (flow/critical_nets.tcl).

import os
import odb

db = odb.dbDatabase.create()
odb.read_db(db, os.environ["PROTECT_DB"])
block = db.getChip().getBlock()
with open(os.environ["PROTECT_NETS"]) as names:
    critical = {line.strip() for line in names if line.strip()}
found = {"clock": 0, "critical": 0}
names = {net.getName() for net in block.getNets()}
missing = critical - names
if missing:
    raise SystemExit(f"protect_wires.py: {len(missing)} listed nets are not in the database, such as {sorted(missing)[0]}")
segments = 0
with open(os.environ["PROTECT_WIRES"], "w") as out:
    for net in block.getNets():
        kind = "clock" if net.getSigType() == "CLOCK" else "critical" if net.getName() in critical else None
        if kind is None or net.getWire() is None:
            continue
        found[kind] += 1
        paths = odb.dbWirePathItr()
        path, shape = odb.dbWirePath(), odb.dbWirePathShape()
        paths.begin(net.getWire())
        while paths.getNextPath(path):
            while paths.getNextShape(shape):
                box = shape.shape
                if box.isVia():
                    continue
                out.write(f"{box.getTechLayer().getName()} {box.xMin()} {box.yMin()} {box.xMax()} {box.yMax()}\n")
                segments += 1
if found["clock"] == 0 or found["critical"] != len(critical):
    raise SystemExit(f"protect_wires.py: {found['clock']} clock nets, {found['critical']} of {len(critical)} critical nets routed")
print(f"protect_wires.py: {segments} wire segments of {found['clock']} clock and {found['critical']} critical nets")
