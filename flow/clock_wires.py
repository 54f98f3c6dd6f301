# ============================================================================
# clock_wires.py          Routed clock wires of a database, for the fill
# ============================================================================
#
# openroad -python -exit flow/clock_wires.py with CLOCK_DB and CLOCK_WIRES set.
# Writes one line "LAYER x1 y1 x2 y2" (database units) for each wire segment
# of every clock net, vias left out.

import os
import odb

db = odb.dbDatabase.create()
odb.read_db(db, os.environ["CLOCK_DB"])
block = db.getChip().getBlock()
count = 0
with open(os.environ["CLOCK_WIRES"], "w") as out:
    for net in block.getNets():
        if net.getSigType() != "CLOCK" or net.getWire() is None:
            continue
        paths = odb.dbWirePathItr()
        path, shape = odb.dbWirePath(), odb.dbWirePathShape()
        paths.begin(net.getWire())
        while paths.getNextPath(path):
            while paths.getNextShape(shape):
                box = shape.shape
                if box.isVia():
                    continue
                out.write(f"{box.getTechLayer().getName()} {box.xMin()} {box.yMin()} {box.xMax()} {box.yMax()}\n")
                count += 1
if count == 0:
    raise SystemExit("clock_wires.py: no routed clock net")
print(f"clock_wires.py: {count} clock wire segments")
