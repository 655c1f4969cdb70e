import os
import re
import sys

import pya

sys.path.insert(0, os.path.dirname(__file__))
from picture_view import open_view, show_markers  # noqa: E402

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
# Metal 1 to 3 only, so that the cells and their local wiring show.
colours = {"11/0@1": 0x606060, "19/0@1": 0x3070FF, "20/0@1": 0x30C030, "30/0@1": 0xC040C0}
view, layout, top = open_view(gds_file, layer_props, colours)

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
show_markers(view, "999/0@1", 0xFF2020, 1, 3)

view.set_config("background-color", "#000000")
view.zoom_fit()
view.save_image(whole_png, 1000, 510)

view.zoom_box(pya.DBox(min(xs) - 5, min(ys) - 4, max(xs) + 7, max(ys) + 5))
view.save_image(close_png, 1000, 800)
