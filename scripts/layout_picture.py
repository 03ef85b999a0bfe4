# Draws runs/layout.png from the shapes that scripts/layout_picture.tcl writes: macros blue, lane logic orange,
# other logic grey, clock tree red, lockup latches magenta, hold buffers green, pins black.
import os
import pya

kinds = ["die", "cell", "lane", "hold", "lockup", "clock", "macro", "pin"]
colors = {"die": 0x000000, "macro": 0x3060C0, "cell": 0xA8A8A8, "lane": 0xE0A060, "hold": 0x30A030,
          "lockup": 0xC030C0, "clock": 0xD02020, "pin": 0x000000}

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("TOP")
layers = {kind: layout.layer(number, 0) for number, kind in enumerate(kinds, 1)}

# SHAPES
for line in open(os.environ["PICTURE_SHAPES"]):
    kind, *values = line.split()
    x1, y1, x2, y2 = map(int, values)
    if kind == "pin":
        x1, y1, x2, y2 = x1 - 300, y1 - 300, x2 + 300, y2 + 300
    if kind == "die":
        corners = [pya.Point(x1, y1), pya.Point(x2, y1), pya.Point(x2, y2), pya.Point(x1, y2), pya.Point(x1, y1)]
        top.shapes(layers[kind]).insert(pya.Path(corners, 300))
    else:
        top.shapes(layers[kind]).insert(pya.Box(x1, y1, x2, y2))

# VIEW
view = pya.LayoutView()
view.show_layout(layout, False)
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current().dup()
    kind = kinds[properties.source_layer - 1]
    properties.fill_color = colors[kind]
    properties.frame_color = colors[kind]
    properties.dither_pattern = 0
    view.set_layer_properties(layer, properties)
    layer.next()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.max_hier()
view.zoom_fit()
view.save_image(os.environ["PICTURE_PNG"], 900, 620)
