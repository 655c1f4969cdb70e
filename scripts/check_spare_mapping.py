#!/usr/bin/env python3
"""Checks that the island mapping of a change equals the change itself.

usage: check_spare_mapping.py MAPPING SETTINGS

MAPPING holds two netlists, [release 1.1] and [island]. Both are evaluated
for every value of their common inputs and of the stored bit, and must give
the same outputs and the same next value of the bit. The island netlist may
use no more cells of a kind than the island mix in SETTINGS (spare_mix).
"""
import itertools
import re
import sys

FUNCTIONS = {
    "inv": lambda a: 1 - a,
    "buf": lambda a: a,
    "nand2": lambda a, b: 1 - (a & b),
    "nor2": lambda a, b: 1 - (a | b),
    "xor2": lambda a, b: a ^ b,
    "or2": lambda a, b: a | b,
    "and4": lambda a, b, c, d: a & b & c & d,
    "aoi21": lambda a1, a2, b: 1 - ((a1 & a2) | b),
    "oai21": lambda a1, a2, b: 1 - ((a1 | a2) & b),
    "aoi22": lambda a1, a2, b1, b2: 1 - ((a1 & a2) | (b1 & b2)),
    "oai22": lambda a1, a2, b1, b2: 1 - ((a1 | a2) & (b1 | b2)),
    "oa221": lambda a1, a2, b1, b2, c: (a1 | a2) & (b1 | b2) & c,
    "ao31": lambda a1, a2, a3, b: (a1 & a2 & a3) | b,
}
FLOPS = ("flop", "sdff")
CONSTANTS = {"high": 1, "low": 0}


def read_mapping(path, required=("release 1.1", "island")):
    netlists = {}
    current = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.split("#", 1)[0].strip()
            if not line:
                continue
            section = re.fullmatch(r"\[(.+)\]", line)
            if section:
                current = netlists.setdefault(section.group(1), [])
                continue
            words = line.split()
            kind = words[0]
            if current is None or len(words) < 3 or (kind not in FUNCTIONS and kind not in FLOPS):
                sys.exit(f"FAIL {path}:{number}: cannot read '{line}'")
            if kind in FUNCTIONS and FUNCTIONS[kind].__code__.co_argcount != len(words) - 2:
                sys.exit(f"FAIL {path}:{number}: {kind} takes {FUNCTIONS[kind].__code__.co_argcount} inputs")
            current.append((kind, words[1], words[2:]))
    for name in required:
        if not netlists.get(name):
            sys.exit(f"FAIL {path} has no [{name}] netlist")
    return netlists


def read_mix(path):
    with open(path) as handle:
        text = handle.read()
    found = re.search(r"set spare_mix \{(.*?)\n\}", text, re.S)
    if not found:
        sys.exit(f"FAIL no spare_mix in {path}")
    words = found.group(1).split()
    mix = {}
    index = 0
    while index < len(words):
        kind, count = words[index], int(words[index + 2])
        mix[kind] = count
        index += 4
        # the list of inputs, in braces
        depth = 0
        while index < len(words):
            depth += words[index].count("{") - words[index].count("}")
            index += 1
            if depth == 0:
                break
    return mix


def evaluate(netlist, inputs, state):
    """Net values with the flop's QN at the inverse of state."""
    values = dict(CONSTANTS)
    values.update(inputs)
    for kind, output, _ in netlist:
        if kind in FLOPS:
            values[output] = 1 - state
    pending = [cell for cell in netlist if cell[0] not in FLOPS]
    while pending:
        left = []
        for kind, output, nets in pending:
            if all(net in values for net in nets):
                values[output] = FUNCTIONS[kind](*(values[net] for net in nets))
            else:
                left.append((kind, output, nets))
        if len(left) == len(pending):
            sys.exit(f"FAIL a loop or an undriven net at {[cell[1] for cell in left]}")
        pending = left
    return values


def behaviour(netlist, inputs, bit_net, outputs, bit):
    """Outputs and the next value of the bit, with the bit at the given value."""
    flop = [cell for cell in netlist if cell[0] in FLOPS]
    if len(flop) != 1:
        sys.exit(f"FAIL {len(flop)} flops in a netlist")
    states = [state for state in (0, 1) if evaluate(netlist, inputs, state)[bit_net] == bit]
    if len(states) != 1:
        sys.exit(f"FAIL the bit {bit_net} does not follow the flop")
    values = evaluate(netlist, inputs, states[0])
    # The flop stores its D input at the clock edge.
    next_state = values[flop[0][2][0]]
    return tuple(values[net] for net in outputs), evaluate(netlist, inputs, next_state)[bit_net]


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: check_spare_mapping.py MAPPING SETTINGS")
    netlists = read_mapping(sys.argv[1])
    mix = read_mix(sys.argv[2])
    reference, island = netlists["release 1.1"], netlists["island"]
    failures = []

    # Inputs are the nets that no cell drives; outputs are the reference's
    # nets that no reference cell reads, less the flop's own nets.
    def driven(netlist):
        return {output for _, output, _ in netlist}

    def read(netlist):
        return {net for _, _, nets in netlist for net in nets}

    inputs = sorted(read(reference) - driven(reference) - set(CONSTANTS))
    island_inputs = sorted(read(island) - driven(island) - set(CONSTANTS))
    if inputs != island_inputs:
        failures.append(f"inputs differ: {inputs} against {island_inputs}")
    outputs = sorted(driven(reference) - read(reference))
    missing = [net for net in outputs if net not in driven(island)]
    if missing:
        failures.append(f"the island drives no {missing}")
    bit_net = "eco_pair_disable"

    # Every value of the inputs and of the stored bit
    differ = 0
    if not failures:
        for values in itertools.product((0, 1), repeat=len(inputs)):
            assignment = dict(zip(inputs, values))
            for bit in (0, 1):
                if behaviour(reference, assignment, bit_net, outputs, bit) != \
                        behaviour(island, assignment, bit_net, outputs, bit):
                    differ += 1
                    if differ == 1:
                        failures.append(f"outputs or next state differ at {assignment}, {bit_net} = {bit}")
        cases = 2 ** (len(inputs) + 1)
        print(f"{cases} cases of {len(inputs)} inputs and the stored bit: {differ} differ")

    # Cells of the island
    used = {}
    for kind, _, _ in island:
        kind = "sdff" if kind in FLOPS else kind
        used[kind] = used.get(kind, 0) + 1
    for net, kind in (("high", "tiehi"), ("low", "tielo")):
        if net in read(island):
            used[kind] = 1
    for kind in sorted(set(used) | set(mix)):
        count = used.get(kind, 0)
        print(f"{kind}: {count} of {mix.get(kind, 0)}")
        if count > mix.get(kind, 0):
            failures.append(f"{count} {kind} cells, the island holds {mix.get(kind, 0)}")
    for failure in failures:
        print(f"FAIL {failure}")
    print("FAIL spare mapping" if failures else "PASS spare mapping")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
