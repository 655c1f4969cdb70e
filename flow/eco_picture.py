import re

import pya

# CHANGED CELLS
# The ECO's own cells are named eco_* or are the issue-control flop.
units = 1000.0
boxes = []
with open(def_file) as handle:
    for line in handle:
        found = re.match(r"\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED|LOCKED) \( (-?\d+) (-?\d+) \) (\S+)", line)
        if not found:
            continue
        name, master, x, y, orient = found.groups()
        if name.startswith("eco_") or name.startswith("u_config.pair_disable"):
            boxes.append((name, master, int(x) / units, int(y) / units))
if not boxes:
    raise SystemExit(f"no cell of the change in {def_file}")

# VIEW
view = pya.LayoutView()
view.load_layout(gds_file, True)
view.load_layer_props(layer_props)
view.max_hier()
layout = view.cellview(0).layout()
top = view.cellview(0).cell

# Metal 1 to 3 only, so that the cells and their local wiring show.
colours = {"11/0@1": 0x606060, "19/0@1": 0x3070FF, "20/0@1": 0x30C030, "30/0@1": 0xC040C0}
layer = view.begin_layers()
while not layer.at_end():
    node = layer.current().dup()
    node.visible = node.source in colours
    if node.visible:
        node.fill_color = node.frame_color = colours[node.source]
        node.dither_pattern = 2
    view.set_layer_properties(layer, node)
    layer.next()

# MARKERS
# A frame around each changed cell on a layer of its own, drawn last.
marker = layout.layer(pya.LayerInfo(999, 0, "eco"))
for name, master, x, y in boxes:
    cell = layout.cell(master)
    if cell is None:
        raise SystemExit(f"{master} is not in {gds_file}")
    size = cell.dbbox()
    top.shapes(marker).insert(pya.DBox(x - 0.1, y - 0.1, x + size.width() + 0.1, y + size.height() + 0.1))
xs = [box[2] for box in boxes]
ys = [box[3] for box in boxes]
top.shapes(marker).insert(pya.DBox(min(xs) - 3, min(ys) - 3, max(xs) + 5, max(ys) + 3))
props = pya.LayerPropertiesNode()
props.source = "999/0@1"
props.frame_color = 0xFF2020
props.fill_color = 0xFF2020
props.dither_pattern = 1
props.width = 3
view.insert_layer(view.end_layers(), props)

view.set_config("background-color", "#000000")
view.zoom_fit()
view.save_image(whole_png, 1000, 510)

view.zoom_box(pya.DBox(min(xs) - 5, min(ys) - 4, max(xs) + 7, max(ys) + 5))
view.save_image(close_png, 1000, 800)
