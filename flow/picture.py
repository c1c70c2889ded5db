import os
import sys

import klayout.db as db
import klayout.lay as lay

definition, picture, size = sys.argv[1], sys.argv[2], int(sys.argv[3])
outlines_only = sys.argv[4:] == ["outlines"]

# Views
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = [os.environ["TECH_LEF"]] + os.environ["CELL_LEFS"].split() + os.environ.get("MACRO_LEFS", "").split()
config.macro_resolution_mode = 1

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.load_layout(definition, options, True)
view.set_config("text-visible", "false")
layout = view.cellview(0).layout()
top = layout.top_cell()

# Cell outlines by kind: partitions and SRAMs, flops, buffers, clock cells, other logic
kinds = [
    (("are_port", "fakeram"), 204, 0xe8e0c8),
    (("SDF", "DFF"), 201, 0x1f5fa8),
    (("BUF",), 202, 0x8fbf5a),
    (("ICG", "DLL", "AO22x2", "OR2x2"), 203, 0xd62728),
    (("",), 200, 0xb9c7d9),
]
for instance in top.each_inst():
    name = instance.cell.name
    if name.startswith(("TAPCELL", "VIA")):
        continue
    for prefixes, number, color in kinds:
        if name.startswith(prefixes):
            top.shapes(layout.layer(number, 0)).insert(instance.bbox())
            break
top.flatten(-1, True)

# Outlines, straps and pins
view.clear_layers()
layers = [(number, color, 0) for prefixes, number, color in reversed(kinds)]
# Straps and pins are left out at the top, where they would hide the cells at this size.
if not outlines_only:
    layers += [(20, 0xd9a441, 5), (22, 0x2ca02c, 5), (18, 0xd62728, 0), (20, 0xd62728, 0)]
for index, (number, color, pattern) in enumerate(layers):
    node = lay.LayerPropertiesNode()
    datatype = 2 if index >= len(kinds) + 2 else 0
    node.source = f"{number}/{datatype}@1"
    node.fill_color = color
    node.frame_color = color
    node.dither_pattern = pattern
    view.insert_layer(view.end_layers(), node)

view.max_hier()
view.zoom_fit()
view.save_image(picture, size, size)
