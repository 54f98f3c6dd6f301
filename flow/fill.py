# ============================================================================
# fill.py                            Metal and front-end fill of the GDS
# ============================================================================

import pya

# ----------------------------------------------------------------------------
# Rules
# ----------------------------------------------------------------------------

# Each layer is filled with large boxes in the shapes of the platform's fill
# rules, then the same shifted by half a pitch, then squares of the minimum
# width in what is left. Boxes are (width, height, space between fills). The
# space is 0.6 um rather than the platform's 1.2 um, since at 1.2 um Metal4
# and Metal5 stayed under the 35% global density.
LARGE_VERTICAL = (2.0, 5.0, 0.6)
LARGE_HORIZONTAL = (5.0, 2.0, 0.6)
SMALL = (1.0, 1.0, 0.6)

# layer: (large box, keep-out from drawn shapes)
# The keep-out is the rule's 0.42 um on Metal1, which carries no routing,
# 0.6 um on the dense Metal2 and Metal3, and 1.0 um on Metal4 and Metal5,
# where the wider keep-out still meets the global density.
METALS = {
    8:  (LARGE_VERTICAL, 0.42),
    10: (LARGE_HORIZONTAL, 0.6),
    30: (LARGE_VERTICAL, 0.6),
    50: (LARGE_HORIZONTAL, 1.0),
    67: (LARGE_VERTICAL, 1.0),
}
FILL, NOFILL, SLIT, PIN = 22, 23, 24, 2
TRANS_KEEPOUT = {(26, 0): 1.0}
NO_METAL_FILL = {(160, 0): 0.0}
EDGE_KEEPOUT = 1.0
MACRO_KEEPOUT = 1.0
TILE = 100.0
TILE_BORDER = 8.0

# Activ:filler with its spaces to drawn layers, 1.0 um clear of each well
# edge. GatPoly meets its global density without fill.
ACTIV = ((3.4, 3.4, 1.6), (1.0, 1.0, 0.6))
ACTIV_SPACES = {(1, 0): 0.42, (5, 0): 1.1, (6, 0): 1.1, (26, 0): 1.0, (46, 21): 1.5,
                (1, NOFILL): 0.0}
WELL_EDGE = 1.0

input_gds = globals().get("input_gds")
output_gds = globals().get("output_gds")
top_name = globals().get("top_cell", "hssync")
macro_names = globals().get("macros", "").split()
front_end = globals().get("front_end", "0") == "1"
if not input_gds or not output_gds:
    raise RuntimeError("fill.py needs -rd input_gds=FILE -rd output_gds=FILE")

layout = pya.Layout()
layout.read(input_gds)
top = layout.cell(top_name)
if top is None:
    raise RuntimeError(f"fill.py: {input_gds} has no cell {top_name}")
dbu = layout.dbu


def units(microns):
    return round(microns / dbu)


def drawn(layers, window):
    """Shapes of the layers near window, each grown by its space."""
    region = pya.Region()
    for (number, datatype), space in layers.items():
        index = layout.find_layer(number, datatype)
        if index is not None:
            shapes = pya.Region(top.begin_shapes_rec_overlapping(index, window))
            region += shapes.sized(units(space)) if space else shapes
    return region


def lattice(tile, width, height, space, offset):
    """Boxes of the pitch whose lower left corner lies in tile and which lie in the die."""
    step_x, step_y = units(width + space), units(height + space)
    box_w, box_h = units(width), units(height)
    origin_x, origin_y = inner.left + offset[0], inner.bottom + offset[1]
    first_x = origin_x + max(0, -(-(tile.left - origin_x) // step_x)) * step_x
    first_y = origin_y + max(0, -(-(tile.bottom - origin_y) // step_y)) * step_y
    boxes = pya.Region()
    for x in range(first_x, min(tile.right, inner.right - box_w + 1), step_x):
        for y in range(first_y, min(tile.top, inner.top - box_h + 1), step_y):
            boxes.insert(pya.Box(x, y, x + box_w, y + box_h))
    return boxes


def fill_layer(number, layers, blocked_everywhere, passes):
    """Fill in tiles. Each box keeps its space to the boxes of earlier tiles and passes around it."""
    placed = {}
    reach = units(TILE_BORDER)
    for column in range(columns):
        for row in range(rows):
            tile = pya.Box(inner.left + column * tile_size, inner.bottom + row * tile_size,
                           inner.left + (column + 1) * tile_size, inner.bottom + (row + 1) * tile_size)
            window = tile.enlarged(reach, reach)
            # Merged once here, since a union made again for each pass takes most of the time.
            blocked = (drawn(layers, window) + (blocked_everywhere & pya.Region(window))).merged()
            shapes = pya.Region()
            for near in ((column + i, row + j) for i in (-1, 0, 1) for j in (-1, 0, 1)):
                shapes += placed.get(near, pya.Region())
            for width, height, space in passes:
                half = (units((width + space) / 2), units((height + space) / 2))
                for offset in ((0, 0), half):
                    found = lattice(tile, width, height, space, offset)
                    found = found.not_interacting(blocked).not_interacting(shapes.sized(units(space)))
                    placed[column, row] = placed.get((column, row), pya.Region()) + found
                    shapes += found
    total = pya.Region()
    for shapes in placed.values():
        total += shapes
    top.shapes(layout.layer(number, FILL)).insert(total)
    return total.area() * dbu * dbu


def report(number, added):
    print(f"fill.py: {number}/{FILL} {added:.0f} um2, {100 * added / (die.area() * dbu * dbu):.2f}% of the die")


# ----------------------------------------------------------------------------
# Outline and macros
# ----------------------------------------------------------------------------

die = top.bbox()
inner = die.enlarged(-units(EDGE_KEEPOUT), -units(EDGE_KEEPOUT))
macros = pya.Region()
for instance in top.each_inst():
    if instance.cell.name in macro_names:
        macros.insert(instance.bbox().enlarged(units(MACRO_KEEPOUT), units(MACRO_KEEPOUT)))
if macro_names and macros.is_empty():
    raise RuntimeError(f"fill.py: none of {' '.join(macro_names)} is placed in {top_name}")

tile_size = units(TILE)
columns = -(-inner.width() // tile_size)
rows = -(-inner.height() // tile_size)

# ----------------------------------------------------------------------------
# Metal1 to Metal5
# ----------------------------------------------------------------------------

for number, (large, distance) in METALS.items():
    layers = {(number, 0): distance, (number, PIN): distance, (number, FILL): 0.6,
              (number, NOFILL): 0.0, (number, SLIT): 0.0} | TRANS_KEEPOUT | NO_METAL_FILL
    # The SRAMs leave Metal5 free, so it is filled over them.
    blocked = macros if number != 67 else pya.Region()
    report(number, fill_layer(number, layers, blocked, (large, SMALL)))

# ----------------------------------------------------------------------------
# Activ
# ----------------------------------------------------------------------------

if front_end:
    wells = pya.Region()
    for well in ((31, 0), (32, 0)):
        index = layout.find_layer(*well)
        if index is not None:
            wells.insert(top.begin_shapes_rec(index))
    edges = wells.sized(units(WELL_EDGE)) - wells.sized(-units(WELL_EDGE))
    report(1, fill_layer(1, ACTIV_SPACES, macros + edges, ACTIV))

options = pya.SaveLayoutOptions()
options.format = "GDS2"
layout.write(output_gds, options)
