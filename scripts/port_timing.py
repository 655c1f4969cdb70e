#!/usr/bin/env python3
import argparse
import bisect
import csv
import importlib.util
import math
import os
import sys

TRANSITION_PS = 20.0
EDGE_ORDER = ["north", "west", "east"]
TIME_SCALES = {"1ps": 1.0, "1ns": 1000.0}
CAPACITANCE_SCALES = {"ff": 1.0, "pf": 1000.0}

specification = importlib.util.spec_from_file_location(
    "check_handoff", os.path.join(os.path.dirname(os.path.abspath(__file__)), "check_handoff.py"))
check_handoff = importlib.util.module_from_spec(specification)
specification.loader.exec_module(check_handoff)
Unreadable = check_handoff.Unreadable
attributes = check_handoff.attributes
groups = check_handoff.groups


# TABLE LOOKUP
def numbers(text, path, what):
    try:
        return [float(value) for value in text.split(",")]
    except ValueError:
        raise Unreadable(f"{path}: {what} holds {text[:40]!r}")


def complexes(group):
    return {item[1]: item[2] for item in group[3] if item[0] == "complex"}


def interpolate(axis, values, point):
    # Past the last index the table is extended along its last segment, as a
    # timer does.
    if len(axis) != len(values):
        raise ValueError("index and values differ in length")
    if len(axis) == 1:
        return values[0]
    upper = min(max(bisect.bisect_left(axis, point), 1), len(axis) - 1)
    low, high = axis[upper - 1], axis[upper]
    return values[upper - 1] + (values[upper] - values[upper - 1]) * (point - low) / (high - low)


def look_up(table, templates, point, path, owner):
    what = f"{table[1]} of {owner}"
    given = complexes(table)
    if "values" not in given:
        raise Unreadable(f"{path}: {what} has no values")
    rows = [numbers(row, path, what) for row in given["values"]]
    name = table[2][0] if table[2] else "scalar"
    if name == "scalar":
        if len(rows) != 1 or len(rows[0]) != 1:
            raise Unreadable(f"{path}: scalar {what} holds more than one value")
        return rows[0][0]
    template = templates.get(name)
    if template is None:
        raise Unreadable(f"{path}: {what} names template {name}, which is not defined")

    variables, axes = [], []
    for number in ("1", "2", "3"):
        variable = attributes(template).get(f"variable_{number}")
        if variable is None:
            continue
        index = given.get(f"index_{number}") or complexes(template).get(f"index_{number}")
        if not index:
            raise Unreadable(f"{path}: {what} has no index_{number}")
        if variable not in point:
            raise Unreadable(f"{path}: {what} depends on {variable}, which this script does not set")
        variables.append(variable)
        axes.append(numbers(index[0], path, what))
    try:
        if len(variables) == 1 and len(rows) == 1:
            return interpolate(axes[0], rows[0], point[variables[0]])
        if len(variables) == 2:
            column = [interpolate(axes[1], row, point[variables[1]]) for row in rows]
            return interpolate(axes[0], column, point[variables[0]])
    except ValueError as error:
        raise Unreadable(f"{path}: {what}: {error}")
    raise Unreadable(f"{path}: {what} has {len(variables)} variables and {len(rows)} rows")


# PIN TABLE
def read_pins(path):
    with open(path, newline="") as handle:
        lines = handle.read().splitlines()
    rows = list(csv.DictReader(line for line in lines if not line.startswith("#")))
    needed = {"port", "direction", "edge", "offset_um", "load_ff"}
    if not rows or not needed <= set(rows[0]):
        raise Unreadable(f"{path} has no rows with {', '.join(sorted(needed))}")
    pins = {}
    for row in rows:
        try:
            offset = float(row["offset_um"])
            load = float(row["load_ff"]) if row["direction"] == "output" else None
        except ValueError:
            raise Unreadable(f"{path}: offset or load of {row['port']} not understood")
        if row["edge"] not in EDGE_ORDER:
            raise Unreadable(f"{path}: {row['port']} stands on the {row['edge']} edge")
        pins[row["port"]] = {"direction": row["direction"], "edge": row["edge"], "offset": offset, "load": load}
    return pins


# LIBERTY MODEL
def read_model(path, top, pins):
    try:
        library = check_handoff.read_liberty(path)
    except ValueError as error:
        raise Unreadable(f"{path}: {error}")
    library_attributes = attributes(library)
    time_scale = TIME_SCALES.get(library_attributes.get("time_unit"))
    units = [item[2] for item in library[3] if item[0] == "complex" and item[1] == "capacitive_load_unit"]
    if time_scale is None or len(units) != 1 or len(units[0]) != 2 or units[0][1].lower() not in CAPACITANCE_SCALES:
        raise Unreadable(f"{path} gives no time or capacitance unit that this script knows")
    capacitance_scale = float(units[0][0]) * CAPACITANCE_SCALES[units[0][1].lower()]

    templates = {group[2][0]: group for group in groups(library, "lu_table_template") if group[2]}
    cells = [cell for cell in groups(library, "cell") if cell[2] == [top]]
    if len(cells) != 1:
        raise Unreadable(f"{path} holds {len(cells)} cells {top}")
    cell = cells[0]
    model_pins = groups(cell, "pin") + [pin for bus in groups(cell, "bus") for pin in groups(bus, "pin")]
    by_name = {pin[2][0]: pin for pin in model_pins}

    clock = by_name.get("clk")
    if clock is None or attributes(clock).get("clock") != "true":
        raise Unreadable(f"{path} has no clock pin clk")
    try:
        load = float(attributes(clock)["capacitance"]) * capacitance_scale
    except (KeyError, ValueError):
        raise Unreadable(f"{path}: clk has no capacitance")
    point = {"input_net_transition": TRANSITION_PS / time_scale}
    tree = {}
    for timing in groups(clock, "timing"):
        kind = attributes(timing).get("timing_type")
        if kind in ("min_clock_tree_path", "max_clock_tree_path"):
            tree[kind] = [look_up(table, templates, point, path, f"clk {kind}") * time_scale
                          for table in groups(timing, "cell_rise") + groups(timing, "cell_fall")]
    if set(tree) != {"min_clock_tree_path", "max_clock_tree_path"} or not all(tree.values()):
        raise Unreadable(f"{path}: clk lacks a clock tree path")
    figures = {"clock_load": load,
               "insertion": (min(tree["min_clock_tree_path"]), max(tree["max_clock_tree_path"])), "ports": {}}

    missing = sorted(set(pins) - set(by_name))
    if missing:
        raise Unreadable(f"{path} lacks {len(missing)} pins of the pin table, {check_handoff.listed(missing)}")
    for name, pin in pins.items():
        if name == "clk":
            continue
        arcs = {}
        for timing in groups(by_name[name], "timing"):
            values = attributes(timing)
            if values.get("related_pin") != "clk":
                continue
            kind = values.get("timing_type")
            if kind == "rising_edge":
                if pin["load"] is None:
                    raise Unreadable(f"{path}: input {name} has a clock-to-output arc")
                # The models keep the early clock-to-output times in the arcs
                # that carry an sdf_cond, and the late ones in those without.
                kind = "early" if "sdf_cond" in values else "late"
                tables = groups(timing, "cell_rise") + groups(timing, "cell_fall")
                point = {"input_net_transition": TRANSITION_PS / time_scale,
                         "total_output_net_capacitance": pin["load"] / capacitance_scale}
            elif kind in ("setup_rising", "hold_rising"):
                tables = groups(timing, "rise_constraint") + groups(timing, "fall_constraint")
                point = {"related_pin_transition": TRANSITION_PS / time_scale,
                         "constrained_pin_transition": TRANSITION_PS / time_scale}
            else:
                continue
            if kind in arcs or len(tables) != 2:
                raise Unreadable(f"{path}: {name} has more than one {kind} arc or an arc without rise and fall")
            arcs[kind] = [look_up(table, templates, point, path, name) * time_scale for table in tables]
        expected = {"setup_rising", "hold_rising"} if pin["direction"] == "input" else {"early", "late"}
        if set(arcs) != expected:
            raise Unreadable(f"{path}: {name} has arcs {', '.join(sorted(arcs)) or 'none'} against clk, "
                             f"not {', '.join(sorted(expected))}")
        figures["ports"][name] = arcs
    return figures


# PORT GROUPS
def port_groups(pins, direction):
    found = {}
    for name, pin in pins.items():
        if pin["direction"] != direction or name == "clk":
            continue
        base = name.split("[")[0]
        position = (EDGE_ORDER.index(pin["edge"]), pin["offset"])
        found[base] = min(found.get(base, position), position)
    return sorted(found, key=found.get)


def whole(value):
    return str(math.floor(value + 0.5))


def list_table(title, heading, corners, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", "", f"   * - {heading}"]
    lines += [f"     - {corner.upper()}" for corner in corners]
    for label, cells in rows:
        lines.append(f"   * - {label}")
        lines += [f"     - {cell}" for cell in cells]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("views")
    parser.add_argument("--corners", default="ss tt ff")
    parser.add_argument("--top", default="mdp_slice")
    arguments = parser.parse_args()
    corners = arguments.corners.split()

    try:
        pins = read_pins(os.path.join(arguments.views, f"{arguments.top}_pins.csv"))
        models = {corner: read_model(os.path.join(arguments.views, f"{arguments.top}_{corner}.lib"),
                                     arguments.top, pins) for corner in corners}
    except (Unreadable, OSError, ValueError, IndexError) as error:
        print(f"cannot read the views: {error}", file=sys.stderr)
        return 1

    def worst(group, corner, kind, pick):
        return pick(value for name, arcs in models[corner]["ports"].items()
                    if name.split("[")[0] == group for value in arcs[kind])

    corner_names = ", ".join(corner.upper() for corner in corners)
    rows = [(f"``{group}``", [f"{whole(worst(group, corner, 'setup_rising', max))} / "
                              f"{whole(worst(group, corner, 'hold_rising', max))}" for corner in corners])
            for group in port_groups(pins, "input")]
    print(list_table(f"Inputs, setup / hold (Liberty models, {corner_names})", "ports", corners, rows))
    print()
    rows = [(f"``{group}``", [f"{whole(worst(group, corner, 'early', min))} to "
                              f"{whole(worst(group, corner, 'late', max))}" for corner in corners])
            for group in port_groups(pins, "output")]
    print(list_table(f"Outputs, clock to output, fastest to slowest (Liberty models, {corner_names})", "ports",
                     corners, rows))
    print()

    rows = [("``clk`` pin load (fF)", [f"{models[corner]['clock_load']:.2f}" for corner in corners]),
            ("insertion delay, earliest to latest sink (ps)",
             [f"{whole(models[corner]['insertion'][0])} to {whole(models[corner]['insertion'][1])}"
              for corner in corners])]
    print(list_table(f"Clock pin (Liberty models, {corner_names})", "figure", corners, rows))
    return 0


if __name__ == "__main__":
    sys.exit(main())
