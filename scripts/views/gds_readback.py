# klayout -b -r gds_readback.py -rd gds=CHIP.gds -rd top=gavdos_dfr
import sys

import pya

path = globals()["gds"]
expected_top = globals()["top"]

layout = pya.Layout()
layout.read(path)
tops = layout.top_cells()
names = [cell.name for cell in tops]
print(f"readback: gds {path}")
print(f"readback: gds top cells {' '.join(names)}")
if names != [expected_top]:
    print(f"readback: FAIL the layout's top cell is not {expected_top} alone")
    sys.exit(1)
top = tops[0]

box = top.dbbox()
layers = [layout.get_info(index) for index in layout.layer_indexes() if not top.bbox_per_layer(index).empty()]
print(f"readback: gds dbu {layout.dbu} um, {layout.cells()} cells, {len(layers)} layers")
print(f"readback: gds bounding box {box.left:.3f} {box.bottom:.3f} {box.right:.3f} {box.top:.3f} um "
      f"({box.width():.3f} x {box.height():.3f})")

# seal ring and fill, both flat in the top cell
seal = layout.find_layer(39, 0)
seal_shapes = 0 if seal is None else top.shapes(seal).size()
fill = {}
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.datatype == 22 and top.shapes(index).size():
        fill[f"{info.layer}/22"] = top.shapes(index).size()
print(f"readback: gds seal ring shapes (39/0) {seal_shapes}")
print("readback: gds fill shapes " + " ".join(f"{name} {count}" for name, count in sorted(fill.items())))
if not seal_shapes or not fill:
    print("readback: FAIL the layout has no seal ring or no fill in its top cell")
    sys.exit(1)
print("readback: gds passed")
