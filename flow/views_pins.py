import csv
import re
import sys

def_file, table_file = sys.argv[1:3]
with open(def_file) as handle:
    text = handle.read()

dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
x0, y0, x1, y1 = (int(value) for value in re.search(
    r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups())
section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.MULTILINE | re.DOTALL).group(1)

# PINS
rows = []
for statement in section.split(";"):
    statement = " ".join(statement.split())
    if not statement.startswith("- ") or "+ SPECIAL" in statement:
        continue
    name = statement.split()[1]
    direction = re.search(r"\+ DIRECTION (\w+)", statement).group(1).lower()
    shape = re.search(r"\+ LAYER (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
    place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", statement)
    if shape is None or place is None:
        sys.exit(f"pin {name} is not placed")
    if place.group(3) != "N":
        sys.exit(f"pin {name} has orientation {place.group(3)}")
    layer = shape.group(1)
    left, bottom, right, top = (int(value) for value in shape.groups()[1:])
    x, y = int(place.group(1)), int(place.group(2))
    left, right, bottom, top = x + left, x + right, y + bottom, y + top
    if left <= x0:
        edge, along = "west", y
    elif right >= x1:
        edge, along = "east", y
    elif top >= y1:
        edge, along = "north", x
    elif bottom <= y0:
        edge, along = "south", x
    else:
        sys.exit(f"pin {name} is off the die edge")
    rows.append((edge, along, name, direction, layer, (left + right) / 2 / dbu, (bottom + top) / 2 / dbu))

# TABLE
# Ordered by edge, then along it from west to east or from south to north.
order = {"north": 0, "west": 1, "east": 2, "south": 3}
rows.sort(key=lambda row: (order[row[0]], row[1], row[2]))
with open(table_file, "w", newline="") as handle:
    writer = csv.writer(handle)
    writer.writerow(["port", "direction", "edge", "layer", "x_um", "y_um"])
    for edge, along, name, direction, layer, x, y in rows:
        writer.writerow([name, direction, edge, layer, f"{x:.3f}", f"{y:.3f}"])
print(f"{len(rows)} pins in {table_file}")
