import re
import sys

import pya

settings = {"lef": [], "gds": []}
with open(inputs) as handle:
    for line in handle:
        key, value = line.split(None, 1)
        if key in ("lef", "gds"):
            settings[key].append(value.strip())
        else:
            settings[key] = value.strip()

macros = set()
for lef in settings["lef"]:
    with open(lef) as handle:
        macros.update(re.findall(r"^\s*MACRO\s+(\S+)", handle.read(), re.MULTILINE))

technology = pya.Technology()
technology.load(settings["layers"])
options = technology.load_layout_options
options.lefdef_config.lef_files = settings["lef"]
options.lefdef_config.read_lef_with_def = False

# DESIGN FROM DEF
layout = pya.Layout()
layout.read(def_file, options)

# CELL LAYOUTS
# Each cell that the DEF placed comes in as its LEF abstract, and is replaced
# by the kit's drawn cell of the same name.
drawn = pya.Layout()
for gds in settings["gds"]:
    drawn.read(gds)
empty = re.compile(settings["empty"])
missing = []
for cell in list(layout.each_cell()):
    if cell.name not in macros:
        continue
    cell.clear()
    source = drawn.cell(cell.name)
    if source is not None:
        cell.copy_tree(source)
    elif not empty.search(cell.name):
        missing.append(cell.name)

if missing:
    print("cells without a layout: " + " ".join(sorted(missing)))
    sys.exit(1)

layout.write(gds_file)
print("wrote " + gds_file)
