# Routed picture of one level: cells by kind, macros and the clock tree, drawn by KLayout
import os
import pya

box_file = os.environ["PICTURE_BOXES"]
png_file = os.environ["PICTURE_PNG"]
width = int(os.environ.get("PICTURE_WIDTH", "1000"))
wire_width = float(os.environ.get("PICTURE_WIRE", "0.3"))

# Kinds, in drawing order, with colour
kinds = [
    ("die", 0x202020),
    ("logic", 0x35506e),
    ("flop", 0x9a6a20),
    ("buffer", 0x55703a),
    ("macro", 0x808080),
    ("clock_wire", 0xff40ff),
    ("clock_buffer", 0x40ffff),
    ("clock_gate", 0xff3030),
    ("pin", 0xffffff),
]

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("level")
layers = {}
for number, (kind, color) in enumerate(kinds):
    layers[kind] = layout.layer(number + 1, 0, kind)

with open(box_file) as boxes:
    for line in boxes:
        fields = line.split()
        if len(fields) != 5 or fields[0] not in layers:
            raise SystemExit("bad line in %s: %s" % (box_file, line.strip()))
        x1, y1, x2, y2 = (float(value) for value in fields[1:])
        if fields[0] == "clock_wire":
            # Star from the driver to each load, drawn as an L
            path = [pya.DPoint(x1, y1), pya.DPoint(x2, y1), pya.DPoint(x2, y2)]
            top.shapes(layers["clock_wire"]).insert(pya.DPath(path, wire_width))
        else:
            top.shapes(layers[fields[0]]).insert(pya.DBox(x1, y1, x2, y2))

view = pya.LayoutView()
index = view.create_layout(False)
view.active_cellview().layout().assign(layout)
view.active_cellview().cell = view.active_cellview().layout().top_cell()
view.clear_layers()
for number, (kind, color) in enumerate(kinds):
    node = pya.LayerPropertiesNode()
    node.source = "%d/0@%d" % (number + 1, index + 1)
    node.fill_color = color
    node.frame_color = color
    node.dither_pattern = 0
    node.width = 0
    view.insert_layer(view.end_layers(), node)
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.max_hier()
view.zoom_fit()
box = view.box()
view.save_image(png_file, width, int(width * box.height() / box.width()))
