#!/usr/bin/env python3
import argparse
import csv
import importlib.util
import os
import sys

GEOMETRY = ["direction", "edge", "layer", "offset_um", "width_um", "depth_um", "driver", "load_ff",
            "shift_min_ns", "shift_max_ns"]
BUDGETS = {"func_min_ns": 0, "func_max_ns": 1}
MODES = ["func", "shift"]
# The table gives budgets to the ns with three decimals.
ROUNDING = 0.0005 + 1e-9


def load(name):
    specification = importlib.util.spec_from_file_location(
        name, os.path.join(os.path.dirname(os.path.abspath(__file__)), f"{name}.py"))
    module = importlib.util.module_from_spec(specification)
    specification.loader.exec_module(module)
    return module


check_eco_views = load("check_eco_views")
check_handoff = load("check_handoff")
Unreadable = (check_eco_views.Unreadable, check_handoff.Unreadable, OSError, KeyError, ValueError)

failures = 0


def result(ok, text):
    global failures
    print(f"{'PASS' if ok else 'FAIL'} {text}")
    if not ok:
        failures += 1


def shown(differences, count=4):
    return "; ".join(differences[:count]) + (f" and {len(differences) - count} more" if len(differences) > count else "")


# ABSTRACT
def compare_abstract(committed_path, built_path):
    committed = check_eco_views.read_view(committed_path)
    built = check_eco_views.read_view(built_path)
    removed, added = check_eco_views.compare(os.path.basename(built_path), committed, built)
    for line in removed + added:
        print(line)
    result(not removed and not added,
           f"abstract {os.path.basename(built_path)}: {len(committed) - len(removed)} of {len(committed)} committed "
           f"lines equal below the note, {len(added)} of {len(built)} built lines not in the committed view")


# PIN TABLE
def read_table(path):
    lines = check_eco_views.read_view(path)
    reader = csv.DictReader(lines)
    rows = list(reader)
    if not rows or "port" not in reader.fieldnames:
        raise check_eco_views.Unreadable(f"no rows with a port column in {path}")
    short = [row["port"] for row in rows if None in row.values() or None in row]
    if short:
        raise check_eco_views.Unreadable(f"{path}: {len(short)} rows of another length, first {short[0]}")
    return reader.fieldnames, rows


# Both pin checks call this with their own result(), so that each counts its own failures.
def compare_rows(report, name, committed, built, columns, built_first=False):
    committed_columns, committed_rows = committed
    built_columns, built_rows = built
    report(built_columns == committed_columns,
           f"{name} columns: {len(built_columns)} built, {len(committed_columns)} committed"
           + ("" if built_columns == committed_columns else f", built {','.join(built_columns)}"))

    # Ports in the committed order
    committed_ports = [row["port"] for row in committed_rows]
    built_ports = [row["port"] for row in built_rows]
    pairs = [(built_port, committed_port) if built_first else (committed_port, built_port)
             for committed_port, built_port in zip(committed_ports, built_ports)]
    moved = [f"row {index + 2}: {first} against {second}"
             for index, (first, second) in enumerate(pairs) if first != second]
    report(not moved and len(built_ports) == len(committed_ports),
           f"{name} port: {len(built_ports) - len(moved)} of {len(built_ports)} built rows name the committed "
           f"row's port, {len(committed_ports)} committed rows" + (f" ({shown(moved)})" if moved else ""))

    # Equal columns
    committed_by_port = {row["port"]: row for row in committed_rows}
    shared = [row for row in built_rows if row["port"] in committed_by_port]
    for column in columns:
        if column not in built_columns or column not in committed_columns:
            report(False, f"{name} {column}: no such column in the "
                   f"{'built' if column not in built_columns else 'committed'} table")
            continue
        differ = [f"{row['port']} {row[column]!r} against {committed_by_port[row['port']][column]!r}"
                  for row in shared if row[column] != committed_by_port[row["port"]][column]]
        report(not differ and len(shared) == len(committed_rows),
               f"{name} {column}: {len(shared) - len(differ)} of {len(committed_rows)} committed ports equal"
               + (f" ({shown(differ)})" if differ else ""))


# A budget column that compare_rows already found missing is skipped here, and
# quoted=True quotes every wrong value the way the equal-column lines do.
def check_budgets(report, name, built, limits_name, entries, clocks, compared=(), quoted=False):
    built_columns, built_rows = built
    for column, bound in BUDGETS.items():
        if column not in built_columns:
            if column not in compared:
                report(False, f"{name} {column}: no such column in the built table")
            continue
        differ = []
        for row in built_rows:
            budget, _, _ = check_handoff.port_limits(row["port"], row["direction"], "func", entries, clocks, MODES)
            given = row[column]
            if budget is None:
                if given != "":
                    differ.append(f"{row['port']} {given} against none")
                continue
            try:
                value = float(given)
            except ValueError:
                differ.append(f"{row['port']} {given!r} against {budget[bound]:.4f}")
                continue
            if abs(value - budget[bound]) > ROUNDING:
                differ.append(f"{row['port']} {given!r} against {budget[bound]:.4f}" if quoted
                              else f"{row['port']} {given} against {budget[bound]:.4f}")
        report(not differ, f"{name} {column}: {len(built_rows) - len(differ)} of {len(built_rows)} ports hold the "
               f"budget of {limits_name}, period {clocks['func']['period_ns']} ns"
               + (f" ({shown(differ)})" if differ else ""))


def compare_table(committed_path, built_path, limits_path):
    committed = read_table(committed_path)
    built = read_table(built_path)
    name = os.path.basename(built_path)
    compare_rows(result, name, committed, built, GEOMETRY)

    # Func budgets of the grade's own limits, not the committed ones
    entries, clocks = check_handoff.read_limits(limits_path, MODES)
    check_budgets(result, name, built, os.path.basename(limits_path), entries, clocks)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("committed", help="folder of the committed views that the built ones replace")
    parser.add_argument("built")
    parser.add_argument("--limits", required=True, help="locked limits of the built views")
    parser.add_argument("--top", default="mdp_slice")
    arguments = parser.parse_args()

    for label, action, view in [("abstract", compare_abstract, f"{arguments.top}.lef"),
                                ("pin table", compare_table, f"{arguments.top}_pins.csv")]:
        paths = [os.path.join(arguments.committed, view), os.path.join(arguments.built, view)]
        if action is compare_table:
            paths.append(arguments.limits)
        try:
            action(*paths)
        except Unreadable as error:
            result(False, f"{label} {view} cannot be compared: {error}")

    print("FAIL" if failures else "PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
