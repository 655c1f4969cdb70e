#!/usr/bin/env python3
import argparse
import os
import re
import sys
import tomllib

CLOCK = "clk"
CLOCK_WINDOW = 2.0
CONTROL_PORTS = ["n_rst_n", "n_scan_en", "n_op_valid", "n_ext_valid", "n_credit[0]", "n_credit[1]"]
LANE_BITS = {"n_op_data": 160, "n_ext_data": 32}
EQUAL = ["direction", "edge", "layer", "width_um", "depth_um", "driver", "load_ff",
         "func_min_ns", "func_max_ns", "shift_min_ns", "shift_max_ns"]
SIDES = ["west", "east"]
# Shapes are written on the 0.001 um grid and the table rounds to it again.
SHAPE_TOLERANCE = 0.0011


# The drop-in check brings its own copies of the view and handoff readers, and
# those are used here too, so that one Unreadable class covers every reader.
# Its result() prints the lines of both checks and counts their failures.
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_drop_in

check_handoff = check_drop_in.check_handoff
Unreadable = check_drop_in.Unreadable
shown = check_drop_in.shown
result = check_drop_in.result


def number(row, column):
    try:
        return float(row[column])
    except ValueError:
        raise check_drop_in.check_eco_views.Unreadable(f"{column} of {row['port']} is {row[column]!r}")


# PIN TABLE AGAINST 1.0
def compare_table(committed, built, name, limits):
    check_drop_in.compare_rows(result, name, committed, built, EQUAL, built_first=True)

    # Func budgets against the derivative's own locked limits as well
    if limits is None:
        result(False, f"{name} func budgets not checked, since the limits were not read")
        return
    limits_name, entries, clocks, _ = limits
    check_drop_in.check_budgets(result, name, built, limits_name, entries, clocks, compared=EQUAL, quoted=True)


# WEST, EAST AND SOUTH
def check_sides(committed_rows, built_rows):
    committed_by_port = {row["port"]: row for row in committed_rows}
    for edge in SIDES:
        pins = [row for row in committed_rows if row["edge"] == edge]
        built_by_port = {row["port"]: row for row in built_rows if row["edge"] == edge}
        moved = []
        for row in pins:
            built = built_by_port.get(row["port"])
            if built is None:
                moved.append(f"{row['port']} not on the {edge} edge")
            elif round(number(built, "offset_um"), 3) != round(number(row, "offset_um"), 3):
                moved.append(f"{row['port']} {built['offset_um']} against {row['offset_um']}")
        added = [f"{port} added to the {edge} edge" for port in built_by_port
                 if committed_by_port.get(port, {}).get("edge") != edge]
        result(pins and not moved and not added,
               f"{edge} offsets: {len(pins) - len(moved)} of {len(pins)} committed {edge} pins at their 1.0 offset, "
               f"{len(added)} added" + (f" ({shown(moved + added)})" if moved or added else ""))

    south = [row["port"] for row in built_rows if row["edge"] == "south"]
    result(not south, f"south edge: {len(south)} pins" + (f" ({shown(south)})" if south else ""))


# NORTH COLUMNS
def lane_column(port):
    if port in CONTROL_PORTS:
        return 0
    found = re.fullmatch(r"(\w+)\[(\d+)\]", port)
    if found and found.group(1) in LANE_BITS:
        return int(found.group(2)) // LANE_BITS[found.group(1)]
    return None


def check_north(committed_rows, built_rows, die_width, core_inset, column_count):
    north = [row for row in built_rows if row["edge"] == "north"]
    middle = die_width / 2

    clocks = [row for row in north if row["port"] == CLOCK]
    if clocks:
        offset = number(clocks[0], "offset_um")
        result(abs(offset - middle) <= CLOCK_WINDOW,
               f"north {CLOCK} at {offset:.3f} um, {abs(offset - middle):.3f} um from the middle {middle:.3f} um "
               f"(at most {CLOCK_WINDOW} um)")
    else:
        result(False, f"north {CLOCK}: not on the north edge")

    column_width = (die_width - 2 * core_inset) / column_count
    spans = [(core_inset + column * column_width, core_inset + (column + 1) * column_width)
             for column in range(column_count)]
    lanes, controls, unplaced = [], [], []
    lanes_outside, controls_outside = [], []
    for row in north:
        port = row["port"]
        if port == CLOCK:
            continue
        column = lane_column(port)
        if column is None or column >= column_count:
            unplaced.append(port)
            continue
        offset, half = number(row, "offset_um"), number(row, "width_um") / 2
        low, high = spans[column]
        group, outside = (controls, controls_outside) if port in CONTROL_PORTS else (lanes, lanes_outside)
        group.append(port)
        if offset - half < low - 1e-6 or offset + half > high + 1e-6:
            outside.append(f"{port} at {offset:.3f} outside column {column} {low:.3f} to {high:.3f}")
    strays = lanes_outside + [f"{port} in no column" for port in unplaced]
    result(lanes and not strays,
           f"north lanes: {len(lanes) - len(lanes_outside)} of {len(lanes)} lane bits over their own column, "
           f"{column_count} columns of {column_width:.3f} um from {core_inset} um, {len(unplaced)} north pins "
           f"of no lane" + (f" ({shown(strays)})" if strays else ""))

    absent = [port for port in CONTROL_PORTS if port not in controls]
    result(not controls_outside and not absent,
           f"north control ports: {len(controls) - len(controls_outside)} of {len(CONTROL_PORTS)} over column 0 "
           f"({spans[0][0]:.3f} to {spans[0][1]:.3f} um)"
           + (f" ({shown(controls_outside + [f'{port} not on the north edge' for port in absent])})"
              if controls_outside or absent else ""))

    # Order on each layer, by the 1.0 offsets
    committed_offsets = {row["port"]: number(row, "offset_um") for row in committed_rows if row["edge"] == "north"}
    layers = {}
    for row in north:
        if row["port"] in committed_offsets:
            layers.setdefault(row["layer"], []).append(row)
    reversed_pairs = []
    for layer, rows in layers.items():
        rows.sort(key=lambda row: committed_offsets[row["port"]])
        for before, after in zip(rows, rows[1:]):
            if number(after, "offset_um") <= number(before, "offset_um"):
                reversed_pairs.append(f"{layer} {after['port']} at {after['offset_um']} not after "
                                      f"{before['port']} at {before['offset_um']}")
    counts = ", ".join(f"{layer} {len(rows)}" for layer, rows in sorted(layers.items()))
    result(layers and not reversed_pairs,
           f"north order: pins on each layer ({counts or 'none'}) in the 1.0 order along the edge"
           + (f", {len(reversed_pairs)} out of it ({shown(reversed_pairs)})" if reversed_pairs else ""))


# LIMITS
def read_limits(path):
    entries, clocks = check_handoff.read_limits(path, check_drop_in.MODES)
    with open(path, "rb") as handle:
        goals = [goal for goal in tomllib.load(handle).get("goal", []) if goal.get("figure") == "die_area_um2"]
    return os.path.basename(path), entries, clocks, goals


# LEF
def check_size(macro, limits):
    limits_name, _, _, goals = limits
    width, height = macro["size"]
    area = width * height
    if len(goals) != 1:
        result(False, f"LEF size {width:.3f} x {height:.3f} um: {len(goals)} die_area_um2 goals in {limits_name}")
        return
    low, high = goals[0].get("min", 0), goals[0].get("max", float("inf"))
    result(tuple(macro["origin"]) == (0.0, 0.0) and low <= area <= high,
           f"LEF size {width:.3f} x {height:.3f} um, {area:.3f} um2, origin {' '.join(map(str, macro['origin']))}, "
           f"die_area_um2 goal {low} to {high}")


def check_shapes(macro, built_rows):
    width, height = macro["size"]
    die = (0.0, 0.0, width, height)
    signals = {name: pin for name, pin in macro["pins"].items() if pin["use"] == "SIGNAL"}
    differ = []
    for row in built_rows:
        pin = signals.get(row["port"])
        if pin is None:
            differ.append(f"{row['port']} missing")
            continue
        if len(pin["shapes"]) != 1:
            differ.append(f"{row['port']} with {len(pin['shapes'])} shapes")
            continue
        layer, rect = pin["shapes"][0]
        edge = check_handoff.edge_of(rect, die)
        along = rect[2] - rect[0] if edge in ("north", "south") else rect[3] - rect[1]
        across = rect[3] - rect[1] if edge in ("north", "south") else rect[2] - rect[0]
        if layer != row["layer"] or edge != row["edge"] or pin["direction"] != row["direction"]:
            differ.append(f"{row['port']} {pin['direction']} {layer} {edge} against "
                          f"{row['direction']} {row['layer']} {row['edge']}")
        elif not check_handoff.close(check_handoff.offset_of(rect, edge), number(row, "offset_um"), SHAPE_TOLERANCE):
            differ.append(f"{row['port']} at {check_handoff.offset_of(rect, edge):.3f} against {row['offset_um']}")
        elif not check_handoff.close(along, number(row, "width_um"), SHAPE_TOLERANCE) or \
                not check_handoff.close(across, number(row, "depth_um"), SHAPE_TOLERANCE):
            differ.append(f"{row['port']} {along:.3f} x {across:.3f} against {row['width_um']} x {row['depth_um']}")
    extra = [f"{name} not in the table" for name in sorted(set(signals) - {row["port"] for row in built_rows})]
    result(not differ and not extra, f"LEF {len(signals)} signal pins against {len(built_rows)} table rows: "
           f"{len(built_rows) - len(differ)} agree in direction, layer, edge, offset and size, {len(extra)} extra"
           + (f" ({shown(differ + extra)})" if differ or extra else ""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("committed", help="folder of the committed release 1.0 views")
    parser.add_argument("built", help="folder of the compact views")
    parser.add_argument("--limits", required=True, help="locked limits of the compact views")
    parser.add_argument("--core-inset", type=float, default=1.026, help="west and east core inset in um")
    parser.add_argument("--columns", type=int, default=4)
    parser.add_argument("--top", default="mdp_slice")
    arguments = parser.parse_args()
    table_name = f"{arguments.top}_pins.csv"

    def attempt(what, action, *parameters):
        try:
            return action(*parameters)
        except Unreadable as error:
            result(False, f"{what} cannot be checked: {error}")
            return None

    committed = attempt(f"committed {table_name}", check_drop_in.read_table,
                        os.path.join(arguments.committed, table_name))
    built = attempt(f"built {table_name}", check_drop_in.read_table, os.path.join(arguments.built, table_name))
    limits = attempt(f"limits {arguments.limits}", read_limits, arguments.limits)
    macro = attempt(f"built {arguments.top}.lef", check_handoff.read_lef,
                    os.path.join(arguments.built, f"{arguments.top}.lef"), arguments.top)
    if macro is not None and macro["size"] is None:
        result(False, f"built {arguments.top}.lef has no SIZE")
        macro = None

    if committed and built:
        committed_rows, built_rows = committed[1], built[1]
        attempt("pin table", compare_table, committed, built, table_name, limits)
        attempt("west and east offsets", check_sides, committed_rows, built_rows)
        if macro is not None:
            attempt("north pins", check_north, committed_rows, built_rows, macro["size"][0],
                    arguments.core_inset, arguments.columns)
        else:
            result(False, "north pins not checked, since the LEF gives no die width")
    if macro is not None:
        if limits is not None:
            attempt("LEF size", check_size, macro, limits)
        else:
            result(False, "LEF size not checked, since the limits were not read")
        if built:
            attempt("LEF pins", check_shapes, macro, built[1])

    print("FAIL" if check_drop_in.failures else "PASS")
    return 1 if check_drop_in.failures else 0


if __name__ == "__main__":
    sys.exit(main())
