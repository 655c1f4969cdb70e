#!/usr/bin/env python3
"""Checks the mapping of a metal-only change onto spare cells.

usage: check_metal_mapping.py MAPPING_CSV CONE DEF LEF... [--reach UM]

MAPPING_CSV lists every pin that the change connects: the spare pins with
the tie net or open output that they leave (was), and the design pins moved
onto a new net. CONE is the change in the RTL's terms over nets of the start
netlist. The script applies the mapping to the start DEF's connections,
traces the logic that drives the cone's outputs back to its inputs, and
evaluates it for every input value and both values of the stored bit against
the cone. It prints the mapping with the Manhattan distance of every new
connection in the start DEF, and the routing layers of every touched net
there. It fails (exit 1) where a pin is not as the mapping says it was,
where the logic differs, and where a connection is longer than the reach.
"""
import argparse
import csv
import os
import re
import sys
from collections import Counter
from itertools import product

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_spare_mapping import CONSTANTS, FLOPS, FUNCTIONS, behaviour, read_mapping  # noqa: E402
from spare_table import read_def, read_lefs  # noqa: E402

FUNCTIONS.update({
    "and2": lambda a, b: a & b,
    "and3": lambda a, b, c: a & b & c,
    "ao21": lambda a1, a2, b: (a1 & a2) | b,
    "mux": lambda s, a, b: a if s else b,
})

# Kit cells by function, with their inputs in pin order
CELLS = [
    (r"^INVx\d+_", "inv", ["A"]),
    (r"^BUFx\d+_", "buf", ["A"]),
    (r"^NAND2x\d+_", "nand2", ["A", "B"]),
    (r"^NOR2x\d+_", "nor2", ["A", "B"]),
    (r"^XOR2x\d+_", "xor2", ["A", "B"]),
    (r"^AND2x\d+_", "and2", ["A", "B"]),
    (r"^AND3x\d+_", "and3", ["A", "B", "C"]),
    (r"^AND4x\d+_", "and4", ["A", "B", "C", "D"]),
    (r"^OR2x\d+_", "or2", ["A", "B"]),
    (r"^AO21x\d+_", "ao21", ["A1", "A2", "B"]),
    (r"^AOI21x\d+_", "aoi21", ["A1", "A2", "B"]),
    (r"^OAI21x\d+_", "oai21", ["A1", "A2", "B"]),
    (r"^AOI22x\d+_", "aoi22", ["A1", "A2", "B1", "B2"]),
    (r"^OAI22x\d+_", "oai22", ["A1", "A2", "B1", "B2"]),
    (r"^SDFHx\d+_", "flop", ["D"]),
]
OUTPUTS = ("Y", "QN", "H", "L")


def cell_kind(master):
    for pattern, kind, inputs in CELLS:
        if re.match(pattern, master):
            return kind, inputs
    return None, None


def read_routing(path):
    """Routing layers of every net: wire and via statements by layer."""
    with open(path) as handle:
        text = handle.read()
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    if section is None:
        sys.exit(f"FAIL no NETS section in {path}")
    layers = {}
    for entry in section.group(1).split(";\n"):
        name = re.match(r"\s*- (\S+)", entry)
        if name is None:
            continue
        count = Counter()
        for layer, rest in re.findall(r"(?:ROUTED|NEW)\s+(\S+)\s+([^\n]*)", entry):
            count[layer] += 1
            via = re.search(r"\)\s+([A-Za-z]\S*)\s*$", rest)
            if via:
                count[via.group(1)] += 1
        layers[name.group(1).replace("\\", "")] = count
    return layers


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("mapping")
    parser.add_argument("cone")
    parser.add_argument("def_file")
    parser.add_argument("lefs", nargs="+")
    parser.add_argument("--reach", type=float, default=20.0)
    args = parser.parse_args()
    failures = []

    with open(args.mapping) as handle:
        rows = list(csv.DictReader(handle))
    cone = read_mapping(args.cone, ("rtl",))["rtl"]
    sizes, pin_directions = read_lefs(args.lefs)
    units, components, nets = read_def(args.def_file)
    routing = read_routing(args.def_file)

    # START CONNECTIONS
    pin_net = {}
    for net, pins in nets.items():
        for inst, pin in pins:
            pin_net[(inst, pin)] = net
    for row in rows:
        inst, pin = row["instance"], row["pin"]
        if inst not in components:
            failures.append(f"{inst} is not in the start DEF")
            continue
        if components[inst][0] != row["cell"]:
            failures.append(f"{inst} is a {components[inst][0]}, not a {row['cell']}")
        was = pin_net.get((inst, pin), "-")
        if was != row["was"]:
            failures.append(f"{inst}/{pin} is on {was}, the mapping says {row['was']}")
    if failures:
        for failure in failures:
            print(f"FAIL {failure}")
        print("FAIL metal mapping")
        return 1

    # MAPPED CONNECTIONS
    mapped = dict(pin_net)
    for row in rows:
        mapped[(row["instance"], row["pin"])] = row["net"]
    pins_of = {}
    for (inst, pin), net in mapped.items():
        pins_of.setdefault(net, []).append((inst, pin))
    drivers = {}
    for (inst, pin), net in mapped.items():
        if pin in OUTPUTS:
            drivers.setdefault(net, []).append(inst)

    # A spare input left on its tie reads the tie's level.
    tie_level = {}
    for (inst, pin), net in mapped.items():
        if inst not in components:
            continue
        if re.match(r"^TIEHI", components[inst][0]):
            tie_level[net] = "high"
        elif re.match(r"^TIELO", components[inst][0]):
            tie_level[net] = "low"

    # LOGIC
    # The cone's inputs end the trace; the cells that drive its outputs are
    # taken from the mapped connections, start cells included.
    def driven(netlist):
        return {output for _, output, _ in netlist}

    def read(netlist):
        return {net for _, _, inputs in netlist for net in inputs}

    inputs = sorted(read(cone) - driven(cone) - set(CONSTANTS))
    outputs = sorted(driven(cone) - read(cone))
    flop = [cell for cell in cone if cell[0] in FLOPS]
    if len(flop) != 1:
        sys.exit(f"FAIL the cone holds {len(flop)} flops")
    bit_net = next(output for kind, output, nets_in in cone if kind == "inv" and nets_in == [flop[0][1]])
    netlist = []
    seen = set()
    pending = list(outputs) + [bit_net]
    while pending:
        net = pending.pop()
        if net in seen or net in inputs or net in CONSTANTS:
            continue
        seen.add(net)
        found = drivers.get(net, [])
        if len(found) != 1:
            failures.append(f"{net} has {len(found)} drivers in the mapped netlist")
            continue
        inst = found[0]
        kind, pins = cell_kind(components[inst][0])
        if kind is None:
            failures.append(f"{inst} ({components[inst][0]}) is no cell that the check can evaluate")
            continue
        nets_in = [tie_level.get(mapped.get((inst, pin)), mapped.get((inst, pin), "-")) for pin in pins]
        if kind in FLOPS:
            kind = "flop"
        netlist.append((kind, net, nets_in))
        pending.extend(nets_in)
    spare_cells = sorted({row["instance"] for row in rows if row["island"] != "-"})
    traced = {cell for cell in (drivers[output][0] for _, output, _ in netlist)}
    unused = [inst for inst in spare_cells if inst not in traced]
    if unused:
        failures.append(f"spares that drive no part of the cone: {unused}")
    kept = sorted(inst for inst in traced if inst not in spare_cells)
    print(f"cone: {len(inputs)} inputs, outputs {outputs}, stored bit {bit_net}")
    print(f"mapped: {len(spare_cells)} spares and the start cells {kept}")
    if not failures:
        differ = 0
        for values in product((0, 1), repeat=len(inputs)):
            assignment = dict(zip(inputs, values))
            for bit in (0, 1):
                if behaviour(cone, assignment, bit_net, outputs, bit) != \
                        behaviour(netlist, assignment, bit_net, outputs, bit):
                    differ += 1
                    if differ == 1:
                        failures.append(f"outputs or next state differ at {assignment}, {bit_net} = {bit}")
        print(f"{2 ** (len(inputs) + 1)} cases of {len(inputs)} inputs and the stored bit: {differ} differ")

    # DISTANCES
    # A branch onto a start net is measured to the nearest pin already on
    # it; a pin of a new net or a moved load to the new net's driver.
    def centre(inst):
        master, x, y, orientation = components[inst]
        width, height = sizes.get(master, (0.0, 0.0))
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        return x / units + width / 2, y / units + height / 2

    print("island,instance,cell,pin,net,was,distance_um")
    longest = 0.0
    for row in rows:
        inst, pin, net = row["instance"], row["pin"], row["net"]
        x, y = centre(inst)
        if net in nets:
            others = [other for other, _ in nets[net] if other != inst and other in components]
        else:
            others = [other for other in drivers.get(net, []) if other != inst]
            if pin in OUTPUTS:
                others = [other for other, other_pin in pins_of[net] if other != inst]
        if not others:
            failures.append(f"{inst}/{pin} has nothing to connect to on {net}")
            continue
        distance = min(abs(x - ox) + abs(y - oy) for ox, oy in map(centre, others))
        longest = max(longest, distance)
        print(f"{row['island']},{inst},{row['cell']},{pin},{net},{row['was']},{distance:.2f}")
        if distance > args.reach:
            failures.append(f"reach: {inst}/{pin} is {distance:.2f} um from {net}")
    print(f"longest new connection {longest:.2f} um (reach {args.reach:.1f} um)")

    # LAYERS
    touched = sorted({row["net"] for row in rows if row["net"] in nets} |
                     {row["was"] for row in rows if row["was"] in nets})
    print("start layers of the touched nets:")
    union = Counter()
    for net in touched:
        layers = routing.get(net, Counter())
        union.update(layers)
        print(f"  {net} " + " ".join(f"{layer}:{count}" for layer, count in sorted(layers.items())))
    print("  all " + " ".join(sorted(union)))

    for failure in failures:
        print(f"FAIL {failure}")
    print("FAIL metal mapping" if failures else "PASS metal mapping")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
