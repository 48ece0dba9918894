# Spine strip of the ECO'd top, drawn by KLayout from a list of boxes
import os
import pya

box_file = os.environ["PICTURE_BOXES"]
png_file = os.environ["PICTURE_PNG"]

# Kinds of boxes, in drawing order, with fill colour
kinds = [
    ("die", 0x202020),
    ("macro", 0x505050),
    ("kept", 0x7f8fa0),
    ("new_logic", 0x30c030),
    ("new_flop", 0xff4040),
]

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("spine")
layers = {}
for number, (kind, color) in enumerate(kinds):
    layers[kind] = layout.layer(number + 1, 0, kind)

die = None
with open(box_file) as boxes:
    for line in boxes:
        fields = line.split()
        if len(fields) != 5 or fields[0] not in layers:
            raise SystemExit(f"eco picture: can't read '{line.strip()}'")
        box = pya.DBox(*[float(value) for value in fields[1:]])
        if fields[0] == "die":
            die = box
        top.shapes(layers[fields[0]]).insert(box)

# The spine channel and a little of the banks on either side
if die is None:
    raise SystemExit("eco picture: no die box")
middle = (die.bottom + die.top) / 2
window = pya.DBox(die.left, middle - 14, die.right, middle + 14)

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
view.zoom_box(window)
width = 2400
view.save_image(png_file, width, int(width * window.height() / window.width()))
