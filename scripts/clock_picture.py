# klayout -zz -r scripts/clock_picture.py -rd lines=LINES -rd png=PNG [-rd size=900]
import pya

colours = {"core": 0xf0f0f0, "macro": 0x6a8caf, "leaf": 0x40a040, "level2": 0x2060d0,
           "other": 0x808080, "branch": 0xff8000, "trunk": 0xd00000}
widths = {"leaf": 0.8, "level2": 2.5, "other": 1.5, "branch": 5.0, "trunk": 6.0}
order = ["core", "macro", "leaf", "level2", "other", "branch", "trunk"]

layout = pya.Layout()
layout.dbu = 0.01
top = layout.create_cell("picture")
layers = {kind: layout.layer(number, 0) for number, kind in enumerate(order, 1)}

# each connection is drawn as an L, horizontal first
with open(globals()["lines"]) as listing:
    for line in listing:
        kind, *numbers = line.split()
        x1, y1, x2, y2 = (float(value) for value in numbers)
        if kind in ("core", "macro"):
            top.shapes(layers[kind]).insert(pya.DBox(x1, y1, x2, y2))
        else:
            path = pya.DPath([pya.DPoint(x1, y1), pya.DPoint(x2, y1), pya.DPoint(x2, y2)], widths[kind])
            top.shapes(layers[kind]).insert(path)

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.create_layout(False)
view.cellview(index).layout().assign(layout)
view.cellview(index).cell = view.cellview(index).layout().top_cell()
for kind in order:
    node = pya.LayerPropertiesNode()
    node.source = f"{order.index(kind) + 1}/0@1"
    node.fill_color = colours[kind]
    node.frame_color = colours[kind]
    node.dither_pattern = 0
    view.insert_layer(view.end_layers(), node)
view.max_hier()
view.zoom_fit()
size = int(globals().get("size", 900))
view.save_image(globals()["png"], size, size)
