# klayout -zz -r scripts/layout_picture.py -rd boxes=BOXES -rd png=PNG [-rd size=800]
import pya

colours = {"die": 0xffffff, "core": 0xf4f4f4, "macro": 0x6a8caf, "pad": 0xb08040, "cell": 0x9acd82, "flop": 0x3c7a2c,
           "tree": 0xc03030, "spare": 0xe09000, "used": 0x2040ff}
order = ["die", "core", "macro", "pad", "cell", "flop", "tree", "spare", "used"]

layout = pya.Layout()
layout.dbu = 0.01
top = layout.create_cell("picture")
layers = {kind: layout.layer(number, 0) for number, kind in enumerate(order, 1)}

with open(globals()["boxes"]) as listing:
    for line in listing:
        kind, *numbers = line.split()
        x1, y1, x2, y2 = (float(value) for value in numbers)
        # a spare in use is drawn larger than its cluster, so that it shows at map scale
        if kind == "used":
            x1, y1, x2, y2 = x1 - 22, y1 - 22, x2 + 22, y2 + 22
        top.shapes(layers[kind]).insert(pya.DBox(x1, y1, x2, y2))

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
    node.frame_color = colours[kind] if kind in ("cell", "flop", "tree") else 0x404040
    node.dither_pattern = 0
    view.insert_layer(view.end_layers(), node)

view.max_hier()
view.zoom_fit()
side = int(globals().get("size", "800"))
view.save_image(globals()["png"], side, side)
