import csv
import fnmatch
import re
import sys
import tomllib

def_file, limits_file, table_file = sys.argv[1:4]
modes = ("func", "shift")

# PORT BUDGETS
with open(limits_file, "rb") as handle:
    timing = tomllib.load(handle)["timing"]
periods = {}
for clock in timing["clock"]:
    for mode in clock.get("modes", modes):
        periods[mode] = clock["period_ns"]
if set(periods) != set(modes):
    sys.exit(f"{limits_file}: no clock period for {', '.join(sorted(set(modes) - set(periods)))}")


def budget(name, direction, mode):
    # Delays stand in ns or as a share of the mode's period, as {min, max}.
    kind = "input" if direction == "input" else "output"
    found = []
    for entry in timing["port"]:
        if mode not in entry.get("modes", modes) or not fnmatch.fnmatchcase(name.split("[")[0], entry["name"]):
            continue
        if f"{kind}_ns" in entry:
            found.append(tuple(entry[f"{kind}_ns"]))
        elif f"{kind}_pct" in entry:
            found.append(tuple(value / 100 * periods[mode] for value in entry[f"{kind}_pct"]))
    if len(found) > 1:
        sys.exit(f"port {name} has {len(found)} {kind} budgets in {mode}")
    return found[0] if found else None


def environment(name, key):
    values = {entry[key] for entry in timing["port"]
              if key in entry and fnmatch.fnmatchcase(name.split("[")[0], entry["name"])}
    if len(values) > 1:
        sys.exit(f"port {name} has {len(values)} values of {key}")
    return values.pop() if values else None


# ROUTED PINS
with open(def_file) as handle:
    text = handle.read()

dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
x0, y0, x1, y1 = (int(value) for value in re.search(
    r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups())
section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.MULTILINE | re.DOTALL).group(1)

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
    if left <= x0 or right >= x1:
        edge = "west" if left <= x0 else "east"
        along, width, depth = (bottom + top) / 2, top - bottom, right - left
    elif top >= y1 or bottom <= y0:
        edge = "north" if top >= y1 else "south"
        along, width, depth = (left + right) / 2, right - left, top - bottom
    else:
        sys.exit(f"pin {name} is off the die edge")
    rows.append((edge, along, name, direction, layer, width, depth))

# TABLE
# Ordered by edge, then along it from west to east or from south to north.
# Offsets run along the edge from the die's lower left corner. Budgets are
# input delays for inputs and output delays for outputs.
order = {"north": 0, "west": 1, "east": 2, "south": 3}
rows.sort(key=lambda row: (order[row[0]], row[1], row[2]))
columns = ["port", "direction", "edge", "layer", "offset_um", "width_um", "depth_um"]
columns += [f"{mode}_{bound}_ns" for mode in modes for bound in ("min", "max")]
columns += ["driver", "load_ff"]
with open(table_file, "w", newline="") as handle:
    writer = csv.writer(handle, lineterminator="\n")
    writer.writerow(columns)
    for edge, along, name, direction, layer, width, depth in rows:
        row = [name, direction, edge, layer, f"{along / dbu:.3f}", f"{width / dbu:.3f}", f"{depth / dbu:.3f}"]
        for mode in modes:
            delays = budget(name, direction, mode)
            row += ["", ""] if delays is None else [f"{value:.3f}" for value in delays]
        driver = environment(name, "driver") if direction == "input" else None
        load = environment(name, "load_ff") if direction == "output" else None
        row += [driver or "", "" if load is None else f"{load:g}"]
        writer.writerow(row)
print(f"{len(rows)} pins in {table_file}")
