import os
import re
import sys

import pya

sys.path.insert(0, os.path.dirname(__file__))
from picture_view import open_view, show_markers  # noqa: E402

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
# Active, M1, M4 and M5 only, so that the rows, the SRAMs and the wiring
# show behind the frames.
colours = {"11/0@1": 0x505050, "19/0@1": 0x2050C0, "40/0@1": 0x404040, "50/0@1": 0x303030}
view, layout, top = open_view(gds_file, layer_props, colours)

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
show_markers(view, "998/0@1", 0xFFD020, 0, 1)
show_markers(view, "999/0@1", 0xFF2020, 1, 3)

view.set_config("background-color", "#000000")
view.zoom_fit()
view.save_image(whole_png, 1000, 510)
