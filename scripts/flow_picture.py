# Placement picture of one level, drawn by KLayout from a list of boxes
import os
import pya

box_file = os.environ["PICTURE_BOXES"]
png_file = os.environ["PICTURE_PNG"]
width = int(os.environ.get("PICTURE_WIDTH", "900"))

# Kinds of boxes, in drawing order, with fill colour
kinds = [
    ("die", 0x202020),
    ("logic", 0x4f81bd),
    ("flop", 0xf0a030),
    ("buffer", 0x9bbb59),
    ("clock_gate", 0xff3030),
    ("tap", 0x606060),
    ("macro", 0xa0a0a0),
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
        top.shapes(layers[fields[0]]).insert(pya.DBox(x1, y1, x2, y2))

view = pya.LayoutView()
index = view.create_layout(False)
view.active_cellview().layout().assign(layout)
view.active_cellview().cell = view.active_cellview().layout().top_cell()
view.clear_layers()
for kind, color in kinds:
    node = pya.LayerPropertiesNode()
    node.source = "%d/0@%d" % (layers[kind] + 1, index + 1)
    node.source_layer = [number for number, item in enumerate(kinds) if item[0] == kind][0] + 1
    node.source_datatype = 0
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
