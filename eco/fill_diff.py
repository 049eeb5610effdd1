# klayout -zz -r eco/fill_diff.py -rd start=START.gds -rd fix=FIX.gds
# fill shapes (datatype 22) of the top cells of two sealed layouts, compared layer by layer
import sys
import pya

names = {1: "Activ", 5: "GatPoly", 8: "Metal1", 10: "Metal2", 30: "Metal3", 50: "Metal4", 67: "Metal5",
         126: "TopMetal1", 134: "TopMetal2"}


def fill_regions(path):
    layout = pya.Layout()
    layout.read(path)
    top = layout.top_cell()
    regions = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.datatype == 22:
            regions[info.layer] = pya.Region(top.shapes(index))
    return regions


start = fill_regions(globals()["start"])
fix = fill_regions(globals()["fix"])
if not start or not fix:
    print("fill_diff: no fill shapes in one of the layouts")
    sys.exit(1)
for number in sorted(set(start) | set(fix)):
    before = start.get(number, pya.Region())
    after = fix.get(number, pya.Region())
    removed = before - after
    added = after - before
    name = names.get(number, str(number))
    print(f"{name:10s} fill {before.count():8d} -> {after.count():8d} shapes, "
          f"{removed.count():5d} removed, {added.count():5d} added")
