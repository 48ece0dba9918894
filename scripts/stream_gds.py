# Stream a routed DEF to GDS with KLayout, cells kept as instances
#
# klayout -zz -r scripts/stream_gds.py -rd def_path=... -rd top=... -rd gds=...
#   -rd lefs="tech.lef cells.lef ..." -rd cell_gds="a.gds b.gds"
#   -rd layer_props=asap7.lyp -rd lyt=asap7.lyt -rd picture=out.png
#   [-rd block_gds="block.gds"] [-rd allow_empty=REGEX]

import os
import re
import sys

import pya


def fail(message):
    print(f"stream_gds: FAIL, {message}")
    sys.exit(1)


def words(text):
    return [word for word in text.split() if word]


# Reader options come from the platform's technology file. Its LEF list is
# relative to the DEF's folder, so it is replaced by absolute paths, without
# which the signal vias are dropped with a warning only.
technology = pya.Technology()
technology.load(lyt)
options = technology.load_layout_options
missing_lefs = [path for path in words(lefs) if not os.path.isfile(path)]
if missing_lefs:
    fail(f"LEF files not found: {' '.join(missing_lefs)}")
# KLayout takes a relative LEF path from the DEF's folder, so all are made absolute.
options.lefdef_config.lef_files = [os.path.abspath(path) for path in words(lefs)]
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_path, options)
top_cell = layout.cell(top)
if top_cell is None:
    fail(f"the DEF holds no cell {top}")

# Cell views from the kit's GDS, not from their LEF
for cell in layout.each_cell():
    if cell.cell_index() != top_cell.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
for path in words(cell_gds):
    layout.read(path)

# Hardened blocks bring their own copies of the kit's cells and vias. Those
# are emptied first, since reading adds shapes to a cell of the same name.
known = {cell.name for cell in layout.each_cell()} - {top}
for path in words(globals().get("block_gds", "")):
    block = pya.Layout()
    block.read(path)
    block_cells = [cell for cell in block.each_cell() if cell.parent_cells() > 0 and cell.name in known]
    for cell in block_cells:
        cell.clear()
    for cell in block.top_cells():
        target = layout.cell(cell.name)
        if target is None or not target.is_empty():
            fail(f"{path} has top cell {cell.name}, which the DEF does not place")
    merged = f"{gds}.{os.path.basename(path)}"
    block.write(merged)
    layout.read(merged)
    os.remove(merged)

stream = pya.Layout()
stream.dbu = layout.dbu
streamed_top = stream.create_cell(top)
streamed_top.copy_tree(layout.cell(top))

# Checks
empty_allowed = re.compile(allow_empty) if "allow_empty" in globals() and allow_empty else None
empty = [cell.name for cell in stream.each_cell() if cell.is_empty()
         and not (empty_allowed and empty_allowed.match(cell.name))]
if empty:
    fail(f"cells without layout: {' '.join(sorted(empty)[:10])}")
orphans = [cell.name for cell in stream.each_cell() if cell.name != top and cell.parent_cells() == 0]
if orphans:
    fail(f"cells placed nowhere: {' '.join(sorted(orphans)[:10])}")

# Every via that the DEF's wires name must come through as a cell with
# shapes. A LEF that was not found drops its vias with a warning only.
with open(def_path) as text:
    used_vias = set(re.findall(r"\)\s+((?:VIA|via)\w*)", text.read()))
missing = sorted(name for name in used_vias
                 if stream.cell(f"VIA_{name}") is None or stream.cell(f"VIA_{name}").is_empty())
if missing:
    fail(f"vias of the DEF without layout: {' '.join(missing[:10])}")
instances = streamed_top.child_instances()
print(f"stream_gds: {instances} instances, {len(used_vias)} via types, {stream.cells()} cells")

stream.write(gds)

# Picture
if "picture" in globals() and picture:
    view = pya.LayoutView()
    view.load_layout(gds)
    if layer_props:
        view.load_layer_props(layer_props)
    view.max_hier()
    view.zoom_fit()
    view.save_image(picture, 800, 700)
