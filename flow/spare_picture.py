import re

import pya

# ISLANDS
# Every spare cell, grouped by the island in its name.
units = 1000.0
islands = {}
with open(def_file) as handle:
    for line in handle:
        found = re.match(r"\s*- spare_(\w+?)_[a-z0-9]+_\d+ (\S+) .*\+ (?:PLACED|FIXED|LOCKED) \( (-?\d+) (-?\d+) \)", line)
        if found:
            island, master, x, y = found.groups()
            islands.setdefault(island, []).append((master, int(x) / units, int(y) / units))
if not islands:
    raise SystemExit(f"no spare cell in {def_file}")

# VIEW
view = pya.LayoutView()
view.load_layout(gds_file, True)
view.load_layer_props(layer_props)
view.max_hier()
layout = view.cellview(0).layout()
top = view.cellview(0).cell

# Metal 1 and the M5 to M7 straps, so that the rows, the SRAMs and the grid
# show behind the frames.
colours = {"11/0@1": 0x505050, "19/0@1": 0x2050C0, "40/0@1": 0x404040, "50/0@1": 0x303030}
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
# Each spare cell filled and each island framed, on layers of their own.
cells = layout.layer(pya.LayerInfo(998, 0, "spare_cells"))
frames = layout.layer(pya.LayerInfo(999, 0, "spare_islands"))
for island, members in islands.items():
    xs, ys = [], []
    for master, x, y in members:
        cell = layout.cell(master)
        if cell is None:
            raise SystemExit(f"{master} is not in {gds_file}")
        size = cell.dbbox()
        top.shapes(cells).insert(pya.DBox(x, y, x + size.width(), y + size.height()))
        xs += [x, x + size.width()]
        ys += [y, y + size.height()]
    top.shapes(frames).insert(pya.DBox(min(xs) - 0.8, min(ys) - 0.8, max(xs) + 0.8, max(ys) + 0.8))
for source, colour, pattern, width in (("998/0@1", 0xFFD020, 0, 1), ("999/0@1", 0xFF2020, 1, 3)):
    props = pya.LayerPropertiesNode()
    props.source = source
    props.frame_color = colour
    props.fill_color = colour
    props.dither_pattern = pattern
    props.width = width
    view.insert_layer(view.end_layers(), props)

view.set_config("background-color", "#000000")
view.zoom_fit()
view.save_image(whole_png, 1000, 510)
