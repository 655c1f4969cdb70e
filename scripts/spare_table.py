#!/usr/bin/env python3
"""Island table and spare list of the spare-cell base, from its DEF.

usage: spare_table.py PLAN_CSV DEF ISLANDS_CSV SPARES_CSV LEF... [--prefix P]
       [--reach UM] [--used MAPPING_CSV] [--note TEXT]

PLAN_CSV is the spare stage's plan (each island's region and planned point).
The script reads every spare instance of the DEF, groups them by island, and
writes:
  ISLANDS_CSV  island, region, planned point, placed point (middle of the
               island's gates and ties), move, cells, outline of the gates
               and ties, the flop's distance from the placed point, and the
               reach: the worst routed (Manhattan) distance from a cell of
               the design that has this island as its nearest;
  SPARES_CSV   every spare: name, island, cell, place, orientation, and the
               tie net on its inputs.
It fails (exit 1) and says why where an island of the plan has no cells or
another mix than the first island, where a spare input is not on its
island's tie net or a spare output drives a net, where a spare stands
outside the plan, and where a design cell has no island within the reach.

With --used, the mapping table of a metal-only change names the spares in
use. Each pin of a used spare that the mapping lists must be on its mapped
net, and its other pins are held as those of a free spare. Both tables then
end in the use of each spare and the used and free count of each island.
"""
import argparse
import csv
import re
import sys

FILL = re.compile(r"^(DECAP|FILLER|TAPCELL)")


def read_lefs(paths):
    """Size and pin directions of every macro in the LEF files."""
    sizes, pins = {}, {}
    for path in paths:
        macro = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    pins[macro] = {}
                elif macro and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and words[0] == "PIN":
                    pin = words[1]
                elif macro and pin and words[0] == "DIRECTION":
                    pins[macro][pin] = words[1]
                elif macro and words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == macro:
                        macro = None
    return sizes, pins


def read_def(path):
    """Units, components and the connections of every net."""
    units = None
    components = {}
    nets = {}
    section = None
    net = None
    with open(path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = int(words[3])
            elif words[0] in ("COMPONENTS", "NETS", "SPECIALNETS", "PINS") and len(words) > 1:
                section = words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] in ("COMPONENTS", "NETS", "SPECIALNETS", "PINS"):
                section = None
            elif section == "COMPONENTS" and words[0] == "-":
                match = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", line)
                if not match:
                    raise SystemExit(f"FAIL cannot read the component line: {line.strip()}")
                components[words[1].replace("\\", "")] = (words[2], int(match.group(2)), int(match.group(3)), match.group(4))
            elif section == "NETS":
                # A net's connections stand before its first '+'.
                if words[0] == "-":
                    net = words[1].replace("\\", "")
                    nets[net] = []
                if net is not None:
                    head, plus, _ = line.partition("+")
                    for inst, pin in re.findall(r"\( (\S+) (\S+) \)", head):
                        nets[net].append((inst.replace("\\", ""), pin))
                    if plus or line.rstrip().endswith(";"):
                        net = None
    if units is None:
        raise SystemExit(f"FAIL {path} has no UNITS line")
    return units, components, nets


def read_mapping(path, components, prefix, failures):
    """Mapped nets of the pins of every used spare, by instance."""
    used = {}
    with open(path) as handle:
        reader = csv.DictReader(handle)
        if reader.fieldnames != ["island", "instance", "cell", "pin", "net", "was"]:
            raise SystemExit(f"FAIL {path} does not start with the mapping header")
        for row in reader:
            if None in row or None in row.values():
                raise SystemExit(f"FAIL cannot read the mapping line {reader.line_num} of {path}")
            if row["island"] == "-":
                continue
            name = row["instance"]
            if name not in components or not name.startswith(f"{prefix}{row['island']}_"):
                failures.append(f"{name} of the mapping is no spare of island {row['island']}")
                continue
            if components[name][0] != row["cell"]:
                failures.append(f"{name} is a {components[name][0]}, the mapping has {row['cell']}")
            if row["pin"] in used.setdefault(name, {}):
                failures.append(f"{name}/{row['pin']} stands twice in the mapping")
            used[name][row["pin"]] = row["net"]
    if not used:
        raise SystemExit(f"FAIL {path} names no spare")
    return used


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("plan")
    parser.add_argument("def_file")
    parser.add_argument("islands")
    parser.add_argument("spares")
    parser.add_argument("lefs", nargs="+")
    parser.add_argument("--prefix", default="spare_")
    parser.add_argument("--reach", type=float, default=20.0)
    parser.add_argument("--flop-kind", default="sdff")
    parser.add_argument("--used")
    parser.add_argument("--note", default="")
    args = parser.parse_args()

    failures = []
    with open(args.plan) as handle:
        plan = list(csv.DictReader(handle))
    if not plan:
        raise SystemExit(f"FAIL {args.plan} holds no island")
    sizes, pins = read_lefs(args.lefs)
    units, components, nets = read_def(args.def_file)
    used = read_mapping(args.used, components, args.prefix, failures) if args.used else {}

    def centre(name):
        master, x, y, orient = components[name]
        if master not in sizes:
            raise SystemExit(f"FAIL no LEF size for {master} of {name}")
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        return x / units + width / 2, y / units + height / 2

    # Spares by island
    members = {row["island"]: [] for row in plan}
    for name, (master, _, _, _) in components.items():
        if not name.startswith(args.prefix):
            continue
        match = re.match(re.escape(args.prefix) + r"(\w+?)_([a-z0-9]+)_(\d+)$", name)
        if not match or match.group(1) not in members:
            failures.append(f"{name} belongs to no island of the plan")
            continue
        members[match.group(1)].append(name)

    # Connections of every spare pin
    pin_net = {}
    for net, connections in nets.items():
        for inst, pin in connections:
            if inst.startswith(args.prefix):
                pin_net[(inst, pin)] = net
    mix = None
    for row in plan:
        island = row["island"]
        cells = sorted(members[island])
        if not cells:
            failures.append(f"island {island} has no cells")
            continue
        masters = sorted(components[name][0] for name in cells)
        if mix is None:
            mix = masters
        elif masters != mix:
            failures.append(f"island {island} holds another mix than island {plan[0]['island']}")
        for name in cells:
            master = components[name][0]
            mapped = used.get(name, {})
            for pin in mapped:
                if pin not in pins.get(master, {}):
                    failures.append(f"{name} has no pin {pin} of the mapping")
            for pin, direction in pins.get(master, {}).items():
                if pin in ("VDD", "VSS"):
                    continue
                net = pin_net.get((name, pin))
                if pin in mapped:
                    if net != mapped[pin]:
                        failures.append(f"{name}/{pin} is on {net or 'no net'}, not on {mapped[pin]} of the mapping")
                elif direction == "INPUT":
                    if net not in (f"{args.prefix}{island}_tie_high", f"{args.prefix}{island}_tie_low"):
                        failures.append(f"{name}/{pin} is on {net or 'no net'}, not a tie net of island {island}")
                elif direction == "OUTPUT" and net is not None:
                    loads = [c for c in nets[net] if c != (name, pin)]
                    if not net.startswith(f"{args.prefix}{island}_tie_") and loads:
                        failures.append(f"{name}/{pin} drives {net}")
    # Each tie net: one tie cell of its island and spare inputs of its island.
    for net, connections in nets.items():
        if not net.startswith(args.prefix):
            continue
        foreign = [inst for inst, _ in connections if not inst.startswith(net.rsplit("_tie_", 1)[0] + "_")]
        if foreign:
            failures.append(f"tie net {net} reaches {foreign[0]}, outside its island")

    # Placed points and reach
    points = {}
    table = []
    for row in plan:
        island = row["island"]
        cells = members[island]
        if not cells:
            continue
        # The placed point is the middle of the island's gates and ties; its
        # flop, which does not fit every region, is given apart.
        xs, ys = [], []
        flops = []
        for name in cells:
            master, x, y, orient = components[name]
            width, height = sizes[master]
            if name.rsplit("_", 2)[1] == args.flop_kind:
                flops.append(centre(name))
                continue
            xs += [x / units, x / units + width]
            ys += [y / units, y / units + height]
        if not xs or len(flops) != 1:
            failures.append(f"island {island} has {len(flops)} flops and {len(cells) - len(flops)} other cells")
            continue
        placed = ((min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2)
        flop_distance = abs(flops[0][0] - placed[0]) + abs(flops[0][1] - placed[1])
        points[island] = placed
        planned = (float(row["planned_x_um"]), float(row["planned_y_um"]))
        table.append({
            "island": island, "region": row["region"],
            "planned_x_um": f"{planned[0]:.3f}", "planned_y_um": f"{planned[1]:.3f}",
            "placed_x_um": f"{placed[0]:.3f}", "placed_y_um": f"{placed[1]:.3f}",
            "move_um": f"{abs(placed[0] - planned[0]) + abs(placed[1] - planned[1]):.3f}",
            "cells": len(cells),
            "gates_outline_um": f"{max(xs) - min(xs):.3f} x {max(ys) - min(ys):.3f}",
            "flop_distance_um": f"{flop_distance:.3f}",
        })
        if args.used:
            in_use = sum(name in used for name in cells)
            table[-1].update({"used": in_use, "free": len(cells) - in_use})
    reach = {island: (0.0, "") for island in points}
    worst = (0.0, "", "")
    design_cells = 0
    for name, (master, _, _, _) in components.items():
        if name.startswith(args.prefix) or FILL.match(master) or master not in sizes or sizes[master][1] > 1.0:
            if master not in sizes and not name.startswith(args.prefix):
                failures.append(f"no LEF size for {master} of {name}")
            continue
        design_cells += 1
        x, y = centre(name)
        distance, island = min((abs(x - px) + abs(y - py), island) for island, (px, py) in points.items())
        if distance > reach[island][0]:
            reach[island] = (distance, name)
        if distance > worst[0]:
            worst = (distance, name, island)
    for entry in table:
        distance, name = reach[entry["island"]]
        entry["reach_um"] = f"{distance:.3f}"
        entry["farthest_cell"] = name

    fields = ["island", "region", "planned_x_um", "planned_y_um", "placed_x_um", "placed_y_um", "move_um", "cells",
              "gates_outline_um", "flop_distance_um", "reach_um", "farthest_cell"]
    if args.used:
        fields += ["used", "free"]
    with open(args.islands, "w", newline="") as handle:
        if args.note:
            handle.write(f"# {args.note}\n")
        writer = csv.DictWriter(handle, fieldnames=fields, lineterminator="\n")
        writer.writeheader()
        writer.writerows(table)
    with open(args.spares, "w", newline="") as handle:
        if args.note:
            handle.write(f"# {args.note}\n")
        writer = csv.writer(handle, lineterminator="\n")
        writer.writerow(["spare", "island", "cell", "x_um", "y_um", "orientation", "inputs_tied_to"]
                        + (["used_by"] if args.used else []))
        for row in plan:
            for name in sorted(members[row["island"]]):
                master, x, y, orient = components[name]
                mapped = used.get(name, {})
                ties = sorted({pin_net.get((name, pin), "") for pin, direction in pins.get(master, {}).items()
                               if direction == "INPUT" and pin not in ("VDD", "VSS") and pin not in mapped})
                line = [name, row["island"], master, f"{x / units:.3f}", f"{y / units:.3f}", orient, " ".join(ties) or "-"]
                if args.used:
                    line.append(" ".join(f"{pin}={pin_net.get((name, pin), '-')}" for pin in mapped) or "-")
                writer.writerow(line)

    spare_count = sum(len(cells) for cells in members.values())
    print(f"islands {len(points)} of {len(plan)} planned, {spare_count} spare cells, {design_cells} design cells")
    print(f"largest move {max(float(e['move_um']) for e in table):.3f} um "
          f"({max(table, key=lambda e: float(e['move_um']))['island']})")
    print(f"worst reach {worst[0]:.3f} um from {worst[1]} to island {worst[2]}, limit {args.reach:.1f} um")
    if args.used:
        islands_used = [f"{e['island']} {e['used']}" for e in table if e["used"]]
        print(f"used spares {len(used)} of {spare_count}, {len(islands_used)} islands in use ({', '.join(islands_used)})")
    if worst[0] > args.reach:
        failures.append(f"reach {worst[0]:.3f} um over {args.reach:.1f} um at {worst[1]}")
    for failure in failures[:20]:
        print(f"FAIL {failure}")
    if len(failures) > 20:
        print(f"FAIL and {len(failures) - 20} more")
    print("FAIL spare islands" if failures else "PASS spare islands")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
