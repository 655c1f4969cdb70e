import csv
import os
import re
import sys

import pya

sys.path.insert(0, os.path.dirname(__file__))
from picture_view import open_view, show_markers  # noqa: E402

# CHANGE
# The spares that the mapping uses, and the nets that it adds.
units = 1000.0
with open(mapping_file) as handle:
    rows = list(csv.DictReader(handle))
used = {row["instance"] for row in rows if row["island"] != "-"}
islands = {row["island"] for row in rows if row["island"] != "-"}
with open(start_def_file) as handle:
    start_nets = set(re.findall(r"^\s*- (\S+)", re.search(r"^NETS \d+ ;(.*?)^END NETS", handle.read(), re.S | re.M).group(1), re.M))
nets = {row["net"] for row in rows} - start_nets

spares = {}
wires = []
with open(def_file) as handle:
    text = handle.read()
for found in re.finditer(r"^\s*- (spare_(\w+?)_[a-z0-9]+_\d+) (\S+) .*?\+ (?:PLACED|FIXED|LOCKED) \( (-?\d+) (-?\d+) \)",
                         text, re.M):
    name, island, master, x, y = found.groups()
    if island in islands:
        spares[name] = (master, int(x) / units, int(y) / units)
missing = sorted(used - set(spares))
if missing:
    raise SystemExit(f"used spares not in {def_file}: {missing}")

# Route segments of the new nets, as boxes along each wire.
section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M).group(1)
for entry in section.split(";\n"):
    name = re.match(r"\s*- (\S+)", entry)
    if name is None or name.group(1).replace("\\", "") not in nets:
        continue
    for layer, points in re.findall(r"(?:ROUTED|NEW) (M\d) ((?:\( [^)]* \) ?)+)", entry):
        corners = re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", points)
        if len(corners) < 2:
            continue
        (x0, y0), (x1, y1) = corners[0], corners[1]
        x1 = x0 if x1 == "*" else x1
        y1 = y0 if y1 == "*" else y1
        x0, y0, x1, y1 = (int(value) / units for value in (x0, y0, x1, y1))
        half = 0.03
        wires.append(pya.DBox(min(x0, x1) - half, min(y0, y1) - half, max(x0, x1) + half, max(y0, y1) + half))
if not wires:
    raise SystemExit(f"no wire of the new nets in {def_file}")

# VIEW
# Active and M1 to M4 dimmed, so that the cells and the lower wiring show
# behind the marks.
colours = {"11/0@1": 0x404040, "19/0@1": 0x203060, "20/0@1": 0x302020, "30/0@1": 0x203020, "40/0@1": 0x302030}
view, layout, top = open_view(gds_file, layer_props, colours)

# MARKERS
# Used spares filled, free spares of the same islands framed, and the wires
# of every net that the change adds.
used_layer = layout.layer(pya.LayerInfo(997, 0, "used_spares"))
free_layer = layout.layer(pya.LayerInfo(998, 0, "free_spares"))
wire_layer = layout.layer(pya.LayerInfo(999, 0, "change_wires"))
for name, (master, x, y) in spares.items():
    cell = layout.cell(master)
    if cell is None:
        raise SystemExit(f"{master} is not in {gds_file}")
    size = cell.dbbox()
    box = pya.DBox(x, y, x + size.width(), y + size.height())
    top.shapes(used_layer if name in used else free_layer).insert(box)
for box in wires:
    top.shapes(wire_layer).insert(box)
show_markers(view, "998/0@1", 0x808080, 1, 1)
show_markers(view, "999/0@1", 0x20E0FF, 0, 1)
show_markers(view, "997/0@1", 0xFFD020, 0, 1)

view.set_config("background-color", "#000000")
view.zoom_box(pya.DBox(2.0, 46.0, 20.0, 60.5))
view.save_image(close_png, 1100, 886)
