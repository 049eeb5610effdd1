# klayout -n sg13g2 -zz -r seal_fill.py -rd def=FINAL.def -rd input=MERGED.gds -rd output=FINAL.gds
import re

import pya

layout = pya.Layout()
layout.read(globals()["input"])
top = layout.top_cell()
dbu = layout.dbu


def um(value):
    return int(round(value / dbu))


def layer(number, datatype):
    return layout.layer(number, datatype)


# die from the flow's DEF
units = None
die = None
with open(globals()["def"]) as listing:
    for line in listing:
        found = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
        if found:
            units = float(found.group(1))
        found = re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
        if found:
            die = pya.Box(*(um(float(value) / units) for value in found.groups()))
            break
if die is None:
    raise RuntimeError("no DIEAREA in the DEF")

# seal ring
# The kit's PCell adds its own 25 um edge box on each side, so it is drawn
# 50 um smaller than the die and lands flush with it.  Its shapes are copied
# flat into the top cell, which is the only cell that may hold extra shapes.
library = pya.Library.library_by_name("SG13_dev")
if library is None:
    raise RuntimeError("the SG13_dev PCell library is not loaded (klayout -n sg13g2, KLAYOUT_PATH)")
declaration = library.layout().pcell_declaration("sealring")
defaults = {parameter.name: parameter.default for parameter in declaration.get_parameters()}
edge_box = float(re.sub("[a-zA-Z]+", "", str(defaults["edgeBox"])))
seal = layout.create_cell("sealring", "SG13_dev", {
    "w": f"{die.width() * dbu - 2 * edge_box}u",
    "l": f"{die.height() * dbu - 2 * edge_box}u",
})
placement = pya.ICplxTrans(pya.Vector(die.left, die.bottom))
for index in layout.layer_indexes():
    top.shapes(index).insert(seal.begin_shapes_rec(index), placement)
seal_ring = pya.Region(seal.begin_shapes_rec(layer(39, 0))).transformed(placement)
inside = pya.Region(die).sized(-1) & seal_ring.holes()
if inside.is_empty():
    inside = pya.Region(die)
seal.delete()
inside = inside.sized(um(-6.0))
print(f"fill inside {inside.bbox()} of die {die}")

# keep-outs by kind of instance
cells = pya.Region()
blocks = pya.Region()
ring = pya.Region()
for instance in top.each_inst():
    box = instance.bbox()
    name = instance.cell.name
    if name.startswith("RM_IHPSG13"):
        blocks.insert(box)
    elif name.startswith(("sg13g2_IOPad", "sg13g2_Corner", "sg13g2_Filler", "bondpad")):
        ring.insert(box)
    else:
        cells.insert(box)
blocks.merge()
ring.merge()
cells.merge()


def drawn(number, skip):
    iterator = top.begin_shapes_rec(layer(number, 0))
    iterator.unselect_cells([layout.cell(name).cell_index() for name in skip])
    shapes = pya.Region(iterator)
    shapes.merge()
    return shapes


def fill(area, number, sizes):
    remaining = area
    scratch = layout.create_cell(f"fill_{number}")
    for width, pitch in sizes:
        tile = layout.create_cell(f"fill_{number}_{width}")
        margin = um((pitch - width) / 2)
        tile.shapes(layer(number, 22)).insert(pya.Box(margin, margin, margin + um(width), margin + um(width)))
        parts = pya.Region()
        untouched = pya.Region()
        scratch.fill_region(remaining, tile.cell_index(), pya.Box(0, 0, um(pitch), um(pitch)), None,
                            parts, pya.Vector(0, 0), untouched)
        remaining = parts + untouched
    scratch.flatten(True)
    shapes = pya.Region(scratch.shapes(layer(number, 22)))
    top.shapes(layer(number, 22)).insert(shapes)
    scratch.delete()
    return shapes


skip_cells = sorted({instance.cell.name for instance in top.each_inst()
                     if instance.cell.name.startswith(("RM_IHPSG13", "sg13g2_IOPad", "sg13g2_Corner",
                                                       "sg13g2_Filler", "bondpad"))})
die_area = die.area()
report = []

# metal fill
# Metal1 to Metal4 keep off the SRAMs, whose own layout sets their density;
# Metal5 and the top metals pass over them.  Metal2 and Metal3 take denser
# tiles, because the routing in the centre band otherwise leaves them under
# 25% in an 800 um window, and Metal2 under its 35% over the die.  The top
# metals' tiles are 5 um wide at least.
for number, spacing, sizes, over_blocks in (
        (8, 0.6, ((3.0, 4.2), (1.0, 1.9)), False),
        (10, 0.6, ((3.0, 3.6), (1.0, 1.42)), False),
        (30, 0.6, ((3.0, 3.6), (1.0, 1.42)), False),
        (50, 0.6, ((3.0, 4.2), (1.0, 1.9)), False),
        (67, 0.6, ((3.0, 4.2), (1.0, 1.9)), True),
        (126, 3.0, ((6.0, 9.0), (5.0, 8.0)), True),
        (134, 3.0, ((6.0, 9.0), (5.0, 8.0)), True)):
    existing = drawn(number, skip_cells)
    keep = existing.sized(um(spacing)) + ring.sized(um(spacing))
    if not over_blocks:
        keep += blocks.sized(um(spacing))
    added = fill(inside - keep, number, sizes)
    report.append((number, existing.area() / die_area, added.area() / die_area))

# Activ and GatPoly fill
# Both are device layers, so they stay off every instance, row fillers and
# pads included.  They share the free area in a checkerboard of 40 um squares,
# which keeps the filler rules' 1.1 um between them.  Activ takes three squares
# in four and tiles packed to the filler spacing, since it stays near its 35%
# over the die otherwise.
free = inside - (cells + blocks + ring).sized(um(1.5))
board = pya.Region()
step = um(40.0)
for column in range((die.width() + step - 1) // step):
    for row in range((die.height() + step - 1) // step):
        if (column + 2 * row) % 4 != 0:
            x = die.left + column * step
            y = die.bottom + row * step
            board.insert(pya.Box(x, y, x + step, y + step))
board.merge()
activ_area = (free & board).sized(um(-0.6))
poly_area = (free - board).sized(um(-0.6))

added = fill(activ_area, 1, ((4.6, 5.1), (1.4, 2.2)))
report.append((1, 0.0, added.area() / die_area))
poly = layout.create_cell("fill_poly")
poly.shapes(layer(5, 22)).insert(pya.Box(um(0.5), um(0.55), um(5.5), um(1.95)))
parts = pya.Region()
scratch = layout.create_cell("fill_5")
scratch.fill_region(poly_area, poly.cell_index(), pya.Box(0, 0, um(6.0), um(2.5)), None, parts, pya.Vector(0, 0), None)
scratch.flatten(True)
added = pya.Region(scratch.shapes(layer(5, 22)))
top.shapes(layer(5, 22)).insert(added)
scratch.delete()
report.append((5, 0.0, added.area() / die_area))

for number, drawn_share, fill_share in report:
    print(f"layer {number}: drawn outside macros and pads {100 * drawn_share:.1f}%, fill {100 * fill_share:.1f}%")

print("top cells:", " ".join(cell.name for cell in layout.top_cells()))
layout.write(globals()["output"])
